// Update sequencer. At each occasion start the hop generator restarts the Gold
// sequence from CELL_ID and then works out o(t) for every repetition, one
// repetition ahead of the gatherer. When a repetition completes we snapshot the
// configuration, let the lanes replay every candidate and store the five
// correlation words of each, then read them back for the transform candidate
// by candidate while the estimator writes the new track states, and finish on
// the 96th report beat.
module nprach_seq #(
  parameter int LANES        = 1,
  parameter int CORR_LATENCY = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // gatherer events
  input  logic                    occasion_start,
  input  logic                    rep_done,
  input  logic [7:0]              rep_index,
  input  logic                    rep_full,
  input  logic [2:0]              rep_slot,

  // configuration registers
  input  logic [8:0]              cfg_cell_id,
  input  logic [31:0]             cfg_threshold,
  input  logic [4:0]              cfg_freq_shift,
  input  logic [4:0]              cfg_drift_shift,
  input  logic [1:0]              cfg_gap_shift,
  input  logic [23:0]             cfg_freq_init,
  input  logic [23:0]             cfg_drift_init,

  // update status
  output logic [3:0]              set_busy,
  output logic                    update_busy,
  output logic                    update_done,

  // lanes
  output logic [LANES-1:0]        lane_start,
  output logic [LANES-1:0][5:0]   lane_cand,
  output logic [LANES-1:0][23:0]  lane_freq,
  output logic [LANES-1:0][23:0]  lane_drift,
  input  logic [LANES-1:0]        lane_idle,
  input  logic [LANES-1:0]        lane_done,
  input  logic [LANES-1:0][191:0] lane_sums,
  output logic [2:0]              win_first_slot,
  output logic [19:0]             win_offset,

  // correlation memory
  output logic                    corr_en,
  output logic                    corr_we,
  output logic [7:0]              corr_addr,
  output logic [47:0]             corr_wdata,
  input  logic [47:0]             corr_rdata,

  // transform
  output logic                    xf_valid,
  input  logic                    xf_ready,
  output logic [5:0]              xf_cand,
  output logic [191:0]            xf_sums,
  output logic [23:0]             xf_freq,
  output logic [23:0]             xf_drift,

  // estimator state write-back
  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic [5:0]              st_cand,
  input  logic [23:0]             st_freq,
  input  logic [23:0]             st_drift,

  // report FIFO
  input  logic                    beat_sent,

  // snapshot for the units
  output logic [31:0]             snap_threshold,
  output logic [4:0]              snap_freq_shift,
  output logic [4:0]              snap_drift_shift,
  output logic [1:0]              snap_gap_shift,
  output logic                    snap_rep_full,
  output logic [7:0]              snap_rep_index,
  output logic [2:0]              snap_win_count
);

  localparam int CANDIDATES    = 48;
  localparam int ADVANCE_STEPS = 1600;
  localparam int BEATS         = 2 * CANDIDATES;

  // Candidates of each lane
  // Lane l serves the sets s with s * LANES / 4 = l, which are consecutive.
  function automatic int first_cand(input int lane);
    return 12 * ((4 * lane + LANES - 1) / LANES);
  endfunction

  function automatic int last_cand(input int lane);
    return 12 * ((4 * (lane + 1) + LANES - 1) / LANES) - 1;
  endfunction

  function automatic int lane_of_set(input int set);
    return set * LANES / 4;
  endfunction

  // Hop generator

  typedef enum logic [1:0] {
    HOP_WAIT,
    HOP_ADVANCE,
    HOP_STEP
  } hop_state_t;

  hop_state_t  hop_state;
  logic [30:0] gold_x1;
  logic [30:0] gold_x2;
  logic [10:0] hop_count;
  logic [3:0]  hop_weight;
  logic [3:0]  hop_sum;
  logic [3:0]  hop_prev;
  logic        hop_first;
  logic [2:0]  hop_slot;
  logic [1:0]  hop_credit;
  logic [19:0] offset_ring;

  logic        gold_bit;
  logic [30:0] gold_x1_next;
  logic [30:0] gold_x2_next;
  logic [3:0]  hop_term;
  logic [4:0]  hop_partial;
  logic [3:0]  hop_sum_next;
  logic [4:0]  hop_double;
  logic [3:0]  hop_weight_next;
  logic [4:0]  hop_raw;
  logic [3:0]  hop_value;
  logic        hop_finish;
  logic        hop_begin;
  logic        update_waiting;

  assign gold_bit     = gold_x1[0] ^ gold_x2[0];
  assign gold_x1_next = {gold_x1[3] ^ gold_x1[0], gold_x1[30:1]};
  assign gold_x2_next = {gold_x2[3] ^ gold_x2[2] ^ gold_x2[1] ^ gold_x2[0], gold_x2[30:1]};

  // Sum of c(10t+j) * 2^(j-1) mod 11, one bit a step
  assign hop_term         = gold_bit ? hop_weight : 4'd0;
  assign hop_partial      = {1'b0, hop_sum} + {1'b0, hop_term};
  assign hop_sum_next     = (hop_partial >= 5'd11) ? 4'(hop_partial - 5'd11) : hop_partial[3:0];

  assign hop_double       = {hop_weight, 1'b0};
  assign hop_weight_next  = (hop_double >= 5'd11) ? 4'(hop_double - 5'd11) : hop_double[3:0];

  // f(t) = (f(t-1) + sum mod 11 + 1) mod 12
  assign hop_raw   = {1'b0, hop_prev} + {1'b0, hop_sum_next} + 5'd1;
  assign hop_value = (hop_raw >= 5'd12) ? 4'(hop_raw - 5'd12) : hop_raw[3:0];

  assign hop_finish = (hop_state == HOP_STEP) && (hop_count == 11'd9);

  // Work out f(t+1) only after update t has taken its window
  // The credit counts the hops that may be worked out: one at the occasion
  // start and one more for each completed repetition. The hop of the next
  // repetition would overwrite the oldest slot of the waiting update's window.
  assign hop_begin = (hop_state == HOP_WAIT) && (hop_credit[1] || ((hop_credit == 2'd1) && !update_waiting));

  // Hop control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_state  <= HOP_WAIT;
      hop_count  <= '0;
      hop_first  <= 1'b0;
      hop_slot   <= '0;
      hop_credit <= '0;
    end else if (occasion_start) begin
      hop_state  <= HOP_ADVANCE;
      hop_count  <= '0;
      hop_first  <= 1'b1;
      hop_slot   <= '0;
      hop_credit <= 2'd1;
    end else begin
      hop_credit <= hop_credit + {1'b0, rep_done} - {1'b0, hop_finish};

      case (hop_state)
        HOP_ADVANCE: begin
          hop_count <= hop_count + 11'd1;
          if (hop_count == 11'(ADVANCE_STEPS - 1)) begin
            hop_state <= HOP_WAIT;
          end
        end

        HOP_WAIT: begin
          if (hop_begin) begin
            hop_state <= HOP_STEP;
            hop_count <= '0;
          end
        end

        default: begin
          hop_count <= hop_count + 11'd1;
          if (hop_finish) begin
            hop_state <= HOP_WAIT;
            hop_first <= 1'b0;
            hop_slot  <= (hop_slot == 3'd4) ? 3'd0 : hop_slot + 3'd1;
          end
        end
      endcase
    end
  end

  // Gold sequence
  // This gate and the hop gate also open in reset. A simulator applies the
  // asynchronous reset only on a clock edge or a falling rst_n, and rst_n may
  // start low with neither.
  logic gold_load;
  logic gold_clk;

  assign gold_load = !rst_n || occasion_start || (hop_state != HOP_WAIT);

  nprach_clock_gate u_gold_gate (
    .clk     (clk),
    .enable  (gold_load),
    .scan_en (scan_en),
    .gclk    (gold_clk)
  );

  always_ff @(posedge gold_clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_x1 <= '0;
      gold_x2 <= '0;
    end else if (occasion_start) begin
      gold_x1 <= 31'd1;
      gold_x2 <= {22'd0, cfg_cell_id};
    end else begin
      gold_x1 <= gold_x1_next;
      gold_x2 <= gold_x2_next;
    end
  end

  // Hop sum and offsets
  logic hop_load;
  logic hop_clk;

  assign hop_load = !rst_n || occasion_start || hop_begin || (hop_state == HOP_STEP);

  nprach_clock_gate u_hop_gate (
    .clk     (clk),
    .enable  (hop_load),
    .scan_en (scan_en),
    .gclk    (hop_clk)
  );

  always_ff @(posedge hop_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_weight  <= '0;
      hop_sum     <= '0;
      hop_prev    <= '0;
      offset_ring <= '0;
    end else if (occasion_start) begin
      hop_prev <= '0;
    end else if (hop_begin) begin
      hop_weight <= 4'd1;
      hop_sum    <= '0;
    end else begin
      // Step 0 passes over c(10t)
      if (hop_count != 11'd0) begin
        hop_sum    <= hop_sum_next;
        hop_weight <= hop_weight_next;
      end
      if (hop_finish) begin
        hop_prev <= hop_value;
        for (int slot = 0; slot < 5; slot++) begin
          if (hop_slot == 3'(slot)) begin
            offset_ring[4*slot +: 4] <= hop_first ? 4'd0 : hop_value;
          end
        end
      end
    end
  end

  // Update control

  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_WAIT,
    UPDATE_REPLAY,
    UPDATE_XFORM
  } update_state_t;

  update_state_t         update_state;
  logic [6:0]            beat_count;
  logic [CANDIDATES-1:0] track_valid;
  logic [23:0]           snap_freq_init;
  logic [23:0]           snap_drift_init;

  logic                  update_begin;
  logic                  replay_end;
  logic                  update_end;
  logic [LANES-1:0]      lane_finished;

  assign update_waiting = (update_state == UPDATE_WAIT);
  assign update_begin   = update_waiting && !hop_credit[1];
  assign replay_end     = (update_state == UPDATE_REPLAY) && (&lane_finished);
  assign update_end     = (update_state == UPDATE_XFORM) && beat_sent && (beat_count == 7'(BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
      update_busy  <= 1'b0;
      update_done  <= 1'b0;
      beat_count   <= '0;
    end else begin
      update_done <= update_end;

      case (update_state)
        UPDATE_IDLE: begin
          if (rep_done) begin
            update_state <= UPDATE_WAIT;
            update_busy  <= 1'b1;
          end
        end

        UPDATE_WAIT: begin
          if (update_begin) begin
            update_state <= UPDATE_REPLAY;
          end
        end

        UPDATE_REPLAY: begin
          beat_count <= '0;
          if (replay_end) begin
            update_state <= UPDATE_XFORM;
          end
        end

        default: begin
          if (beat_sent) begin
            beat_count <= beat_count + 7'd1;
          end
          if (update_end) begin
            update_state <= UPDATE_IDLE;
            update_busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Snapshot
  // The repetition's own fields are taken with rep_done, the registers when
  // the update starts. The repetition's 15 flops stay on the free clock, so
  // the gatherer's rep_done reaches no gate.
  always_ff @(posedge clk) begin
    if ((update_state == UPDATE_IDLE) && rep_done) begin
      snap_rep_index <= rep_index;
      snap_rep_full  <= rep_full;
      if (rep_full) begin
        snap_win_count <= 3'd5;
        win_first_slot <= (rep_slot == 3'd4) ? 3'd0 : rep_slot + 3'd1;
      end else begin
        snap_win_count <= rep_index[2:0] + 3'd1;
        win_first_slot <= 3'd0;
      end
    end
  end

  logic snapshot_clk;

  nprach_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (update_begin),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_threshold   <= cfg_threshold;
    snap_freq_shift  <= cfg_freq_shift;
    snap_drift_shift <= cfg_drift_shift;
    snap_gap_shift   <= cfg_gap_shift;
    snap_freq_init   <= cfg_freq_init;
    snap_drift_init  <= cfg_drift_init;
    win_offset       <= offset_ring;
  end

  // Correlation memory port

  // Read tags: a lane's state read or word k of the transform's candidate
  typedef struct packed {
    logic       valid;
    logic       to_xform;
    logic [2:0] index;
  } read_tag_t;

  read_tag_t                  issue_tag;
  read_tag_t                  read_tags [CORR_LATENCY];
  read_tag_t                  return_tag;

  logic                       wb_full;
  logic [5:0]                 wb_cand;
  logic [47:0]                wb_state;

  logic                       xf_more;
  logic [2:0]                 xf_issued;
  logic [7:0]                 xf_addr;
  logic                       xf_request;

  logic [LANES-1:0]           lane_write_request;
  logic [LANES-1:0]           lane_read_request;
  logic [LANES-1:0][7:0]      lane_read_addr;
  logic [LANES-1:0][7:0]      lane_write_addr;
  logic [LANES-1:0][47:0]     lane_write_word;

  logic                       grant_wb;
  logic                       grant_xf;
  logic [LANES-1:0]           grant_lane;
  logic                       port_taken;
  logic                       grant_any;
  logic                       grant_write;
  logic [7:0]                 grant_addr;
  logic [47:0]                grant_word;
  read_tag_t                  grant_tag;

  // Requests in fixed order: write-back, transform, lanes from 0 up
  always_comb begin
    grant_wb   = wb_full;
    grant_xf   = !grant_wb && xf_request;
    port_taken = grant_wb || grant_xf;
    for (int l = 0; l < LANES; l++) begin
      grant_lane[l] = !port_taken && (lane_write_request[l] || lane_read_request[l]);
      port_taken    = port_taken || lane_write_request[l] || lane_read_request[l];
    end
  end

  always_comb begin
    grant_any   = grant_wb || grant_xf || (|grant_lane);
    grant_write = grant_wb;
    grant_addr  = {2'b00, wb_cand};
    grant_word  = wb_state;
    grant_tag   = '0;
    if (grant_xf) begin
      grant_addr         = xf_addr;
      grant_tag.valid    = 1'b1;
      grant_tag.to_xform = 1'b1;
      grant_tag.index    = xf_issued;
    end
    for (int l = 0; l < LANES; l++) begin
      if (grant_lane[l]) begin
        grant_write = lane_write_request[l];
        grant_addr  = lane_write_request[l] ? lane_write_addr[l] : lane_read_addr[l];
        grant_word  = lane_write_word[l];
        grant_tag.valid = !lane_write_request[l];
        grant_tag.index = 3'(l);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_en   <= 1'b0;
      corr_we   <= 1'b0;
      issue_tag <= '0;
      for (int i = 0; i < CORR_LATENCY; i++) begin
        read_tags[i] <= '0;
      end
    end else begin
      corr_en   <= grant_any;
      corr_we   <= grant_write;
      issue_tag <= grant_tag;
      read_tags[0] <= issue_tag;
      for (int i = 1; i < CORR_LATENCY; i++) begin
        read_tags[i] <= read_tags[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    corr_addr  <= grant_addr;
    corr_wdata <= grant_word;
  end

  assign return_tag = read_tags[CORR_LATENCY-1];

  // Estimator write-back
  logic wb_take;
  logic wb_clk;

  assign wb_full = !st_ready;
  assign wb_take = st_valid && st_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_ready    <= 1'b1;
      track_valid <= '0;
    end else begin
      if (wb_take) begin
        st_ready <= 1'b0;
      end else if (grant_wb) begin
        st_ready <= 1'b1;
      end
      if (occasion_start) begin
        track_valid <= '0;
      end else if (grant_wb) begin
        track_valid[wb_cand] <= 1'b1;
      end
    end
  end

  nprach_clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (wb_take),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_cand  <= st_cand;
    wb_state <= {st_drift, st_freq};
  end

  // Transform feed

  assign xf_request = (update_state == UPDATE_XFORM) && xf_more && !xf_valid && (xf_issued != 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_valid  <= 1'b0;
      xf_more   <= 1'b0;
      xf_issued <= '0;
      xf_cand   <= '0;
      xf_addr   <= '0;
    end else if (replay_end) begin
      xf_more   <= 1'b1;
      xf_issued <= '0;
      xf_cand   <= '0;
      xf_addr   <= '0;
    end else begin
      if (grant_xf) begin
        xf_issued <= xf_issued + 3'd1;
        xf_addr   <= xf_addr + 8'd48;
      end
      if (return_tag.valid && return_tag.to_xform && (return_tag.index == 3'd4)) begin
        xf_valid <= 1'b1;
      end
      if (xf_valid && xf_ready) begin
        xf_valid  <= 1'b0;
        xf_issued <= '0;
        xf_cand   <= xf_cand + 6'd1;
        xf_addr   <= {2'b00, xf_cand + 6'd1};
        if (xf_cand == 6'(CANDIDATES - 1)) begin
          xf_more <= 1'b0;
        end
      end
    end
  end

  // Words 0 to 4 come back in order, one clock gate each
  logic [4:0][47:0] xf_words;

  for (genvar k = 0; k < 5; k++) begin : gen_xf_word
    logic        word_load;
    logic        word_clk;
    logic [47:0] word;

    assign word_load = return_tag.valid && return_tag.to_xform
                       && ((k == 4) ? (return_tag.index >= 3'd4) : (return_tag.index == 3'(k)));

    nprach_clock_gate u_gate (
      .clk     (clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= corr_rdata;
    end

    assign xf_words[k] = word;
  end

  assign {xf_drift, xf_freq} = xf_words[0];
  assign xf_sums             = xf_words[4:1];

  // Replay, one controller per lane
  // A lane gets its next candidate only once the five words of the previous
  // one are written. The lane would take it earlier, but lane_sums is valid in
  // the lane_done cycle alone and there is one word buffer per lane, which
  // must be free by the next lane_done whatever the other lanes ask of the port.

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_ctl
    localparam logic [5:0] FIRST = 6'(first_cand(l));
    localparam logic [5:0] LAST  = 6'(last_cand(l));

    logic         more;
    logic [5:0]   next_cand;
    logic         next_ready;
    logic         fetching;
    logic [23:0]  next_freq;
    logic [23:0]  next_drift;
    logic         running;
    logic [2:0]   words_left;
    logic [7:0]   word_addr;
    logic [191:0] sums;
    logic         start_pulse;
    logic [5:0]   cand;
    logic [23:0]  freq;
    logic [23:0]  drift;
    logic [47:0]  word;
    logic         replay;
    logic         returned;
    logic         take_init;
    logic         state_wanted;
    logic         start;

    assign replay       = (update_state == UPDATE_REPLAY);
    assign returned     = return_tag.valid && !return_tag.to_xform && (return_tag.index == 3'(l));
    assign state_wanted = replay && more && !next_ready && !fetching;
    assign take_init    = state_wanted && !track_valid[next_cand];
    assign start        = replay && more && next_ready && !running && (words_left == 3'd0) && lane_idle[l];

    assign lane_start[l] = start_pulse;
    assign lane_cand[l]  = cand;
    assign lane_freq[l]  = freq;
    assign lane_drift[l] = drift;

    assign lane_read_request[l]  = state_wanted && track_valid[next_cand];
    assign lane_write_request[l] = (words_left != 3'd0);
    assign lane_read_addr[l]     = {2'b00, next_cand};
    assign lane_write_addr[l]    = word_addr;
    assign lane_write_word[l]    = word;
    assign lane_finished[l]      = !more && !running && (words_left == 3'd0);

    // Word 0 is the state the lane was started with, words 1 to 4 the sums
    always_comb begin
      case (words_left)
        3'd5: word = {drift, freq};
        3'd4: word = sums[47:0];
        3'd3: word = sums[95:48];
        3'd2: word = sums[143:96];
        default: word = sums[191:144];
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        more        <= 1'b0;
        next_cand   <= '0;
        next_ready  <= 1'b0;
        fetching    <= 1'b0;
        running     <= 1'b0;
        words_left  <= '0;
        start_pulse <= 1'b0;
      end else begin
        start_pulse <= start;

        if (update_begin) begin
          more       <= 1'b1;
          next_cand  <= FIRST;
          next_ready <= 1'b0;
        end else if (start) begin
          next_ready <= 1'b0;
          next_cand  <= next_cand + 6'd1;
          if (next_cand == LAST) begin
            more <= 1'b0;
          end
        end else if (returned || take_init) begin
          next_ready <= 1'b1;
        end

        if (grant_lane[l] && !lane_write_request[l]) begin
          fetching <= 1'b1;
        end else if (returned) begin
          fetching <= 1'b0;
        end

        if (start) begin
          running <= 1'b1;
        end else if (lane_done[l]) begin
          running <= 1'b0;
        end

        if (lane_done[l]) begin
          words_left <= 3'd5;
        end else if (grant_lane[l] && lane_write_request[l]) begin
          words_left <= words_left - 3'd1;
        end
      end
    end

    // Next candidate's state
    // The gate leaves out the valid-bit lookup behind take_init, to keep its
    // enable shallow. While a state read waits for the port, the registers
    // take the initial values, which nothing reads before the read returns.
    logic next_load;
    logic next_clk;

    assign next_load = returned || state_wanted;

    nprach_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_load),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (returned) begin
        next_freq  <= corr_rdata[23:0];
        next_drift <= corr_rdata[47:24];
      end else begin
        next_freq  <= snap_freq_init;
        next_drift <= snap_drift_init;
      end
    end

    // Candidate handed to the lane
    logic start_clk;

    nprach_clock_gate u_start_gate (
      .clk     (clk),
      .enable  (start),
      .scan_en (scan_en),
      .gclk    (start_clk)
    );

    always_ff @(posedge start_clk) begin
      cand  <= next_cand;
      freq  <= next_freq;
      drift <= next_drift;
    end

    // Word buffer
    logic sums_clk;

    nprach_clock_gate u_sums_gate (
      .clk     (clk),
      .enable  (lane_done[l]),
      .scan_en (scan_en),
      .gclk    (sums_clk)
    );

    always_ff @(posedge sums_clk) begin
      sums <= lane_sums[l];
    end

    always_ff @(posedge clk) begin
      if (lane_done[l]) begin
        word_addr <= {2'b00, cand};
      end else if (grant_lane[l] && lane_write_request[l]) begin
        word_addr <= word_addr + 8'd48;
      end
    end
  end

  // Set status

  // A set is free for the gatherer once its last candidate's replay is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_busy <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if ((update_state == UPDATE_IDLE) && rep_done) begin
          set_busy[s] <= 1'b1;
        end else if (lane_done[lane_of_set(s)] && (lane_cand[lane_of_set(s)] == 6'(12 * s + 11))) begin
          set_busy[s] <= 1'b0;
        end
      end
    end
  end

endmodule
