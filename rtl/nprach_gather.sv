// Tone gatherer. Beats enter a two-entry skid buffer, and the beat at its head
// is checked against the occasion framing and the three stalls before it is
// taken. Taken beats run through a four-stage pipeline that reads the 19-bit
// accumulator entry of their antenna and bin, adds the sample and writes the
// entry back, and on the fifth symbol of a group rounds the sum to 16 bits and
// writes it into the history memory of the beat's set.
module nprach_gather (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [39:0] tone_data,

  input  logic [3:0]  set_busy,
  input  logic        update_busy,

  output logic [3:0]  hist_we,
  output logic [7:0]  hist_addr,
  output logic [63:0] hist_wdata,
  output logic [63:0] hist_wmask,

  output logic        occasion_start,
  output logic        rep_done,
  output logic [7:0]  rep_index,
  output logic        rep_full,
  output logic [2:0]  rep_slot,
  output logic        format_error,
  output logic        in_occasion
);

  typedef enum logic [1:0] {
    OP_LOAD,
    OP_ADD,
    OP_FINAL
  } op_t;

  // Skid buffer
  logic        head_valid;
  logic [39:0] head_data;
  logic        skid_valid;
  logic [39:0] skid_data;
  logic        accept;
  logic        consume;
  logic        head_free;

  assign accept = tone_valid & tone_ready;
  assign head_free = ~head_valid | consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      tone_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        tone_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        tone_ready <= 1'b0;
      end
    end
  end

  // Set and tone are decoded on the way into the head register, to keep the
  // decode out of the stall and framing paths.
  logic [39:0] next_data;
  logic [5:0]  next_bin;
  logic        next_bin_bad;
  logic [1:0]  next_set;
  logic [3:0]  next_tone;

  assign next_data = skid_valid ? skid_data : tone_data;
  assign next_bin = next_data[37:32];
  assign next_bin_bad = next_bin > 6'd47;

  always_comb begin
    if (next_bin >= 6'd36) begin
      next_set = 2'd3;
      next_tone = 4'(next_bin - 6'd36);
    end else if (next_bin >= 6'd24) begin
      next_set = 2'd2;
      next_tone = 4'(next_bin - 6'd24);
    end else if (next_bin >= 6'd12) begin
      next_set = 2'd1;
      next_tone = 4'(next_bin - 6'd12);
    end else begin
      next_set = 2'd0;
      next_tone = next_bin[3:0];
    end
  end

  logic        bin_bad;
  logic [1:0]  beat_set;
  logic [3:0]  beat_tone;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= next_data;
      bin_bad <= next_bin_bad;
      beat_set <= next_set;
      beat_tone <= next_tone;
    end
    // The skid entry is read only while skid_valid is set, so it follows
    // the tone bus whenever it is empty. Its load enable is then one register
    // and not the stall logic behind accept and head_free.
    if (~skid_valid) begin
      skid_data <= tone_data;
    end
  end

  // Head beat fields
  logic [15:0] beat_i;
  logic [15:0] beat_q;
  logic [5:0]  beat_bin;
  logic        beat_antenna;
  logic        beat_tag;

  assign beat_i = head_data[15:0];
  assign beat_q = head_data[31:16];
  assign beat_bin = head_data[37:32];
  assign beat_antenna = head_data[38];
  assign beat_tag = head_data[39];

  // Framing state
  logic        prev_tag;
  logic        first_symbol;
  logic [2:0]  symbol;
  logic [1:0]  group;
  logic [6:0]  beat_count;
  logic [95:0] seen;
  logic [7:0]  rep_count;
  logic        rep_count_full;
  logic [2:0]  slot;
  logic [7:0]  group_base;
  logic        update_pending;

  // Pipeline clock
  // Opens while a beat sits in the head register or in stage 1 or 2, which
  // covers every load of seen and of the stage 1 to 3 registers. Each keeps
  // its own load condition, so its value is the same as on the free clock.
  // The head register stays on the free clock, because an empty head must
  // take a beat in the cycle tone_valid rises, and no port may reach an
  // enable.
  logic valid_1;
  logic valid_2;
  logic pipe_load;
  logic pipe_clk;

  assign pipe_load = head_valid | valid_1 | valid_2;

  nprach_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_load),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Beat checks
  logic [47:0] bin_mask;
  logic [95:0] entry_mask;
  logic duplicate;
  logic starts;
  logic start_error;
  logic beat_error;
  logic keep;
  logic keep_seen;
  logic symbol_done;
  logic rep_complete;

  assign bin_mask = 48'(1) << beat_bin;
  assign entry_mask = beat_antenna ? {bin_mask, 48'd0} : {48'd0, bin_mask};
  assign duplicate = |(seen & entry_mask);
  assign starts = beat_tag & ~prev_tag;
  assign start_error = in_occasion & ((beat_count != 7'd0) | (symbol != 3'd0) | (group != 2'd0));
  assign beat_error = bin_bad | duplicate | (beat_tag != first_symbol);
  assign keep = in_occasion & ~starts & ~beat_error;
  assign symbol_done = keep & (beat_count == 7'd95);
  assign rep_complete = symbol_done & (symbol == 3'd4) & (group == 2'd3);

  // The seen set skips the duplicate check. A duplicate already has its bit
  // set and ends the occasion, so seen is not read again before the next
  // start overwrites it. That keeps the 96-bit check off seen's inputs.
  assign keep_seen = in_occasion & ~starts & ~bin_bad & (beat_tag == first_symbol);

  // Stalls
  // The sequencer raises update_busy a few cycles after rep_done, so the
  // update is counted as busy from the last beat of a repetition until
  // update_busy is seen, and every set counts as busy in that time too.
  logic busy;
  logic writes_history;
  logic stall;

  assign busy = update_busy | update_pending;
  assign writes_history = in_occasion & ~starts & ~bin_bad & (symbol == 3'd4);
  assign stall = (writes_history & (set_busy[beat_set] | update_pending)) |
                 (writes_history & (group == 2'd3) & busy) |
                 (starts & busy);
  assign consume = head_valid & ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_tag <= 1'b1;
      in_occasion <= 1'b0;
      first_symbol <= 1'b0;
      symbol <= 3'd0;
      group <= 2'd0;
      beat_count <= 7'd0;
    end else if (consume) begin
      prev_tag <= beat_tag;
      if (starts) begin
        in_occasion <= ~bin_bad;
        first_symbol <= 1'b1;
        symbol <= 3'd0;
        group <= 2'd0;
        beat_count <= 7'd1;
      end else if (in_occasion & beat_error) begin
        in_occasion <= 1'b0;
      end else if (symbol_done) begin
        first_symbol <= 1'b0;
        beat_count <= 7'd0;
        if (symbol == 3'd4) begin
          symbol <= 3'd0;
          group <= group + 2'd1;
        end else begin
          symbol <= symbol + 3'd1;
        end
      end else if (keep) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else if (consume) begin
      if (starts) begin
        seen <= entry_mask;
      end else if (keep_seen & (beat_count == 7'd95)) begin
        seen <= '0;
      end else if (keep_seen) begin
        seen <= seen | entry_mask;
      end
    end
  end

  // Group and repetition advance
  // These counters only address the history and name the repetition, and the
  // next beat that needs them is hundreds of beats away, so they advance a
  // cycle after the beat that ends a group. That keeps their adders off the
  // framing path.
  logic group_advance;
  logic rep_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_advance <= 1'b0;
      rep_advance <= 1'b0;
    end else begin
      group_advance <= consume & symbol_done & (symbol == 3'd4);
      rep_advance <= consume & rep_complete;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_base <= 8'd0;
      rep_count <= 8'd0;
      rep_count_full <= 1'b0;
      slot <= 3'd0;
    end else if (consume & starts) begin
      group_base <= 8'd0;
      rep_count <= 8'd0;
      rep_count_full <= 1'b0;
      slot <= 3'd0;
    end else begin
      if (group_advance) begin
        group_base <= (group_base == 8'd228) ? 8'd0 : group_base + 8'd12;
      end
      if (rep_advance) begin
        rep_count <= rep_count + 8'd1;
        rep_count_full <= rep_count_full | (rep_count == 8'd3);
        slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (consume & rep_complete) begin
      update_pending <= 1'b1;
    end else if (update_busy) begin
      update_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occasion_start <= 1'b0;
      format_error <= 1'b0;
    end else begin
      occasion_start <= consume & starts;
      format_error <= consume & ((starts & (start_error | bin_bad)) | (~starts & in_occasion & beat_error));
    end
  end

  // Stage 1: accumulator read
  op_t         op_1;
  logic        antenna_1;
  logic [5:0]  bin_1;
  logic [15:0] i_1;
  logic [15:0] q_1;
  logic [1:0]  set_1;
  logic [7:0]  addr_1;
  logic        last_1;

  // Select copies
  // An entry's 38 bits lie in 38 bit slices spread over about 1.1 mm, and one
  // select register reaching all of them spent 1.8 ns of the read cycle on
  // its buffer tree. Each group of slices (I low and high, Q low and high)
  // gets its own copy, kept apart in synthesis so that each is placed with
  // its slices.
  logic [95:0] select_i_low_1;
  logic [95:0] select_i_high_1;
  logic [95:0] select_q_low_1;
  logic [95:0] select_q_high_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= consume & ((starts & ~bin_bad) | keep);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (consume) begin
      if (starts | (symbol == 3'd0)) begin
        op_1 <= OP_LOAD;
      end else if (symbol == 3'd4) begin
        op_1 <= OP_FINAL;
      end else begin
        op_1 <= OP_ADD;
      end
      antenna_1 <= beat_antenna;
      bin_1 <= beat_bin;
      i_1 <= beat_i;
      q_1 <= beat_q;
      set_1 <= beat_set;
      addr_1 <= group_base + {4'd0, beat_tone};
      last_1 <= rep_complete;
    end
  end

  (* keep *) always_ff @(posedge pipe_clk) begin
    if (consume) begin
      select_i_low_1 <= entry_mask;
      select_i_high_1 <= entry_mask;
      select_q_low_1 <= entry_mask;
      select_q_high_1 <= entry_mask;
    end
  end

  // Accumulator entries
  logic [18:0] acc_i [2][48];
  logic [18:0] acc_q [2][48];

  // Stage 3 registers, declared here for the forwarding paths
  logic        valid_3;
  logic        write_3;
  op_t         op_3;
  logic        antenna_3;
  logic [5:0]  bin_3;
  logic [18:0] sum_i_3;
  logic [18:0] sum_q_3;
  logic [1:0]  set_3;
  logic [7:0]  addr_3;
  logic        last_3;

  logic [18:0] read_i;
  logic [18:0] read_q;
  logic        forward_1;

  // The entry is read through its registered one-hot select rather than a
  // 96:1 mux on antenna_1 and bin_1, whose bits each had to reach 1,824 mux
  // inputs. Invalid bins select nothing, and their reads are never used.
  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 48; b++) begin
        read_i[9:0] = read_i[9:0] | (acc_i[a][b][9:0] & {10{select_i_low_1[48*a+b]}});
        read_i[18:10] = read_i[18:10] | (acc_i[a][b][18:10] & {9{select_i_high_1[48*a+b]}});
        read_q[9:0] = read_q[9:0] | (acc_q[a][b][9:0] & {10{select_q_low_1[48*a+b]}});
        read_q[18:10] = read_q[18:10] | (acc_q[a][b][18:10] & {9{select_q_high_1[48*a+b]}});
      end
    end
  end
  assign forward_1 = write_3 & (antenna_3 == antenna_1) & (bin_3 == bin_1);

  // Stage 2: add
  op_t         op_2;
  logic        antenna_2;
  logic [5:0]  bin_2;
  logic [15:0] i_2;
  logic [15:0] q_2;
  logic [18:0] acc_i_2;
  logic [18:0] acc_q_2;
  logic [1:0]  set_2;
  logic [7:0]  addr_2;
  logic        last_2;

  logic        forward_2;

  // Each group sum starts at the rounding constant of its final divide by
  // eight, so the history write takes bits 18:3 of the sum without another
  // 19-bit adder. The sum wraps modulo 2^19 exactly as (sum + 4) >> 3 did.
  localparam logic [18:0] ROUNDING = 19'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      forward_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      forward_2 <= valid_2 & (op_2 != OP_FINAL) & (op_1 != OP_LOAD) & (antenna_2 == antenna_1) & (bin_2 == bin_1);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_1) begin
      op_2 <= op_1;
      antenna_2 <= antenna_1;
      bin_2 <= bin_1;
      i_2 <= i_1;
      q_2 <= q_1;
      acc_i_2 <= (op_1 == OP_LOAD) ? ROUNDING : forward_1 ? sum_i_3 : read_i;
      acc_q_2 <= (op_1 == OP_LOAD) ? ROUNDING : forward_1 ? sum_q_3 : read_q;
      set_2 <= set_1;
      addr_2 <= addr_1;
      last_2 <= last_1;
    end
  end

  // The beat ahead may have written this entry after it was read, so its sum
  // is taken from stage 3 instead. The match is found a cycle early to keep
  // the compare out of the adder's cycle.
  logic [18:0] operand_i;
  logic [18:0] operand_q;

  assign operand_i = forward_2 ? sum_i_3 : acc_i_2;
  assign operand_q = forward_2 ? sum_q_3 : acc_q_2;

  // Sums for I (0) and Q (1)
  logic [1:0][18:0] add_first;
  logic [1:0][18:0] add_second;
  logic [1:0][18:0] add_result;

  assign add_first[0]  = operand_i;
  assign add_second[0] = {{3{i_2[15]}}, i_2};
  assign add_first[1]  = operand_q;
  assign add_second[1] = {{3{q_2[15]}}, q_2};

  for (genvar n = 0; n < 2; n++) begin : gen_add
    nprach_prefix_add #(.WIDTH(19)) u_add (
      .a        (add_first[n]),
      .b        (add_second[n]),
      .carry_in (1'b0),
      .sum      (add_result[n])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      write_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      write_3 <= valid_2 & (op_2 != OP_FINAL);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_2) begin
      op_3 <= op_2;
      antenna_3 <= antenna_2;
      bin_3 <= bin_2;
      sum_i_3 <= add_result[0];
      sum_q_3 <= add_result[1];
      set_3 <= set_2;
      addr_3 <= addr_2;
      last_3 <= last_2;
    end
  end

  // Stage 3: entry write-back, one clock gate per entry
  for (genvar antenna = 0; antenna < 2; antenna++) begin : gen_antenna
    for (genvar bin = 0; bin < 48; bin++) begin : gen_bin
      logic        entry_clk;
      logic        entry_write;

      assign entry_write = write_3 & (antenna_3 == 1'(antenna)) & (bin_3 == 6'(bin));

      nprach_clock_gate u_gate (
        .clk     (clk),
        .enable  (entry_write),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      logic [18:0] entry_i;
      logic [18:0] entry_q;

      always_ff @(posedge entry_clk) begin
        entry_i <= sum_i_3;
        entry_q <= sum_q_3;
      end

      assign acc_i[antenna][bin] = entry_i;
      assign acc_q[antenna][bin] = entry_q;
    end
  end

  // Group sum and history write
  logic        final_3;
  logic [15:0] group_i;
  logic [15:0] group_q;

  assign final_3 = valid_3 & (op_3 == OP_FINAL);
  assign group_i = sum_i_3[18:3];
  assign group_q = sum_q_3[18:3];

  logic last_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_we <= 4'd0;
      last_4 <= 1'b0;
    end else begin
      hist_we <= final_3 ? 4'(1) << set_3 : 4'd0;
      last_4 <= final_3 & last_3;
    end
  end

  always_ff @(posedge clk) begin
    if (final_3) begin
      hist_addr <= addr_3;
      hist_wdata <= {2{group_q, group_i}};
      hist_wmask <= antenna_3 ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // Repetition done
  // The counters are taken a cycle after the repetition's last beat, on
  // rep_advance, which they only leave at that same edge. The history write
  // that reads them comes four cycles after the beat.
  logic [7:0] done_index;
  logic       done_full;
  logic [2:0] done_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_index <= 8'd0;
      done_full <= 1'b0;
      done_slot <= 3'd0;
      rep_done <= 1'b0;
      rep_index <= 8'd0;
      rep_full <= 1'b0;
      rep_slot <= 3'd0;
    end else begin
      if (rep_advance) begin
        done_index <= rep_count;
        done_full <= rep_count_full;
        done_slot <= slot;
      end
      rep_done <= last_4;
      if (last_4) begin
        rep_index <= done_index;
        rep_full <= done_full;
        rep_slot <= done_slot;
      end
    end
  end

endmodule
