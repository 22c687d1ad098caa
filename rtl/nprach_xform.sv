// Timing transform. We run the six radix-2 stages as three passes of 16
// radix-2^2 groups through the 64-word memory and one pipelined butterfly.
// Each group takes two first-stage butterflies (A) and, when their results are
// back, two second-stage butterflies (B). Pass 1 takes the four hop sums from
// the sequencer and writes 64 words, pass 2 reads and rewrites them in place,
// and pass 3 reads them and streams X[m] to the peak detector.
module nprach_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         xf_valid,
  output logic         xf_ready,
  input  logic [5:0]   xf_cand,
  input  logic [191:0] xf_sums,
  input  logic [23:0]  xf_freq,
  input  logic [23:0]  xf_drift,

  input  logic         pk_idle,
  output logic         pk_in_valid,
  output logic [5:0]   pk_in_bin,
  output logic [23:0]  pk_in_i,
  output logic [23:0]  pk_in_q,
  output logic         pk_in_last,
  output logic [5:0]   pk_in_cand,
  output logic [23:0]  pk_in_freq,
  output logic [23:0]  pk_in_drift
);

  typedef enum logic [1:0] {
    PASS_1,
    PASS_2,
    PASS_3
  } pass_t;

  typedef enum logic [2:0] {
    IDLE,
    RUN1,
    WAIT2,
    RUN2,
    WAIT3,
    RUN3
  } state_t;

  // One element of a group on its way from the memory to the butterfly.
  // The slot is the read order p0, p2, p1, p3.
  typedef struct packed {
    logic       valid;
    pass_t      pass;
    logic [3:0] group;
    logic [1:0] slot;
  } token_t;

  typedef struct packed {
    logic       valid;
    logic       second_stage;
    logic       second_pair;
    pass_t      pass;
    logic [3:0] group;
  } op_t;

  // Word address of element k (p_k = b + i + k*h/2) of a group
  function automatic logic [5:0] element_address(input pass_t pass, input logic [3:0] group,
                                                 input logic [1:0] k);
    case (pass)
      PASS_1:  element_address = {k, group};
      PASS_2:  element_address = {group[3:2], k, group[1:0]};
      default: element_address = {group, k};
    endcase
  endfunction

  // Twiddle index (i << s) mod 64 of the first pair; the second pair adds 16
  function automatic logic [3:0] first_twiddle(input pass_t pass, input logic [3:0] group);
    case (pass)
      PASS_1:  first_twiddle = group;
      PASS_2:  first_twiddle = {group[1:0], 2'b00};
      default: first_twiddle = 4'd0;
    endcase
  endfunction

  function automatic logic [5:0] second_twiddle(input pass_t pass, input logic [3:0] group);
    case (pass)
      PASS_1:  second_twiddle = {1'b0, group, 1'b0};
      PASS_2:  second_twiddle = {1'b0, group[1:0], 3'b000};
      default: second_twiddle = 6'd0;
    endcase
  endfunction

  // Memory pins
  logic        mem_en;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  nprach_xform_mem u_mem (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata)
  );

  // Datapath clock
  logic gclk;
  logic busy;

  nprach_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Candidate input
  // Pass 1 reads the sums straight from the sequencer, which holds them until
  // xf_ready. We give xf_ready for one cycle after the last operand of pass 1.
  logic sums_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_ready <= 1'b0;
    end else begin
      xf_ready <= sums_used;
    end
  end

  // Pass schedule
  // Every A butterfly issues in an even cycle and every B butterfly in an odd
  // one, whatever the pass, so groups of different passes never meet in the
  // butterfly. For that, passes 1 and 3 start their reads in even cycles and
  // pass 2 reads only in odd cycles, leaving the even ones for its writes.
  state_t     state;
  logic       odd_cycle;
  logic [5:0] token_count;
  logic       written;
  logic       write_last;
  token_t     token;
  logic       token_last;

  always_comb begin
    token.valid = (state == RUN1) || (state == RUN3) || ((state == RUN2) && odd_cycle);
    case (state)
      RUN1:    token.pass = PASS_1;
      RUN2:    token.pass = PASS_2;
      default: token.pass = PASS_3;
    endcase
    token.group = token_count[5:2];
    token.slot = token_count[1:0];
  end

  assign token_last = token.valid && (token_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      odd_cycle <= 1'b0;
      token_count <= '0;
      written <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;

      if (token.valid) begin
        token_count <= token_count + 6'd1;
      end

      if ((state == RUN1) || (state == RUN2)) begin
        written <= 1'b0;
      end else if (write_last) begin
        written <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (xf_valid && odd_cycle) begin
            state <= RUN1;
          end
        end
        RUN1: begin
          if (token_last) begin
            state <= WAIT2;
          end
        end
        WAIT2: begin
          if (written || write_last) begin
            state <= RUN2;
          end
        end
        RUN2: begin
          if (token_last) begin
            state <= WAIT3;
          end
        end
        WAIT3: begin
          if ((written || write_last) && pk_idle && odd_cycle) begin
            state <= RUN3;
          end
        end
        RUN3: begin
          if (token_last && xf_valid) begin
            state <= RUN1;
          end else if (token_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data is in the capture register three cycles after the token
  token_t [2:0] token_delay;
  token_t arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_delay <= '0;
    end else begin
      token_delay[0] <= token;
      token_delay[1] <= token_delay[0];
      token_delay[2] <= token_delay[1];
    end
  end

  assign arrive = token_delay[2];

  // Operands
  // Pass 1 sees x[1] = S+1 and x[6] = S+6 as p0 of groups 1 and 6, and
  // x[58] = S-6 and x[63] = S-1 as p3 of groups 10 and 15.
  logic [47:0] incoming;
  logic [47:0] operand_hold;

  logic unused_rdata;

  assign unused_rdata = ^{mem_rdata[63:56], mem_rdata[31:24]};

  always_comb begin
    incoming = {mem_rdata[55:32], mem_rdata[23:0]};
    if (arrive.pass == PASS_1) begin
      incoming = '0;
      if (arrive.slot == 2'd0 && arrive.group == 4'd1) begin
        incoming = xf_sums[47:0];
      end
      if (arrive.slot == 2'd0 && arrive.group == 4'd6) begin
        incoming = xf_sums[143:96];
      end
      if (arrive.slot == 2'd3 && arrive.group == 4'd10) begin
        incoming = xf_sums[191:144];
      end
      if (arrive.slot == 2'd3 && arrive.group == 4'd15) begin
        incoming = xf_sums[95:48];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (arrive.valid && !arrive.slot[0]) begin
      operand_hold <= incoming;
    end
  end

  assign sums_used = arrive.valid && (arrive.pass == PASS_1) && (arrive.group == 4'd15)
                     && (arrive.slot == 2'd3);

  always_ff @(posedge gclk) begin
    if (sums_used) begin
      pk_in_cand <= xf_cand;
      pk_in_freq <= xf_freq;
      pk_in_drift <= xf_drift;
    end
  end

  // Butterfly issue
  op_t         done;
  logic [47:0] done_upper;
  logic [47:0] done_lower;
  logic [47:0] first_upper;
  logic [47:0] first_lower;
  logic [47:0] second_lower;
  logic [2:0]  pair_wait;
  pass_t       pair_pass;
  logic [3:0]  pair_group;
  logic        issue_a;
  logic        issue_b0;
  logic        issue_b1;
  op_t         issue;
  logic [47:0] issue_u;
  logic [47:0] issue_v;
  logic [5:0]  issue_twiddle;

  assign issue_a = arrive.valid && arrive.slot[0];
  assign issue_b0 = done.valid && !done.second_stage && done.second_pair;
  assign issue_b1 = (pair_wait == 3'd1);

  always_comb begin
    issue = '0;
    issue_u = operand_hold;
    issue_v = incoming;
    issue_twiddle = {1'b0, arrive.slot[1], first_twiddle(arrive.pass, arrive.group)};
    if (issue_a) begin
      issue.valid = 1'b1;
      issue.second_pair = arrive.slot[1];
      issue.pass = arrive.pass;
      issue.group = arrive.group;
    end else if (issue_b0) begin
      issue.valid = 1'b1;
      issue.second_stage = 1'b1;
      issue.pass = done.pass;
      issue.group = done.group;
      issue_u = first_upper;
      issue_v = done_upper;
      issue_twiddle = second_twiddle(done.pass, done.group);
    end else if (issue_b1) begin
      issue.valid = 1'b1;
      issue.second_stage = 1'b1;
      issue.second_pair = 1'b1;
      issue.pass = pair_pass;
      issue.group = pair_group;
      issue_u = first_lower;
      issue_v = second_lower;
      issue_twiddle = second_twiddle(pair_pass, pair_group);
    end
  end

  // The second B butterfly follows the first after two read slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_wait <= '0;
      pair_pass <= PASS_1;
      pair_group <= '0;
    end else if (issue_b0) begin
      pair_wait <= (done.pass == PASS_2) ? 3'd4 : 3'd2;
      pair_pass <= done.pass;
      pair_group <= done.group;
    end else if (pair_wait != 3'd0) begin
      pair_wait <= pair_wait - 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (done.valid && !done.second_stage && !done.second_pair) begin
      first_upper <= done_upper;
      first_lower <= done_lower;
    end
    if (issue_b0) begin
      second_lower <= done_lower;
    end
  end

  // Butterfly pipeline
  op_t [4:0] op_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_delay <= '0;
    end else begin
      op_delay[0] <= issue;
      for (int stage = 1; stage < 5; stage++) begin
        op_delay[stage] <= op_delay[stage-1];
      end
    end
  end

  assign done = op_delay[4];

  // Operands and twiddle
  logic signed [23:0] u_i;
  logic signed [23:0] u_q;
  logic signed [23:0] v_i;
  logic signed [23:0] v_q;
  logic [5:0]         twiddle;

  always_ff @(posedge gclk) begin
    u_i <= issue_u[23:0];
    u_q <= issue_u[47:24];
    v_i <= issue_v[23:0];
    v_q <= issue_v[47:24];
    twiddle <= issue_twiddle;
  end

  // Sum, difference and table
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;
  logic [23:0]        half_sum_i;
  logic [23:0]        half_sum_q;
  logic [47:0]        upper_2;
  logic signed [24:0] diff_i;
  logic signed [24:0] diff_q;
  logic signed [25:0] diff_sum;
  logic signed [11:0] cos_2;
  logic signed [12:0] sin_minus_cos;
  logic signed [12:0] sin_plus_cos;

  nprach_sincos u_twiddle (
    .addr    ({twiddle, 4'b0000}),
    .cos_val (table_cos),
    .sin_val (table_sin)
  );

  // di + dq as u_i + u_q + ~v_i + ~v_q + 2, through two carry-save rows and a
  // prefix adder like the rotated sums below
  logic [25:0] difference_row [4];
  logic [25:0] difference_sum;
  logic [25:0] difference_carry;
  logic [25:0] difference_total;

  always_comb begin
    logic [25:0] partial_sum;
    logic [25:0] partial_carry;
    difference_row[0] = 26'(u_i);
    difference_row[1] = 26'(u_q);
    difference_row[2] = ~26'(v_i);
    difference_row[3] = ~26'(v_q);
    partial_sum = difference_row[0] ^ difference_row[1] ^ difference_row[2];
    partial_carry = {(difference_row[0][24:0] & difference_row[1][24:0])
                     | (difference_row[0][24:0] & difference_row[2][24:0])
                     | (difference_row[1][24:0] & difference_row[2][24:0]), 1'b1};
    difference_sum = partial_sum ^ partial_carry ^ difference_row[3];
    difference_carry = {(partial_sum[24:0] & partial_carry[24:0])
                        | (partial_sum[24:0] & difference_row[3][24:0])
                        | (partial_carry[24:0] & difference_row[3][24:0]), 1'b1};
  end

  nprach_prefix_add #(.WIDTH(26)) u_difference_add (
    .a        (difference_sum),
    .b        (difference_carry),
    .carry_in (1'b0),
    .sum      (difference_total)
  );

  assign half_sum_i = 24'((25'(u_i) + 25'(v_i) + 25'sd1) >>> 1);
  assign half_sum_q = 24'((25'(u_q) + 25'(v_q) + 25'sd1) >>> 1);

  always_ff @(posedge gclk) begin
    upper_2 <= {half_sum_q, half_sum_i};
    diff_i <= 25'(u_i) - 25'(v_i);
    diff_q <= 25'(u_q) - 25'(v_q);
    diff_sum <= difference_total;
    cos_2 <= table_cos;
    sin_minus_cos <= 13'(table_sin) - 13'(table_cos);
    sin_plus_cos <= 13'(table_sin) + 13'(table_cos);
  end

  // Rotation products
  // The rotation takes three products, k1 = Wc (di + dq), k2 = di (Ws - Wc)
  // and k3 = dq (Wc + Ws), with re = k1 - k3 and im = k1 + k2. Each product
  // is one row of the difference for every twiddle bit, the sign bit's row
  // inverted. Only bits 35 to 12 of the rotated sums are kept, so the rows
  // are carried modulo 2^36. Carry-save adders reduce the rows to a sum and
  // a carry, which are registered, so no carry ripples in this stage.
  localparam int ROWS = 13;

  typedef logic [ROWS-1:0][35:0] rows_t;

  function automatic rows_t product_rows(input logic [35:0] value, input logic [12:0] factor,
                                         input int sign_bit);
    rows_t rows;
    for (int j = 0; j < ROWS; j++) begin
      if (j < sign_bit) begin
        rows[j] = factor[j] ? value << j : '0;
      end else if (j == sign_bit) begin
        rows[j] = factor[j] ? ~value << j : ~36'd0 << j;
      end else begin
        rows[j] = '0;
      end
    end
    return rows;
  endfunction

  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b,
                                             input logic [35:0] c);
    logic [35:0] carry;
    carry = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
    return {carry, a ^ b ^ c};
  endfunction

  // Wallace order, 13 rows to 2 in five levels
  function automatic logic [71:0] reduce_rows(input rows_t rows);
    logic [8:0][35:0] level1;
    logic [5:0][35:0] level2;
    logic [3:0][35:0] level3;
    logic [2:0][35:0] level4;
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = carry_save(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return carry_save(level4[0], level4[1], level4[2]);
  endfunction

  logic [35:0] k1_sum;
  logic [35:0] k1_carry;
  logic [35:0] k2_sum;
  logic [35:0] k2_carry;
  logic [35:0] k3_sum;
  logic [35:0] k3_carry;
  logic [47:0] upper_3;

  always_ff @(posedge gclk) begin
    {k1_carry, k1_sum} <= reduce_rows(product_rows(36'(diff_sum), 13'(cos_2), 11));
    {k2_carry, k2_sum} <= reduce_rows(product_rows(36'(diff_i), sin_minus_cos, 12));
    {k3_carry, k3_sum} <= reduce_rows(product_rows(36'(diff_q), sin_plus_cos, 12));
    upper_3 <= upper_2;
  end

  // Rotation and rounding
  // The inverted sign rows leave out their +2^11 (k1) and +2^12 (k2, k3), and
  // -k3 is ~sum + ~carry + 2, so the constants add up to 2 for re and 2^13
  // for im, with the rounding's 2^11.
  //
  // The lower output needs no saturation. Stage 0 has one zero input in every
  // pair and leaves at most sqrt(2) * 2^22 in magnitude, and no later stage
  // grows that by more than rounding.
  logic [1:0][35:0] rotated_sum;
  logic [1:0][35:0] rotated_carry;
  logic [1:0][35:0] rotated_total;
  logic [71:0]      reduced_i;
  logic [71:0]      reduced_q;
  logic [23:0]      rounded_i;
  logic [23:0]      rounded_q;
  logic [47:0]      upper_4;

  always_comb begin
    logic [71:0] partial_i;
    logic [71:0] partial_q;
    partial_i = carry_save(k1_sum, k1_carry, ~k3_sum);
    partial_i = carry_save(partial_i[35:0], partial_i[71:36], ~k3_carry);
    reduced_i = carry_save(partial_i[35:0], partial_i[71:36], 36'd2);
    partial_q = carry_save(k1_sum, k1_carry, k2_sum);
    partial_q = carry_save(partial_q[35:0], partial_q[71:36], k2_carry);
    reduced_q = carry_save(partial_q[35:0], partial_q[71:36], 36'd8192);
  end

  assign rotated_sum[0]   = reduced_i[35:0];
  assign rotated_carry[0] = reduced_i[71:36];
  assign rotated_sum[1]   = reduced_q[35:0];
  assign rotated_carry[1] = reduced_q[71:36];

  for (genvar part = 0; part < 2; part++) begin : gen_rotated
    nprach_prefix_add #(.WIDTH(36)) u_add (
      .a        (rotated_sum[part]),
      .b        (rotated_carry[part]),
      .carry_in (1'b0),
      .sum      (rotated_total[part])
    );
  end

  always_ff @(posedge gclk) begin
    rounded_i <= rotated_total[0][35:12];
    rounded_q <= rotated_total[1][35:12];
    upper_4 <= upper_3;
  end

  // Alignment
  // One more register keeps the butterfly latency at five, an odd number, so
  // that A butterflies stay on even cycles and B butterflies on odd ones.
  always_ff @(posedge gclk) begin
    done_upper <= upper_4;
    done_lower <= {rounded_q, rounded_i};
  end

  // Results in natural order (B0 upper, B0 lower, B1 upper, B1 lower)
  logic [1:0]  lower_wait;
  logic [47:0] lower_hold;
  pass_t       lower_pass;
  logic [3:0]  lower_group;
  logic        lower_second;
  logic        out_valid;
  pass_t       out_pass;
  logic [3:0]  out_group;
  logic [1:0]  out_k;
  logic [47:0] out_value;
  logic        result_b;

  assign result_b = done.valid && done.second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_wait <= '0;
      lower_pass <= PASS_1;
      lower_group <= '0;
      lower_second <= 1'b0;
    end else if (result_b) begin
      lower_wait <= (done.pass == PASS_2) ? 2'd2 : 2'd1;
      lower_pass <= done.pass;
      lower_group <= done.group;
      lower_second <= done.second_pair;
    end else if (lower_wait != 2'd0) begin
      lower_wait <= lower_wait - 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (result_b) begin
      lower_hold <= done_lower;
    end
  end

  always_comb begin
    out_valid = 1'b0;
    out_pass = lower_pass;
    out_group = lower_group;
    out_k = {lower_second, 1'b1};
    out_value = lower_hold;
    if (result_b) begin
      out_valid = 1'b1;
      out_pass = done.pass;
      out_group = done.group;
      out_k = {done.second_pair, 1'b0};
      out_value = done_upper;
    end else if (lower_wait == 2'd1) begin
      out_valid = 1'b1;
    end
  end

  assign write_last = out_valid && (out_pass != PASS_3) && (out_group == 4'd15) && (out_k == 2'd3);

  // Memory access
  logic read_issue;
  logic write_issue;
  logic [1:0] read_k;

  assign read_issue = token.valid && (token.pass != PASS_1);
  assign write_issue = out_valid && (out_pass != PASS_3);
  assign read_k = {token.slot[0], token.slot[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_en <= read_issue || write_issue;
      mem_we <= write_issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_issue) begin
      mem_addr <= element_address(token.pass, token.group, read_k);
    end else if (write_issue) begin
      mem_addr <= element_address(out_pass, out_group, out_k);
    end
    if (write_issue) begin
      mem_wdata <= {8'd0, out_value[47:24], 8'd0, out_value[23:0]};
    end
  end

  // Stream to the peak detector
  logic [5:0] stream_address;

  assign stream_address = element_address(PASS_3, out_group, out_k);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_in_valid <= 1'b0;
      pk_in_last <= 1'b0;
    end else begin
      pk_in_valid <= out_valid && (out_pass == PASS_3);
      pk_in_last <= out_valid && (out_pass == PASS_3) && (stream_address == 6'd63);
    end
  end

  always_ff @(posedge gclk) begin
    if (out_valid && (out_pass == PASS_3)) begin
      pk_in_bin <= {stream_address[0], stream_address[1], stream_address[2],
                    stream_address[3], stream_address[4], stream_address[5]};
      pk_in_i <= out_value[23:0];
      pk_in_q <= out_value[47:24];
    end
  end

  assign busy = (state != IDLE) || arrive.valid || token_delay[0].valid
                || token_delay[1].valid || (op_delay[0].valid || op_delay[1].valid
                || op_delay[2].valid || op_delay[3].valid || done.valid)
                || (pair_wait != 3'd0) || (lower_wait != 2'd0);

  // Butterfly slots never collide, and reads never meet writes
  butterfly_slot : assert property (@(posedge clk)
    !(issue_a && (issue_b0 || issue_b1)) && !(issue_b0 && issue_b1));
  memory_slot : assert property (@(posedge clk)
    !(read_issue && write_issue));
  result_slot : assert property (@(posedge clk)
    !(result_b && (lower_wait == 2'd1)));

endmodule
