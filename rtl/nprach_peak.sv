// Peak detector. Every streamed X[m] gets its power Xi^2 + Xq^2 in two
// stages, and a running search keeps the largest power with its bin and value.
// The stream comes in bit-reversed order, so a tie goes to the smaller bin by
// an explicit compare. The result with its metric and detection flag then
// waits for the estimator.
module nprach_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] threshold,

  input  logic        pk_in_valid,
  input  logic [5:0]  pk_in_bin,
  input  logic [23:0] pk_in_i,
  input  logic [23:0] pk_in_q,
  input  logic        pk_in_last,
  input  logic [5:0]  pk_in_cand,
  input  logic [23:0] pk_in_freq,
  input  logic [23:0] pk_in_drift,
  output logic        pk_idle,

  output logic        pe_valid,
  input  logic        pe_ready,
  output logic [5:0]  pe_cand,
  output logic [5:0]  pe_bin,
  output logic [31:0] pe_metric,
  output logic        pe_detect,
  output logic [23:0] pe_i,
  output logic [23:0] pe_q,
  output logic [23:0] pe_freq,
  output logic [23:0] pe_drift
);

  // Input registers
  logic        in_valid;
  logic        in_last;
  logic [5:0]  in_bin;
  logic [23:0] in_i;
  logic [23:0] in_q;

  // Datapath and result clocks
  // The datapath clock runs from a transform output to the power stage of
  // the last beat. Its stages load on every edge, and a stage between beats
  // takes a value that nothing reads. The result clock covers the running
  // peak and the metric, whose registers keep their own load conditions.
  logic        square_valid;
  logic        power_valid;
  logic        found;
  logic        stage_load;
  logic        stage_clk;
  logic        result_load;
  logic        result_clk;

  assign stage_load = pk_in_valid | in_valid | square_valid;
  assign result_load = power_valid | found;

  nprach_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  nprach_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= pk_in_valid;
      in_last <= pk_in_valid && pk_in_last;
    end
  end

  // The candidate, frequency and drift load with the last beat, under the
  // datapath clock, because the result clock opens too late for them.
  always_ff @(posedge stage_clk) begin
    in_bin <= pk_in_bin;
    in_i <= pk_in_i;
    in_q <= pk_in_q;
    if (pk_in_valid && pk_in_last) begin
      pe_cand <= pk_in_cand;
      pe_freq <= pk_in_freq;
      pe_drift <= pk_in_drift;
    end
  end

  // Squares
  // A transform output is at most 4 * sqrt(2) * 2^23 / 64 = 2^19.5 in
  // magnitude, because every stage halves, so the squares only need the low
  // 21 bits of I and Q and the power fits 42 bits.
  //
  // Each square is a carry-save tree of 21 rows. With s the sign and m = x ^ s,
  // x^2 = m^2 + s * (2m + 1), where m^2 keeps every cross term once at double
  // weight and a last row adds the correction. Seven levels of 3:2 compressors
  // bring the 22 rows to two, which are registered as they are.
  localparam int BITS = 21;
  localparam int WIDTH = 2 * BITS;
  localparam int ROWS = BITS + 1;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  // The magnitudes are formed ahead of the input register, so the sign does
  // not have to reach every cross term within the square's cycle.
  logic [BITS-1:0] in_magnitude [2];

  always_ff @(posedge stage_clk) begin
    in_magnitude[0] <= pk_in_i[BITS-1:0] ^ {BITS{pk_in_i[23]}};
    in_magnitude[1] <= pk_in_q[BITS-1:0] ^ {BITS{pk_in_q[23]}};
  end

  logic        square_last;
  logic [5:0]  square_bin;
  logic [23:0] square_i;
  logic [23:0] square_q;
  logic [WIDTH-1:0] part [4];

  for (genvar component = 0; component < 2; component++) begin : gen_square
    logic [BITS-1:0]  magnitude;
    logic             sign;
    logic [WIDTH-1:0] rows [ROWS];

    assign sign = component ? in_q[23] : in_i[23];
    assign magnitude = in_magnitude[component];

    for (genvar r = 0; r < BITS; r++) begin : gen_row
      for (genvar b = 0; b < WIDTH; b++) begin : gen_bit
        if (b == 2 * r) begin : gen_diagonal
          assign rows[r][b] = magnitude[r];
        end else if ((b >= 2 * r + 2) && (b <= r + BITS)) begin : gen_cross
          assign rows[r][b] = magnitude[r] & magnitude[b-r-1];
        end else begin : gen_empty
          assign rows[r][b] = 1'b0;
        end
      end
    end

    assign rows[BITS] = sign ? WIDTH'({magnitude, 1'b1}) : '0;

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
      localparam int GROUPS = rows_at(level) / 3;
      localparam int LEFT = rows_at(level) - 3 * GROUPS;

      logic [WIDTH-1:0] level_in [ROWS];
      logic [WIDTH-1:0] level_out [ROWS];

      if (level == 0) begin : gen_first
        assign level_in = rows;
      end else begin : gen_next
        assign level_in = gen_level[level-1].level_out;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : gen_compress
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level_in[3*g];
        assign b = level_in[3*g+1];
        assign c = level_in[3*g+2];
        assign level_out[2*g] = a ^ b ^ c;
        assign level_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < LEFT; r++) begin : gen_pass
        assign level_out[2*GROUPS+r] = level_in[3*GROUPS+r];
      end

      for (genvar r = 2 * GROUPS + LEFT; r < ROWS; r++) begin : gen_unused
        assign level_out[r] = '0;
      end
    end

    always_ff @(posedge stage_clk) begin
      part[2*component] <= gen_level[LEVELS-1].level_out[0];
      part[2*component+1] <= gen_level[LEVELS-1].level_out[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= in_valid;
      square_last <= in_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    square_bin <= in_bin;
    square_i <= in_i;
    square_q <= in_q;
  end

  // Power
  logic        power_last;
  logic [5:0]  power_bin;
  logic [23:0] power_i;
  logic [23:0] power_q;
  logic [WIDTH-1:0] power;
  logic [WIDTH-1:0] merge_sum;
  logic [WIDTH-1:0] merge_carry;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;
  logic [WIDTH-1:0] power_next;

  assign merge_sum = part[0] ^ part[1] ^ part[2];
  assign merge_carry = ((part[0] & part[1]) | (part[0] & part[2]) | (part[1] & part[2])) << 1;
  assign final_sum = merge_sum ^ merge_carry ^ part[3];
  assign final_carry = ((merge_sum & merge_carry) | (merge_sum & part[3])
                       | (merge_carry & part[3])) << 1;

  nprach_prefix_add #(.WIDTH(WIDTH)) u_power_add (
    .a        (final_sum),
    .b        (final_carry),
    .carry_in (1'b0),
    .sum      (power_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_last <= 1'b0;
    end else begin
      power_valid <= square_valid;
      power_last <= square_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    power_bin <= square_bin;
    power_i <= square_i;
    power_q <= square_q;
    power <= power_next;
  end

  // Running peak
  logic        have_peak;
  logic        better;
  logic [WIDTH-1:0] peak_power;

  assign better = !have_peak || (power > peak_power)
                  || ((power == peak_power) && (power_bin < pe_bin));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_peak <= 1'b0;
      found <= 1'b0;
    end else begin
      found <= power_valid && power_last;
      if (power_valid) begin
        have_peak <= !power_last;
      end
    end
  end

  always_ff @(posedge result_clk) begin
    if (power_valid && better) begin
      peak_power <= power;
      pe_bin <= power_bin;
      pe_i <= power_i;
      pe_q <= power_q;
    end
  end

  // Result
  logic [31:0] metric;

  assign metric = (peak_power[WIDTH-1:40] != '0) ? 32'hFFFF_FFFF : peak_power[39:8];

  always_ff @(posedge result_clk) begin
    if (found) begin
      pe_metric <= metric;
      pe_detect <= (metric >= threshold);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_valid <= 1'b0;
      pk_idle <= 1'b1;
    end else begin
      if (found) begin
        pe_valid <= 1'b1;
      end else if (pe_ready) begin
        pe_valid <= 1'b0;
      end
      if (pk_in_valid) begin
        pk_idle <= 1'b0;
      end else if (pe_valid && pe_ready) begin
        pk_idle <= 1'b1;
      end
    end
  end

  value_range : assert property (@(posedge clk)
    !pk_in_valid || ((pk_in_i[23:BITS-1] == {(25-BITS){pk_in_i[23]}})
                     && (pk_in_q[23:BITS-1] == {(25-BITS){pk_in_q[23]}})));

endmodule
