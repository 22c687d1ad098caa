// Derotate-and-correlate lane. For each started candidate we walk its 4W
// history words oldest first, run the frequency and phase generator alongside
// the reads, and derotate every returned word by the table's cos/sin of that
// phase. Consecutive groups of a repetition are multiplied conjugate-wise and
// summed by hop, and the four hop sums come out with lane_done. Every sample
// carries its own tag down the pipeline, so the next candidate can start on
// the cycle of the previous one's last read.
module nprach_lane #(
  parameter int HIST_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // candidate from the sequencer
  input  logic         lane_start,
  input  logic [5:0]   lane_cand,
  input  logic [23:0]  lane_freq,
  input  logic [23:0]  lane_drift,
  input  logic [2:0]   win_count,
  input  logic [2:0]   win_first_slot,
  input  logic [19:0]  win_offset,
  input  logic [1:0]   gap_shift,
  output logic         lane_idle,
  output logic         lane_done,
  output logic [191:0] lane_sums,

  // history read port
  output logic         rd_en,
  output logic [1:0]   rd_set,
  output logic [7:0]   rd_addr,
  input  logic [63:0]  rd_data
);

  // The cos/sin lookup takes three cycles after the address leaves the lane,
  // one of them inside the table, so HIST_LATENCY must be at least 4.
  localparam int ANGLE_STAGES = HIST_LATENCY - 2;
  localparam int ACCUMULATE   = HIST_LATENCY + 5;
  localparam int TAG_STAGES   = ACCUMULATE + 1;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       pair;
    logic       last;
    logic [1:0] hop;
  } sample_tag_t;

  function automatic logic [3:0] add_mod12(input logic [3:0] tone, input logic [3:0] offset);
    logic [4:0] sum;
    sum = {1'b0, tone} + {1'b0, offset};
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [12:0] value);
    if (value[12] != value[11]) begin
      return value[12] ? -12'sd2048 : 12'sd2047;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [18:0] saturate19(input logic signed [19:0] value);
    if (value[19] != value[18]) begin
      return value[19] ? -19'sd262144 : 19'sd262143;
    end
    return value[18:0];
  endfunction

  // Radix-4 Booth rows of value * factor for a 12-bit two's complement factor.
  // A negative row is the inverted magnitude, and its +1 goes into bit 2k of
  // the next row, which is zero there. The last row's +1 gets a row of its
  // own. Negating the product flips the sign of every digit.
  typedef logic [6:0][28:0] rows_t;

  function automatic rows_t product_rows(input logic [28:0] value, input logic [11:0] factor,
                                         input logic negate);
    rows_t       rows;
    logic [12:0] bits;
    logic [28:0] magnitude;
    logic        one;
    logic        two;
    logic        negative;
    bits = {factor, 1'b0};
    rows = '0;
    for (int k = 0; k < 6; k++) begin
      one       = bits[2*k+1] ^ bits[2*k];
      two       = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      negative  = bits[2*k+2] ^ negate;
      magnitude = one ? value : two ? value << 1 : '0;
      rows[k]   = rows[k] | ((negative ? ~magnitude : magnitude) << (2 * k));
      rows[k+1] = 29'(negative) << (2 * k);
    end
    return rows;
  endfunction

  function automatic logic [57:0] carry_save(input logic [28:0] a, input logic [28:0] b,
                                             input logic [28:0] c);
    logic [28:0] carry;
    carry = {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), 1'b0};
    return {carry, a ^ b ^ c};
  endfunction

  // Two products' rows to a sum and a carry in five levels. Both last rows
  // hold a single bit 10 and are merged into one.
  function automatic logic [57:0] reduce_rows(input rows_t first, input rows_t second);
    logic [12:0][28:0] rows;
    logic [8:0][28:0]  level1;
    logic [5:0][28:0]  level2;
    logic [3:0][28:0]  level3;
    logic [2:0][28:0]  level4;
    rows[5:0]  = first[5:0];
    rows[11:6] = second[5:0];
    rows[12]   = ((first[6] & second[6]) << 1) | (first[6] ^ second[6]);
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

  // Clock gate
  logic        gclk;
  logic        clock_enable;
  logic        active;
  sample_tag_t tag_pipe [TAG_STAGES];
  logic [TAG_STAGES-1:0] tag_valid;

  always_comb begin
    for (int i = 0; i < TAG_STAGES; i++) begin
      tag_valid[i] = tag_pipe[i].valid;
    end
  end

  assign clock_enable = lane_start || active || (|tag_valid);

  nprach_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Candidate registers
  logic [5:0]  cand;
  logic [23:0] cand_freq;
  logic [23:0] cand_drift;
  logic [2:0]  last_rep;
  logic [19:0] tone_offsets;
  logic [1:0]  gap;
  logic [23:0] gap_drift;
  logic [24:0] drift_wide;
  logic [24:0] drift_spread;

  always_ff @(posedge gclk) begin
    if (lane_start) begin
      cand         <= lane_cand;
      cand_freq    <= lane_freq;
      cand_drift   <= lane_drift;
      last_rep     <= win_count - 3'd1;
      tone_offsets <= win_offset;
      gap          <= gap_shift;
    end
  end

  // Dg = (D * (N + 1)) >>> 1. It settles one cycle after the start, well
  // before sample 4 first uses it.
  assign drift_wide   = {cand_drift[23], cand_drift};
  assign drift_spread = drift_wide + (drift_wide << gap);

  always_ff @(posedge gclk) begin
    gap_drift <= 24'(drift_spread >> 1);
  end

  // Replay counters
  logic [2:0] rep;
  logic [1:0] group;
  logic [2:0] slot;
  logic       sample_last;
  logic       active_next;
  logic [2:0] rep_next;
  logic [1:0] group_next;
  logic [2:0] slot_next;
  logic [2:0] last_rep_next;

  assign sample_last = (rep == last_rep) && (group == 2'd3);

  always_comb begin
    active_next   = active;
    rep_next      = rep;
    group_next    = group;
    slot_next     = slot;
    last_rep_next = last_rep;

    if (lane_start) begin
      active_next   = 1'b1;
      rep_next      = 3'd0;
      group_next    = 2'd0;
      slot_next     = win_first_slot;
      last_rep_next = win_count - 3'd1;
    end else if (active) begin
      group_next = group + 2'd1;
      if (group == 2'd3) begin
        rep_next  = rep + 3'd1;
        slot_next = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
      end
      if (sample_last) begin
        active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      rep       <= '0;
      group     <= '0;
      slot      <= '0;
      lane_idle <= 1'b1;
    end else begin
      active    <= active_next;
      rep       <= rep_next;
      group     <= group_next;
      slot      <= slot_next;
      lane_idle <= !active_next || ((rep_next == last_rep_next) && (group_next == 2'd3));
    end
  end

  // Tones of the repetition and the word address
  logic [1:0]  cand_set;
  logic [3:0]  cand_tone;
  logic [3:0]  tone0;
  logic [3:0]  tone1;
  logic [3:0]  tone2;
  logic [3:0]  tone3;
  logic [3:0]  tone;
  logic [1:0]  hop;
  logic [7:0]  address;

  always_comb begin
    if (cand >= 6'd36) begin
      cand_set = 2'd3;
    end else if (cand >= 6'd24) begin
      cand_set = 2'd2;
    end else if (cand >= 6'd12) begin
      cand_set = 2'd1;
    end else begin
      cand_set = 2'd0;
    end
  end

  assign cand_tone = 4'(cand - 6'd12 * {4'd0, cand_set});
  assign tone0     = add_mod12(cand_tone, tone_offsets[4 * slot +: 4]);
  assign tone1     = tone0 ^ 4'd1;
  assign tone2     = (tone1 < 4'd6) ? tone1 + 4'd6 : tone1 - 4'd6;
  assign tone3     = tone2 ^ 4'd1;

  // Hop of the pair ending on this group: 0 is +1, 1 is -1, 2 is +6, 3 is -6
  always_comb begin
    case (group)
      2'd0: begin
        tone = tone0;
        hop  = 2'd0;
      end
      2'd1: begin
        tone = tone1;
        hop  = {1'b0, tone0[0]};
      end
      2'd2: begin
        tone = tone2;
        hop  = {1'b1, tone1 >= 4'd6};
      end
      default: begin
        tone = tone3;
        hop  = {1'b0, tone2[0]};
      end
    endcase
  end

  assign address = 8'd48 * {5'd0, slot} + 8'd12 * {6'd0, group} + {4'd0, tone};

  always_ff @(posedge gclk) begin
    rd_set  <= cand_set;
    rd_addr <= address;
  end

  // Sample tags
  sample_tag_t issue_tag;

  assign issue_tag.valid = active;
  assign issue_tag.first = (rep == 3'd0) && (group == 2'd0);
  assign issue_tag.pair  = (group != 2'd0);
  assign issue_tag.last  = sample_last;
  assign issue_tag.hop   = hop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_pipe[i] <= '0;
      end
    end else begin
      rd_en       <= active;
      tag_pipe[0] <= issue_tag;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  // Phase-generator steps, one sample ahead of the loop
  logic        gap_sample;
  logic        gap_step;
  logic [23:0] drift_step;
  logic [23:0] step_q;
  logic [23:0] phase_step_q;
  logic [3:0]  freq_shift_q;
  logic        keep_q;

  assign gap_sample = (rep != 3'd0) && (group == 2'd0);
  assign gap_step   = (rep != 3'd0) && !group[1];
  assign drift_step = gap_step ? gap_drift : cand_drift;

  always_ff @(posedge gclk) begin
    if (issue_tag.first) begin
      step_q       <= cand_freq;
      phase_step_q <= '0;
      freq_shift_q <= 4'b0000;
      keep_q       <= 1'b0;
    end else if (gap_sample) begin
      step_q       <= drift_step;
      phase_step_q <= drift_step << gap;
      freq_shift_q <= 4'b0001 << gap;
      keep_q       <= 1'b1;
    end else begin
      step_q       <= drift_step;
      phase_step_q <= drift_step;
      freq_shift_q <= 4'b0001;
      keep_q       <= 1'b1;
    end
  end

  // Frequency and phase loop
  // Across a gap we add (freq << gs) + (Dg << gs) rather than shift the new
  // frequency, so the phase sum is one three-input add and neither register's
  // path goes through the other's adder.
  //
  // The phase takes its three inputs through one carry-save row, and both
  // sums go through prefix adders.
  logic [23:0] freq_q;
  logic [23:0] phase_q;
  logic [23:0] freq_base;
  logic [23:0] phase_base;
  logic [23:0] freq_shifted;
  logic [23:0] phase_sum;
  logic [23:0] phase_carry;
  logic [23:0] freq_next;
  logic [23:0] phase_next;

  assign freq_base  = keep_q ? freq_q : '0;
  assign phase_base = keep_q ? phase_q : '0;

  always_comb begin
    freq_shifted = '0;
    for (int i = 0; i < 4; i++) begin
      if (freq_shift_q[i]) begin
        freq_shifted = freq_shifted | (freq_q << i);
      end
    end
  end

  // Carry-save row
  assign phase_sum   = phase_base ^ freq_shifted ^ phase_step_q;
  assign phase_carry = {(phase_base[22:0] & freq_shifted[22:0])
                        | (phase_base[22:0] & phase_step_q[22:0])
                        | (freq_shifted[22:0] & phase_step_q[22:0]), 1'b0};

  nprach_prefix_add #(.WIDTH(24)) u_freq_add (
    .a        (freq_base),
    .b        (step_q),
    .carry_in (1'b0),
    .sum      (freq_next)
  );

  nprach_prefix_add #(.WIDTH(24)) u_phase_add (
    .a        (phase_sum),
    .b        (phase_carry),
    .carry_in (1'b0),
    .sum      (phase_next)
  );

  always_ff @(posedge gclk) begin
    freq_q  <= freq_next;
    phase_q <= phase_next;
  end

  // Table address, delayed to meet the read data
  logic [9:0]         angle_pipe [ANGLE_STAGES-1];
  logic signed [11:0] cos_value;
  logic signed [11:0] sin_value;
  logic signed [11:0] cos_q [2];
  logic signed [11:0] sin_q [2];

  always_ff @(posedge gclk) begin
    angle_pipe[0] <= phase_q[23:14] + {9'd0, phase_q[13]};
    for (int i = 1; i < ANGLE_STAGES - 1; i++) begin
      angle_pipe[i] <= angle_pipe[i-1];
    end
  end

  // The table holds its ROM read in a register of its own, which takes the
  // place of the last address stage, so the value is as late as before.
  nprach_sincos_staged u_sincos (
    .clk     (gclk),
    .addr    (angle_pipe[ANGLE_STAGES-2]),
    .cos_val (cos_value),
    .sin_val (sin_value)
  );

  // One copy for each antenna's four products. The keep and the separate
  // registers stop synthesis from merging the copies back into one.
  logic signed [11:0] cos_antenna0;
  logic signed [11:0] sin_antenna0;
  logic signed [11:0] cos_antenna1;
  logic signed [11:0] sin_antenna1;

  (* keep *) always_ff @(posedge gclk) begin
    cos_antenna0 <= cos_value;
    sin_antenna0 <= sin_value;
  end

  (* keep *) always_ff @(posedge gclk) begin
    cos_antenna1 <= cos_value;
    sin_antenna1 <= sin_value;
  end

  assign cos_q[0] = cos_antenna0;
  assign sin_q[0] = sin_antenna0;
  assign cos_q[1] = cos_antenna1;
  assign sin_q[1] = sin_antenna1;

  // Derotation, first stage
  // The rows of both products of each sum are reduced together and held as a
  // sum and a carry. Sums 0 and 1 are antenna 0's I and Q, 2 and 3 antenna 1's.
  logic signed [15:0] sample_i [2];
  logic signed [15:0] sample_q [2];
  logic [3:0][28:0]   rot_partial;
  logic [3:0][28:0]   rot_carry;

  assign sample_i[0] = rd_data[15:0];
  assign sample_q[0] = rd_data[31:16];
  assign sample_i[1] = rd_data[47:32];
  assign sample_q[1] = rd_data[63:48];

  always_ff @(posedge gclk) begin
    for (int a = 0; a < 2; a++) begin
      {rot_carry[2*a], rot_partial[2*a]} <=
          reduce_rows(product_rows(29'(sample_i[a]), cos_q[a], 1'b0),
                      product_rows(29'(sample_q[a]), sin_q[a], 1'b0));
      {rot_carry[2*a+1], rot_partial[2*a+1]} <=
          reduce_rows(product_rows(29'(sample_q[a]), cos_q[a], 1'b0),
                      product_rows(29'(sample_i[a]), sin_q[a], 1'b1));
    end
  end

  // Derotation, second stage: sum, round and saturate to 12 bits
  // The rounding goes in through one carry-save row ahead of the prefix adder.
  logic [3:0][28:0]   rot_total;
  logic signed [11:0] z_i [2];
  logic signed [11:0] z_q [2];
  logic signed [11:0] prev_i [2];
  logic signed [11:0] prev_q [2];

  for (genvar n = 0; n < 4; n++) begin : gen_rot_sum
    logic [57:0] row;

    assign row = carry_save(rot_partial[n], rot_carry[n], 29'd32768);

    nprach_prefix_add #(.WIDTH(29)) u_add (
      .a        (row[28:0]),
      .b        (row[57:29]),
      .carry_in (1'b0),
      .sum      (rot_total[n])
    );
  end

  always_ff @(posedge gclk) begin
    for (int a = 0; a < 2; a++) begin
      z_i[a]    <= saturate12(rot_total[2*a][28:16]);
      z_q[a]    <= saturate12(rot_total[2*a+1][28:16]);
      prev_i[a] <= z_i[a];
      prev_q[a] <= z_q[a];
    end
  end

  // Conjugate products, first stage
  // The same row reduction, on 25 bits. Products 0 and 1 are antenna 0's I
  // and Q, 2 and 3 antenna 1's.
  logic [57:0]      conj_reduced [4];
  logic [3:0][24:0] conj_partial;
  logic [3:0][24:0] conj_carry;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      conj_reduced[2*a]   = reduce_rows(product_rows(29'(z_i[a]), prev_i[a], 1'b0),
                                        product_rows(29'(z_q[a]), prev_q[a], 1'b0));
      conj_reduced[2*a+1] = reduce_rows(product_rows(29'(z_q[a]), prev_i[a], 1'b0),
                                        product_rows(29'(z_i[a]), prev_q[a], 1'b1));
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 4; n++) begin
      conj_partial[n] <= conj_reduced[n][24:0];
      conj_carry[n]   <= conj_reduced[n][53:29];
    end
  end

  // Conjugate products, second stage: sum, round and saturate to 19 bits
  logic [3:0][24:0]   conj_total;
  logic signed [18:0] product_i [2];
  logic signed [18:0] product_q [2];

  for (genvar n = 0; n < 4; n++) begin : gen_conj_sum
    logic [57:0] row;

    assign row = carry_save(29'(conj_partial[n]), 29'(conj_carry[n]), 29'd16);

    nprach_prefix_add #(.WIDTH(25)) u_add (
      .a        (row[24:0]),
      .b        (row[53:29]),
      .carry_in (1'b0),
      .sum      (conj_total[n])
    );
  end

  always_ff @(posedge gclk) begin
    for (int a = 0; a < 2; a++) begin
      product_i[a] <= saturate19(conj_total[2*a][24:5]);
      product_q[a] <= saturate19(conj_total[2*a+1][24:5]);
    end
  end

  // Antenna sum
  // The two antennas are added a stage ahead and every hop sum has its own
  // adder, so the accumulate stage is one 24-bit add and the registered tag
  // only picks which sum loads. Both adds go through prefix adders, because
  // synthesis maps a plain '+' here as a carry chain of 27 or 28 gates.
  logic signed [19:0] delta_i;
  logic signed [19:0] delta_q;
  logic [19:0]        delta_next_i;
  logic [19:0]        delta_next_q;

  nprach_prefix_add #(.WIDTH(20)) u_delta_i (
    .a        (20'(product_i[0])),
    .b        (20'(product_i[1])),
    .carry_in (1'b0),
    .sum      (delta_next_i)
  );

  nprach_prefix_add #(.WIDTH(20)) u_delta_q (
    .a        (20'(product_q[0])),
    .b        (20'(product_q[1])),
    .carry_in (1'b0),
    .sum      (delta_next_q)
  );

  always_ff @(posedge gclk) begin
    delta_i <= delta_next_i;
    delta_q <= delta_next_q;
  end

  // Hop sums
  sample_tag_t        sum_tag;
  logic [23:0]        sum_i [4];
  logic [23:0]        sum_q [4];

  assign sum_tag = tag_pipe[ACCUMULATE];

  // A sample adds to one hop sum only, so one adder each for I and Q takes
  // the hop sum that the tag selects.
  logic [23:0] hop_i;
  logic [23:0] hop_q;
  logic [23:0] hop_next_i;
  logic [23:0] hop_next_q;

  assign hop_i = sum_i[sum_tag.hop];
  assign hop_q = sum_q[sum_tag.hop];

  nprach_prefix_add #(.WIDTH(24)) u_sum_i (
    .a        (hop_i),
    .b        (24'(delta_i)),
    .carry_in (1'b0),
    .sum      (hop_next_i)
  );

  nprach_prefix_add #(.WIDTH(24)) u_sum_q (
    .a        (hop_q),
    .b        (24'(delta_q)),
    .carry_in (1'b0),
    .sum      (hop_next_q)
  );

  always_ff @(posedge gclk) begin
    for (int h = 0; h < 4; h++) begin
      if (sum_tag.valid && sum_tag.first) begin
        sum_i[h] <= '0;
        sum_q[h] <= '0;
      end else if (sum_tag.valid && sum_tag.pair && (sum_tag.hop == 2'(h))) begin
        sum_i[h] <= hop_next_i;
        sum_q[h] <= hop_next_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done <= 1'b0;
    end else begin
      lane_done <= sum_tag.valid && sum_tag.last;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : gen_sums
    assign lane_sums[48 * h +: 48] = {sum_q[h], sum_i[h]};
  end

endmodule
