// Runs (+test=NAME): workload backpressure descending occasions config extreme startup rounding core_reset cfg_reset both_resets registers
`timescale 1ns / 1ps

module nprach_tb;

  // Register map
  localparam int REG_ID           = 0;
  localparam int REG_CELL_ID      = 1;
  localparam int REG_THRESHOLD    = 2;
  localparam int REG_LOOP         = 3;
  localparam int REG_FREQ_INIT    = 4;
  localparam int REG_DRIFT_INIT   = 5;
  localparam int REG_STATUS       = 6;
  localparam int REG_UPDATE_COUNT = 7;
  localparam int REG_COUNT        = 8;

  localparam logic [31:0] ID_VALUE = 32'h4E50_5241;

  // Limits and timing
  localparam int BEATS_PER_UPDATE = 96;
  localparam int UPDATE_LIMIT     = 25000;
  localparam int RESET_PS         = 100000;
  localparam int CFG_PERIOD_PS    = 20000;
  localparam int STALL_GRACE      = 16;
  localparam int START_LATENCY    = 50;
  localparam int PROGRESS_LIMIT   = 100000;
  localparam int ACK_TIMEOUT      = 200;
  localparam int MIN_ACK_EDGES    = 4;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_HOLD, READY_SHORT} ready_mode_t;

  // Framing as the gatherer sees it
  typedef struct packed {
    logic        previous_tag;
    logic        open;
    logic        known;
    logic        error;
    logic [95:0] seen;
    logic [6:0]  beats;
    logic [2:0]  symbol;
    logic [1:0]  group;
    logic [31:0] repetition;
  } frame_t;

  // Ports
  logic        clk          = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic        rst_n        = 1'b1;
  logic        cfg_rst_n    = 1'b1;
  logic        tone_valid   = 1'b0;
  wire         tone_ready;
  logic [39:0] tone_data    = '0;
  wire         report_valid;
  logic        report_ready = 1'b1;
  wire  [63:0] report_data;
  logic        cfg_req      = 1'b0;
  logic        cfg_we       = 1'b0;
  logic [15:0] cfg_addr     = '0;
  logic [31:0] cfg_wdata    = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_mode    = 1'b0;
  wire  [7:0]  scan_out;

  nprach_top dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_data    (tone_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // Run settings
  string       test_name = "";
  logic [31:0] rng_state = 32'h1;
  int          clk_period_ps = 7140;
  int          clk_high_ps = 3570;
  int          clk_low_ps = 3570;
  int          cfg_phase_ps = 10000;
  longint      cycle_limit = 2000000;
  int          hold_cycles = 1000000;

  // Clock bookkeeping
  longint      cycle = 0;
  longint      cfg_edge = 0;
  longint      clk_rise_ps = -1;
  longint      cfg_rise_ps = -1;
  bit          checks_on = 1'b0;
  int          idle_cycles = 0;
  bit          hold_active = 1'b0;

  // Case data
  logic [63:0] stimulus [$];
  logic [63:0] expected [$];
  int          stimulus_position = 0;

  // Tone stream
  bit          stream_running = 1'b0;
  bit          stream_abort = 1'b0;
  bit          stream_writing = 1'b0;
  bit          gaps_on = 1'b0;
  bit          beat_taken = 1'b0;
  bit          stall_seen = 1'b0;
  longint      released_cycles = 0;

  // Reports
  ready_mode_t ready_mode = READY_HIGH;
  bit          compare_on = 1'b0;
  bit          report_taken = 1'b0;
  bit          report_hold = 1'b0;
  logic [63:0] held_report = '0;
  bit          last_report_known = 1'b0;
  logic [63:0] last_report = '0;
  int          received = 0;
  int          beat_in_update = 0;
  int          updates_done = 0;
  int          pending_updates = 0;
  longint      last_update_end = 0;
  int          worst_update = 0;
  longint      rep_end_cycle [$];
  int          update_rep [$];
  logic [31:0] update_threshold [$];

  // Framing
  frame_t      frame;

  // Register port
  logic [31:0] model_value [REG_COUNT];
  logic [31:0] before_reset [REG_COUNT];
  bit          cfg_lock = 1'b0;
  bit          req_active = 1'b0;
  int          req_age = 0;
  longint      req_raise_ps = 0;
  bit          ack_taken = 1'b0;
  logic [31:0] ack_data = '0;
  bit          ack_in_core_reset = 1'b0;
  int          core_fall_edges = 0;
  longint      core_fall_ps = 0;
  int          last_access_edges = 6;
  bit          background_on = 1'b0;
  bit          background_running = 1'b0;
  bit          disturb_on = 1'b0;
  bit          disturb_running = 1'b0;
  int          cut_transfers = 0;

  // Failure
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  // Random numbers
  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // Read $realtime into a real first, because inside the cast it is truncated to whole nanoseconds
  function automatic longint now_ps();
    real time_ns;

    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  // Register reset values and writable bits
  function automatic logic [31:0] reset_value(int address);
    case (address)
      REG_ID:        return ID_VALUE;
      REG_THRESHOLD: return 32'h0000_1000;
      REG_LOOP:      return 32'h0000_0602;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(int address);
    case (address)
      REG_CELL_ID:    return 32'h0000_01FF;
      REG_THRESHOLD:  return 32'hFFFF_FFFF;
      REG_LOOP:       return 32'h0003_1F1F;
      REG_FREQ_INIT:  return 32'h00FF_FFFF;
      REG_DRIFT_INIT: return 32'h00FF_FFFF;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic void apply_write(int address, logic [31:0] data);
    if (address < REG_COUNT)
      model_value[address] = (model_value[address] & ~writable_bits(address)) | (data & writable_bits(address));
    if (address == REG_STATUS && data[0])
      frame.error = 1'b0;
  endfunction

  // Framing rules
  function automatic frame_t frame_reset();
    frame_t state;
    state = '0;
    state.previous_tag = 1'b1;
    state.known = 1'b1;
    return state;
  endfunction

  function automatic bit frame_beat(inout frame_t state, input logic [39:0] data);
    logic       tag;
    logic [5:0] bin;
    bit         start;
    bit         first_symbol;
    int         entry;

    tag = data[39];
    bin = data[37:32];
    start = tag && !state.previous_tag;
    state.previous_tag = tag;

    if (start) begin
      if (state.open && (state.beats != 0 || state.symbol != 0 || state.group != 0))
        state.error = 1'b1;
      state.open = 1'b1;
      state.known = 1'b1;
      state.seen = '0;
      state.beats = 0;
      state.symbol = 0;
      state.group = 0;
      state.repetition = 0;
    end else if (!state.open) begin
      return 1'b0;
    end

    first_symbol = state.repetition == 0 && state.group == 0 && state.symbol == 0;
    entry = int'(data[38]) * 48 + int'(bin);
    if ((!start && tag != first_symbol) || bin > 47 || state.seen[entry]) begin
      state.error = 1'b1;
      state.open = 1'b0;
      state.known = 1'b0;
      return 1'b0;
    end

    state.seen[entry] = 1'b1;
    state.beats++;
    if (state.beats != 96)
      return 1'b0;

    state.beats = 0;
    state.seen = '0;
    if (state.symbol != 4) begin
      state.symbol++;
      return 1'b0;
    end
    state.symbol = 0;
    if (state.group != 3) begin
      state.group++;
      return 1'b0;
    end
    state.group = 0;
    state.repetition++;
    return 1'b1;
  endfunction

  // Accepted tone beat
  function automatic void accept_beat(logic [39:0] data);
    bit start;

    idle_cycles = 0;
    start = data[39] && !frame.previous_tag && pending_updates > 0;
    if (start && cycle - rep_end_cycle[rep_end_cycle.size() - 1] > START_LATENCY)
      fail("an occasion start was accepted while an update was in flight");

    if (!frame_beat(frame, data))
      return;

    if (pending_updates > 0)
      fail($sformatf("repetition %0d completed while the previous update was still in flight", frame.repetition - 1));
    pending_updates++;
    rep_end_cycle.push_back(cycle);
    update_rep.push_back(int'(frame.repetition) - 1);
    update_threshold.push_back(model_value[REG_THRESHOLD]);
  endfunction

  // Accepted report beat
  function automatic void accept_report(logic [63:0] data);
    int          candidate;
    int          repetition;
    logic [2:0]  window;
    logic [31:0] threshold;
    int          elapsed;

    idle_cycles = 0;
    if (compare_on) begin
      if (received >= expected.size())
        fail($sformatf("report beat %0d (%016h) beyond the %0d expected", received, data, expected.size()));
      if (data !== expected[received])
        fail($sformatf("report beat %0d: expected %016h, seen %016h", received, expected[received], data));
    end
    received++;

    if (pending_updates == 0)
      fail($sformatf("report beat %016h with no completed repetition waiting for it", data));
    candidate = beat_in_update / 2;
    repetition = update_rep[0];
    window = repetition >= 4 ? 3'd5 : 3'(repetition + 1);
    threshold = update_threshold[0];
    if (data[63] !== 1'(beat_in_update % 2) || data[62:57] !== 6'(candidate) || data[56:49] !== 8'(repetition))
      fail($sformatf("report beat %016h out of order, expected candidate %0d beat %0d of repetition %0d",
                     data, candidate, beat_in_update % 2, repetition));
    if (data[63] == 1'b0) begin
      if (data[41:35] !== 7'd0 || data[34:32] !== window)
        fail($sformatf("report beat %016h: zero field or window size W wrong (W %0d)", data, window));
      if (data[48] !== (data[31:0] >= threshold))
        fail($sformatf("report beat %016h: detection flag against threshold %08h", data, threshold));
    end else if (data[48] !== 1'b0) begin
      fail($sformatf("report beat %016h: bit 48 set", data));
    end

    beat_in_update++;
    if (beat_in_update < BEATS_PER_UPDATE)
      return;

    elapsed = int'(cycle - rep_end_cycle[0]);
    if (elapsed > worst_update)
      worst_update = elapsed;
    void'(rep_end_cycle.pop_front());
    void'(update_rep.pop_front());
    void'(update_threshold.pop_front());
    beat_in_update = 0;
    pending_updates--;
    updates_done++;
    last_update_end = cycle;
  endfunction

  // Core clock edge
  function automatic void clk_sample();
    cycle++;
    beat_taken = 1'b0;
    report_taken = 1'b0;

    if (hold_active)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > PROGRESS_LIMIT)
      fail($sformatf("watchdog, no progress for %0d cycles (stream word %0d of %0d, report beats %0d of %0d, updates waiting %0d)",
                     idle_cycles, stimulus_position, stimulus.size(), received, expected.size(), pending_updates));
    if (cycle > cycle_limit)
      fail($sformatf("watchdog, run longer than %0d cycles", cycle_limit));

    if (!checks_on)
      return;

    if (rst_n !== 1'b1) begin
      released_cycles = 0;
      report_hold = 1'b0;
      last_report_known = 1'b0;
      if (tone_ready !== 1'b0)
        fail("tone_ready not low during a core reset");
      if (report_valid !== 1'b0)
        fail("report_valid not low during a core reset");
      return;
    end
    released_cycles++;

    if ($isunknown(tone_ready) || $isunknown(report_valid))
      fail($sformatf("tone_ready %b, report_valid %b after reset", tone_ready, report_valid));
    if (report_valid && $isunknown(report_data))
      fail($sformatf("report_data %h unknown while valid", report_data));

    if (report_hold) begin
      if (!report_valid)
        fail("report_valid fell before its beat was taken");
      if (report_data !== held_report)
        fail($sformatf("report_data changed from %016h to %016h while report_ready was low", held_report, report_data));
    end
    report_hold = report_valid && !report_ready;
    held_report = report_data;

    if (!report_valid && last_report_known && report_data !== last_report)
      fail($sformatf("report_data %016h while report_valid is low, not the last beat sent %016h", report_data, last_report));

    if (!tone_ready) begin
      if (tone_valid)
        stall_seen = 1'b1;
      if (pending_updates == 0 && released_cycles > STALL_GRACE && cycle - last_update_end > STALL_GRACE)
        fail("tone_ready low with no update in flight");
    end

    beat_taken = tone_valid && tone_ready;
    report_taken = report_valid && report_ready;
    if (beat_taken)
      accept_beat(tone_data);
    if (report_taken) begin
      accept_report(report_data);
      last_report = report_data;
      last_report_known = 1'b1;
    end
  endfunction

  // Register clock edge
  function automatic void cfg_sample();
    cfg_edge++;
    ack_taken = 1'b0;
    if (!checks_on)
      return;

    if (rst_n !== 1'b1)
      core_fall_edges++;

    if (cfg_rst_n !== 1'b1) begin
      if (cfg_ack !== 1'b0)
        fail("cfg_ack not low while cfg_rst_n is low");
      req_age = 0;
      return;
    end

    if ($isunknown(cfg_ack))
      fail("cfg_ack unknown after reset");

    // An acknowledge set by one of the first three edges after rst_n falls is seen up to the fourth
    if (rst_n !== 1'b1 && core_fall_edges > 4) begin
      if (cfg_ack)
        fail($sformatf("cfg_ack at cfg_clk edge %0d after rst_n fell", core_fall_edges));
      req_age = 0;
      return;
    end

    if (cfg_ack) begin
      if (!req_active)
        fail("cfg_ack without a request");
      if (req_age < MIN_ACK_EDGES)
        fail($sformatf("cfg_ack %0d cfg_clk edges after its request was raised (second cfg_ack for one request?)", req_age));
      if ($isunknown(cfg_rdata))
        fail("cfg_rdata unknown with cfg_ack");
      ack_taken = 1'b1;
      ack_data = cfg_rdata;
      ack_in_core_reset = rst_n !== 1'b1;
      idle_cycles = 0;
    end else if (req_active && cfg_req) begin
      req_age++;
    end
  endfunction

  // Idle master changes the bus to show that only a taken request is used
  function automatic void cfg_fall();
    if (req_active)
      return;
    cfg_req = 1'b0;
    cfg_we = rand32() % 2 == 0;
    cfg_addr = 16'(rand32());
    cfg_wdata = rand32();
  endfunction

  // Outputs come straight from flops
  always @(tone_ready or report_valid or report_data)
    if (checks_on && rst_n === 1'b1 && now_ps() != clk_rise_ps)
      fail("tone_ready or a report output changed between clk edges");

  always @(cfg_ack or cfg_rdata)
    if (checks_on && cfg_rst_n === 1'b1 && now_ps() != cfg_rise_ps)
      fail("cfg_ack or cfg_rdata changed between cfg_clk edges");

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_low_ps / 1000.0);
      clk_sample();
      clk_rise_ps = now_ps();
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clk();
    #(cfg_phase_ps / 1000.0);
    forever begin
      cfg_sample();
      cfg_rise_ps = now_ps();
      cfg_clk = 1'b1;
      #(CFG_PERIOD_PS / 2000.0);
      cfg_clk = 1'b0;
      cfg_fall();
      #(CFG_PERIOD_PS / 2000.0);
    end
  endtask

  task automatic drive_report_ready();
    int low_left;
    int short_length;

    low_left = 0;
    short_length = 1;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_HIGH: report_ready = 1'b1;
        READY_HOLD: report_ready = 1'b0;
        READY_SHORT: begin
          if (low_left > 0) begin
            low_left--;
            report_ready = 1'b0;
          end else if (rand32() % 8 == 0) begin
            low_left = short_length - 1;
            short_length = short_length % 48 + 1;
            report_ready = 1'b0;
          end else begin
            report_ready = 1'b1;
          end
        end
        default: begin
          if (low_left > 0) begin
            low_left--;
            report_ready = 1'b0;
          end else if (rand32() % 512 == 0) begin
            low_left = rand_range(50, 3000);
            report_ready = 1'b0;
          end else begin
            report_ready = rand32() % 4 != 0;
          end
        end
      endcase
    end
  endtask

  // Resets are moved off every clock edge to keep the bench free of races
  function automatic bit near_edge(longint time_ps);
    longint clk_offset;
    longint cfg_offset;

    clk_offset = time_ps % clk_period_ps;
    cfg_offset = (time_ps + 2 * CFG_PERIOD_PS - cfg_phase_ps) % (CFG_PERIOD_PS / 2);
    return clk_offset < 30 || clk_offset > clk_period_ps - 30
        || (clk_offset > clk_low_ps - 30 && clk_offset < clk_low_ps + 30)
        || cfg_offset < 30 || cfg_offset > CFG_PERIOD_PS / 2 - 30;
  endfunction

  task automatic step_off_edges();
    while (near_edge(now_ps()) || near_edge(now_ps() + RESET_PS))
      #0.011;
  endtask

  function automatic void core_reset_begin();
    core_fall_edges = 0;
    for (int address = 0; address < REG_COUNT; address++) begin
      before_reset[address] = model_value[address];
      model_value[address] = reset_value(address);
    end
    frame = frame_reset();
    pending_updates = 0;
    beat_in_update = 0;
    updates_done = 0;
    rep_end_cycle.delete();
    update_rep.delete();
    update_threshold.delete();
    report_hold = 1'b0;
    if (stream_running)
      stream_abort = 1'b1;
  endfunction

  task automatic pulse_core_reset();
    step_off_edges();
    core_reset_begin();
    core_fall_ps = now_ps();
    rst_n = 1'b0;
    #(RESET_PS / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    step_off_edges();
    cfg_rst_n = 1'b0;
    #(RESET_PS / 1000.0);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_both(int offset_ns);
    fork
      begin
        if (offset_ns > 0)
          #(offset_ns);
        pulse_core_reset();
      end
      begin
        if (offset_ns < 0)
          #(-offset_ns);
        pulse_cfg_reset();
      end
    join
  endtask

  task automatic power_up();
    tone_valid = 1'b0;
    ready_mode = READY_HIGH;
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_begin();
    for (int address = 0; address < REG_COUNT; address++)
      before_reset[address] = reset_value(address);

    // Gate models may clear only at a clock edge, so outputs are judged from the third edge of each clock
    fork
      repeat (3) @(negedge clk);
      repeat (3) @(negedge cfg_clk);
    join
    checks_on = 1'b1;

    fork
      begin
        #(rand_range(150, 400));
        step_off_edges();
        rst_n = 1'b1;
      end
      begin
        #(rand_range(150, 400));
        step_off_edges();
        cfg_rst_n = 1'b1;
      end
    join
    repeat (rand_range(0, 20)) @(negedge clk);
  endtask

  // Register port master
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            input int idle, input bit drop_on_reset, input bit immediate,
                            output bit acked, output logic [31:0] rdata, output bit in_core_reset);
    int waited;
    int edges;
    bit cut;

    while (cfg_lock)
      @(negedge cfg_clk);
    cfg_lock = 1'b1;

    if (!immediate || now_ps() == cfg_rise_ps) begin
      @(negedge cfg_clk);
      repeat (idle) @(negedge cfg_clk);
    end
    cfg_we = write;
    cfg_addr = 16'(address);
    cfg_wdata = write ? data : rand32();
    cfg_req = 1'b1;
    req_active = 1'b1;
    req_age = 0;
    req_raise_ps = now_ps();

    acked = 1'b0;
    waited = 0;
    edges = 0;
    cut = 1'b0;
    while (!acked) begin
      @(posedge cfg_clk);
      edges++;
      if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1)
        cut = 1'b1;
      if (ack_taken) begin
        acked = 1'b1;
      end else if (drop_on_reset && cfg_rst_n !== 1'b1) begin
        break;
      end else if (rst_n === 1'b1 && cfg_rst_n === 1'b1) begin
        waited++;
        if (waited > ACK_TIMEOUT)
          fail($sformatf("no cfg_ack for a %s of 0x%04h", write ? "write" : "read", address));
      end
    end

    rdata = ack_data;
    in_core_reset = ack_in_core_reset;
    if (cut)
      cut_transfers++;
    if (acked && edges < 64)
      last_access_edges = edges;
    req_active = 1'b0;
    cfg_lock = 1'b0;
  endtask

  function automatic void check_read(int address, logic [31:0] value, bit in_core_reset);
    logic [31:0] expected_value;

    if (address == REG_STATUS || address == REG_UPDATE_COUNT)
      return;
    if (address >= REG_COUNT)
      expected_value = 32'h0;
    else if (in_core_reset)
      expected_value = before_reset[address];
    else
      expected_value = model_value[address];
    if (value !== expected_value)
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", address, value, expected_value));
  endfunction

  function automatic void finish_write(int address, logic [31:0] data, logic [31:0] value, bit in_core_reset);
    if (value !== 32'h0)
      fail($sformatf("cfg_rdata 0x%08h with the cfg_ack of a write", value));
    if (!in_core_reset)
      apply_write(address, data);
  endfunction

  task automatic write_reg(int address, logic [31:0] data, int idle);
    bit          acked;
    bit          in_core_reset;
    logic [31:0] value;

    reg_access(1'b1, address, data, idle, 1'b0, 1'b0, acked, value, in_core_reset);
    finish_write(address, data, value, in_core_reset);
  endtask

  task automatic read_reg(input int address, input int idle, output logic [31:0] value);
    bit acked;
    bit in_core_reset;

    reg_access(1'b0, address, 32'h0, idle, 1'b0, 1'b0, acked, value, in_core_reset);
    check_read(address, value, in_core_reset);
  endtask

  task automatic check_all_registers();
    logic [31:0] value;

    for (int address = 0; address < REG_COUNT; address++)
      read_reg(address, rand_range(0, 1), value);
  endtask

  // STATUS and UPDATE_COUNT while no update is in flight
  task automatic check_quiet_status();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] expected_status;

    read_reg(REG_STATUS, 0, status);
    if (stream_abort)
      return;
    expected_status = {16'h0, status[15:8], 5'h0, status[2], 1'b0, frame.error};
    if (frame.known) begin
      expected_status[15:8] = frame.repetition[7:0];
      expected_status[2] = frame.open;
    end
    if (status !== expected_status)
      fail($sformatf("STATUS 0x%08h, expected 0x%08h", status, expected_status));

    read_reg(REG_UPDATE_COUNT, 0, count);
    if (!stream_abort && count !== 32'(updates_done))
      fail($sformatf("UPDATE_COUNT %0d, expected %0d", count, updates_done));
  endtask

  task automatic randomize_registers();
    write_reg(REG_CELL_ID, rand32(), rand_range(0, 1));
    write_reg(REG_THRESHOLD, rand32() | 32'h0001_0000, rand_range(0, 1));
    write_reg(REG_LOOP, rand32() ^ 32'h0000_0602, rand_range(0, 1));
    write_reg(REG_FREQ_INIT, rand32() | 32'h1, rand_range(0, 1));
    write_reg(REG_DRIFT_INIT, rand32() | 32'h1, rand_range(0, 1));
  endtask

  // A read issued right at the end of a reset, unless a held request takes that cycle
  task automatic first_cycle_access();
    bit          acked;
    bit          in_core_reset;
    logic [31:0] value;
    int          address;

    if (cfg_lock)
      return;
    address = rand_range(REG_ID, REG_DRIFT_INIT);
    reg_access(1'b0, address, 32'h0, 0, 1'b0, 1'b1, acked, value, in_core_reset);
    check_read(address, value, in_core_reset);
  endtask

  task automatic background_reads(bit drop_on_reset);
    bit          acked;
    bit          in_core_reset;
    logic [31:0] value;
    int          address;

    background_running = 1'b1;
    while (background_on) begin
      repeat (rand_range(2, 40)) @(negedge cfg_clk);
      if (!background_on)
        break;
      address = rand32() % 8 == 0 ? 16'h0008 + rand_range(0, 200) : rand_range(REG_ID, REG_DRIFT_INIT);
      reg_access(1'b0, address, 32'h0, 0, drop_on_reset, 1'b0, acked, value, in_core_reset);
      if (acked)
        check_read(address, value, in_core_reset);
    end
    background_running = 1'b0;
  endtask

  task automatic start_background(bit drop_on_reset);
    background_on = 1'b1;
    fork
      background_reads(drop_on_reset);
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    while (background_running)
      @(negedge cfg_clk);
  endtask

  // Case files
  // The first line names the generator, and every other line holds one word.
  task automatic read_words(string path, ref logic [63:0] words [$]);
    int          file;
    int          line_number;
    string       line;
    logic [63:0] word;

    words.delete();
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.getc(0) == "#")
        continue;
      if ($sscanf(line, "%h", word) != 1)
        fail($sformatf("%s line %0d holds no word", path, line_number));
      words.push_back(word);
    end
    $fclose(file);
  endtask

  task automatic load_case(string name);
    frame_t      state;
    int          repetitions;

    read_words({"tests/cases/", name, ".in"}, stimulus);
    read_words({"tests/cases/", name, ".out"}, expected);

    // The framing rules give the number of updates the case must produce
    state = frame_reset();
    repetitions = 0;
    foreach (stimulus[index]) begin
      if (stimulus[index][63:60] > 4'd3)
        fail($sformatf("%s.in word %0d has an unknown operation %016h", name, index, stimulus[index]));
      if (stimulus[index][63:60] == 4'd0)
        repetitions += int'(frame_beat(state, stimulus[index][39:0]));
    end
    if (stimulus.size() == 0 || repetitions * BEATS_PER_UPDATE != expected.size())
      fail($sformatf("%s: %0d stimulus words complete %0d repetitions, but %s.out holds %0d beats",
                     name, stimulus.size(), repetitions, name, expected.size()));
    $display("case %s: %0d stimulus words, %0d updates", name, stimulus.size(), repetitions);
    received = 0;
  endtask

  // Tone stream
  function automatic int pick_gap();
    int draw;

    if (!gaps_on)
      return 0;
    draw = rand_range(0, 63);
    if (draw < 4)
      return rand_range(1, 3);
    if (draw == 4)
      return rand_range(10, 200);
    return 0;
  endfunction

  task automatic send_beat(logic [39:0] data);
    tone_data = data;
    tone_valid = 1'b1;
    do
      @(negedge clk);
    while (!beat_taken && !stream_abort);
    tone_valid = 1'b0;
  endtask

  task automatic drain();
    while (pending_updates > 0 && !stream_abort)
      @(negedge clk);
    if (!stream_abort)
      check_quiet_status();
  endtask

  task automatic play_stream();
    logic [63:0] word;
    int          gap;

    stream_running = 1'b1;
    stream_abort = 1'b0;
    @(negedge clk);
    for (stimulus_position = 0; stimulus_position < stimulus.size() && !stream_abort; stimulus_position++) begin
      word = stimulus[stimulus_position];
      case (word[63:60])
        4'h0: begin
          gap = pick_gap();
          while (gap > 0 && !stream_abort) begin
            @(negedge clk);
            gap--;
          end
          if (!stream_abort)
            send_beat(word[39:0]);
        end
        4'h1: begin
          for (longint count = 0; count < longint'(word[31:0]) && !stream_abort; count++)
            @(negedge clk);
        end
        4'h2: begin
          stream_writing = 1'b1;
          write_reg(int'(word[47:32]), word[31:0], 0);
          stream_writing = 1'b0;
          @(negedge clk);
        end
        default: begin
          drain();
          @(negedge clk);
        end
      endcase
    end
    tone_valid = 1'b0;
    stream_running = 1'b0;
  endtask

  task automatic start_stream();
    stream_running = 1'b1;
    fork
      play_stream();
    join_none
  endtask

  task automatic wait_stream();
    while (stream_running)
      @(negedge clk);
  endtask

  // Every expected beat, then nothing more
  task automatic finish_case();
    while (pending_updates > 0)
      @(negedge clk);
    ready_mode = READY_HIGH;
    repeat (300) @(negedge clk);
    check_quiet_status();
    if (received != expected.size())
      fail($sformatf("%0d report beats received, %0d expected", received, expected.size()));
    $display("%0d report beats match, %0d updates", received, received / BEATS_PER_UPDATE);
  endtask

  task automatic run_case(string name, bit gaps, ready_mode_t mode, bit background);
    power_up();
    load_case(name);
    gaps_on = gaps;
    ready_mode = mode;
    compare_on = 1'b1;
    if (background)
      start_background(1'b0);
    play_stream();
    finish_case();
    stop_background();
    if (mode == READY_HIGH)
      check_update_time(name == "workload");
  endtask

  task automatic check_update_time(bit figure);
    if (figure)
      $display("FIGURE update_cycles %0d", worst_update);
    else
      $display("longest update %0d cycles", worst_update);
    if (worst_update > UPDATE_LIMIT)
      fail($sformatf("update took %0d cycles, over %0d", worst_update, UPDATE_LIMIT));
  endtask

  // Runs
  task automatic run_workload();
    run_case("workload", 1'b0, READY_HIGH, 1'b0);
    if (!stall_seen)
      fail("tone_ready never held the back-to-back stream");
  endtask

  task automatic run_backpressure();
    int          hold_update;
    int          hold_beat;
    logic [31:0] status;
    logic [31:0] count;

    power_up();
    load_case("descending");
    ready_mode = READY_RANDOM;
    compare_on = 1'b1;
    start_stream();

    hold_update = rand_range(1, 2);
    hold_beat = rand_range(8, 80);
    while (!(updates_done == hold_update && beat_in_update >= hold_beat))
      @(negedge clk);
    ready_mode = READY_HOLD;
    hold_active = 1'b1;
    stall_seen = 1'b0;
    $display("report_ready held low for %0d cycles from beat %0d of update %0d", hold_cycles, beat_in_update, updates_done);
    repeat (hold_cycles / 2) @(negedge clk);

    read_reg(REG_STATUS, 0, status);
    read_reg(REG_UPDATE_COUNT, 0, count);
    if (status[1] !== 1'b1 || count !== 32'(updates_done))
      fail($sformatf("STATUS 0x%08h and UPDATE_COUNT %0d during the stall, expected BUSY and %0d", status, count, updates_done));

    repeat (hold_cycles / 2) @(negedge clk);
    if (!stall_seen)
      fail("tone_ready did not hold the stream while the reports were stalled");
    if (!report_valid)
      fail("report_valid low at the end of the stall");
    hold_active = 1'b0;

    // Then short stalls of every length from 1 to 48 cycles in turn
    ready_mode = READY_SHORT;
    wait_stream();
    finish_case();
  endtask

  // rst_n across every clk cycle of one register transfer, early and late in the cycle
  task automatic sweep_core_reset(bit write, bit late);
    int          span;
    longint      target;
    logic [31:0] data;
    bit          acked;
    bit          in_core_reset;
    logic [31:0] value;
    longint      ack_ps;
    int          acks_before;
    int          acks_during;
    int          acks_after;

    acks_before = 0;
    acks_during = 0;
    acks_after = 0;
    span = last_access_edges * CFG_PERIOD_PS / clk_period_ps + 4;
    for (int step = -1; step <= span; step++) begin
      randomize_registers();
      data = model_value[REG_THRESHOLD] ^ rand32() ^ 32'h0100_0000;
      fork
        begin
          reg_access(write, REG_THRESHOLD, data, 0, 1'b0, 1'b0, acked, value, in_core_reset);
          ack_ps = now_ps();
          if (write)
            finish_write(REG_THRESHOLD, data, value, in_core_reset);
          else
            check_read(REG_THRESHOLD, value, in_core_reset);
        end
        begin
          while (!req_active)
            @(negedge clk);
          target = req_raise_ps + CFG_PERIOD_PS / 2 + step * clk_period_ps + int'(late) * clk_period_ps / 2
                   + rand_range(100, clk_period_ps / 2 - 100);
          if (target > now_ps())
            #((target - now_ps()) / 1000.0);
          pulse_core_reset();
          first_cycle_access();
        end
      join
      if (in_core_reset)
        acks_during++;
      else if (ack_ps < core_fall_ps)
        acks_before++;
      else
        acks_after++;
      check_all_registers();
      check_quiet_status();
    end
    if (write)
      $display("rst_n over a write: %0d points, acknowledged %0d before, %0d during, %0d after the reset",
               span + 2, acks_before, acks_during, acks_after);
    else
      $display("rst_n over a read: %0d points, acknowledged %0d before, %0d during, %0d after the reset",
               span + 2, acks_before, acks_during, acks_after);
  endtask

  // cfg_rst_n across every cfg_clk cycle of a write, in four parts of the cycle, with the request dropped or held
  task automatic sweep_cfg_reset();
    int          span;
    int          address;
    bit          hold;
    longint      target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] first_value;
    bit          first_done;
    bit          acked;
    bit          first_acked;
    bit          in_core_reset;
    int          completed;
    int          retaken;
    int          dropped_done;
    int          dropped_lost;

    completed = 0;
    retaken = 0;
    dropped_done = 0;
    dropped_lost = 0;
    span = last_access_edges + 1;
    for (int pass = 0; pass < 8; pass++) begin
      for (int step = -1; step <= span; step++) begin
        randomize_registers();
        address = REG_CELL_ID + (step + 1 + pass) % 5;
        hold = pass % 2 != 0;
        old_value = model_value[address];
        new_value = ~old_value & writable_bits(address);
        first_done = 1'b0;
        fork
          begin
            reg_access(1'b1, address, new_value, 0, !hold, 1'b0, acked, value, in_core_reset);
            if (acked)
              finish_write(address, new_value, value, in_core_reset);
          end
          begin
            while (!req_active)
              @(negedge cfg_clk);
            target = req_raise_ps + CFG_PERIOD_PS / 2 + step * CFG_PERIOD_PS + pass / 2 * CFG_PERIOD_PS / 4
                     + rand_range(100, CFG_PERIOD_PS / 4 - 100);
            if (target > now_ps())
              #((target - now_ps()) / 1000.0);
            pulse_cfg_reset();
            if (!cfg_lock) begin
              reg_access(1'b0, address, 32'h0, 0, 1'b0, 1'b1, first_acked, first_value, in_core_reset);
              first_done = 1'b1;
            end
          end
        join

        if (!acked) begin
          if (!first_done)
            reg_access(1'b0, address, 32'h0, 0, 1'b0, 1'b0, first_acked, first_value, in_core_reset);
          if (first_value !== old_value && first_value !== new_value)
            fail($sformatf("write cut by cfg_rst_n left 0x%08h in register %0d (before 0x%08h, written 0x%08h)",
                           first_value, address, old_value, new_value));
          model_value[address] = first_value;
          if (first_value === new_value)
            dropped_done++;
          else
            dropped_lost++;
        end else if (first_done) begin
          check_read(address, first_value, 1'b0);
          completed++;
        end else begin
          retaken++;
        end
        check_all_registers();
      end
    end
    $display("cfg_rst_n over a write: %0d points, %0d done before the reset, %0d held and taken after it, %0d dropped after taking effect, %0d dropped before",
             8 * (span + 2), completed, retaken, dropped_done, dropped_lost);
  endtask

  task automatic run_core_reset();
    power_up();
    check_all_registers();
    check_quiet_status();
    sweep_core_reset(1'b0, 1'b0);
    sweep_core_reset(1'b0, 1'b1);
    sweep_core_reset(1'b1, 1'b0);
    sweep_core_reset(1'b1, 1'b1);

    // Resets in mid-traffic, one in each group
    load_case("workload");
    compare_on = 1'b0;
    gaps_on = 1'b1;
    ready_mode = READY_RANDOM;
    cut_transfers = 0;
    start_background(1'b0);
    for (int segment = 0; segment < 4; segment++) begin
      write_reg(REG_FREQ_INIT, rand32(), 0);
      write_reg(REG_DRIFT_INIT, rand32(), 0);
      start_stream();
      while (!(frame.repetition == 32'(1 + segment / 2) && frame.group == 2'(segment)))
        @(negedge clk);
      repeat (rand_range(0, 200)) @(negedge clk);
      if (segment % 2 != 0) begin
        while (!req_active || stream_writing)
          @(negedge cfg_clk);
        #(rand_range(1, 150));
      end
      while (stream_writing)
        @(negedge clk);
      $display("rst_n in group %0d of repetition %0d, %0d report beats into update %0d",
               frame.group, frame.repetition, beat_in_update, updates_done);
      pulse_core_reset();
      first_cycle_access();
      wait_stream();
    end

    // Resets spread over one update, most of them in its transform phase
    load_case("startup");
    for (int point = 0; point < 12; point++) begin
      ready_mode = point % 2 == 0 ? READY_SHORT : READY_RANDOM;
      start_stream();
      while (pending_updates == 0)
        @(negedge clk);
      repeat (point * 1400 + rand_range(0, 1400)) @(negedge clk);
      while (stream_writing)
        @(negedge clk);
      $display("rst_n %0d report beats into update %0d", beat_in_update, updates_done);
      pulse_core_reset();
      wait_stream();
    end
    $display("%0d register transfers cut by a reset in traffic", cut_transfers);

    // The same input as from power-up
    load_case("startup");
    compare_on = 1'b1;
    play_stream();
    finish_case();
    stop_background();
  endtask

  task automatic run_cfg_reset();
    power_up();
    load_case("startup");
    gaps_on = 1'b1;
    ready_mode = READY_RANDOM;
    compare_on = 1'b1;
    start_background(1'b1);
    disturb_on = 1'b1;
    fork
      begin
        disturb_running = 1'b1;
        while (disturb_on) begin
          #(rand_range(300, 3000));
          if (!disturb_on)
            break;
          pulse_cfg_reset();
          first_cycle_access();
        end
        disturb_running = 1'b0;
      end
    join_none
    play_stream();
    finish_case();
    $display("%0d register transfers cut by a reset during the case", cut_transfers);
    disturb_on = 1'b0;
    while (disturb_running)
      @(negedge cfg_clk);
    stop_background();
    check_all_registers();
    sweep_cfg_reset();
  endtask

  task automatic run_both_resets();
    int offset_ns;

    power_up();
    load_case("workload");
    compare_on = 1'b0;
    gaps_on = 1'b1;
    ready_mode = READY_RANDOM;
    start_background(1'b1);
    for (int round = 0; round < 6; round++) begin
      randomize_registers();
      start_stream();
      if (round % 2 == 0) begin
        repeat (rand_range(2000, 20000)) @(negedge clk);
      end else begin
        repeat (rand_range(1500, 6000)) @(negedge clk);
        while (!req_active || stream_writing)
          @(negedge cfg_clk);
        #(rand_range(1, 110));
      end
      while (stream_writing)
        @(negedge clk);
      offset_ns = rand_range(-50, 50);
      $display("both resets %0d ns apart, %0d report beats into update %0d", offset_ns, beat_in_update, updates_done);
      pulse_both(offset_ns);
      first_cycle_access();
      wait_stream();
      check_all_registers();
      check_quiet_status();
    end
    $display("%0d register transfers cut by the resets", cut_transfers);

    load_case("startup");
    compare_on = 1'b1;
    play_stream();
    finish_case();
    stop_background();
  endtask

  function automatic logic [63:0] beat_word(bit tag, int antenna, int bin);
    return {24'h0, tag, 1'(antenna), 6'(bin), rand32()};
  endfunction

  task automatic push_symbol(bit tag);
    for (int entry = 0; entry < 96; entry++)
      stimulus.push_back(beat_word(tag, entry / 48, entry % 48));
  endtask

  // FORMAT_ERROR from short hand-made streams
  task automatic check_format_error();
    stimulus.delete();
    expected.delete();
    received = 0;
    compare_on = 1'b1;
    gaps_on = 1'b1;

    // Filler, then the first symbol of an occasion
    push_symbol(1'b0);
    push_symbol(1'b1);
    play_stream();
    check_quiet_status();

    // Repeated entry
    stimulus.delete();
    push_symbol(1'b0);
    stimulus.push_back(beat_word(1'b0, 1, 7));
    stimulus.push_back(beat_word(1'b0, 1, 7));
    play_stream();
    check_quiet_status();
    write_reg(REG_STATUS, 32'hFFFF_FFFE, 0);
    check_quiet_status();
    write_reg(REG_STATUS, 32'h0000_0001, 1);
    check_quiet_status();

    // Bin above 47 in a new occasion
    stimulus.delete();
    stimulus.push_back(beat_word(1'b0, 0, 3));
    stimulus.push_back(beat_word(1'b1, 0, 48 + rand_range(0, 15)));
    play_stream();
    check_quiet_status();
    write_reg(REG_STATUS, 32'h0000_0001, 0);
    check_quiet_status();

    // Occasion start inside an incomplete symbol
    stimulus.delete();
    stimulus.push_back(beat_word(1'b0, 0, 3));
    push_symbol(1'b1);
    for (int entry = 0; entry < 10; entry++)
      stimulus.push_back(beat_word(1'b0, 0, entry));
    stimulus.push_back(beat_word(1'b1, 1, 0));
    play_stream();
    check_quiet_status();
    write_reg(REG_STATUS, 32'h0000_0001, 0);

    // Untagged beat inside the first symbol
    stimulus.delete();
    stimulus.push_back(beat_word(1'b1, 1, 1));
    stimulus.push_back(beat_word(1'b0, 1, 2));
    play_stream();
    check_quiet_status();
    write_reg(REG_STATUS, 32'h0000_0001, 0);
    check_quiet_status();
  endtask

  // An occasion start offered during the first update waits for its last report beat
  task automatic check_held_occasion();
    frame_t state;
    int     cut;

    pulse_core_reset();
    load_case("startup");
    state = frame_reset();
    cut = -1;
    foreach (stimulus[index])
      if (cut < 0 && stimulus[index][63:60] == 4'd0 && frame_beat(state, stimulus[index][39:0]))
        cut = index;
    while (stimulus.size() > cut + 1)
      void'(stimulus.pop_back());
    while (expected.size() > BEATS_PER_UPDATE)
      void'(expected.pop_back());
    stimulus.push_back(beat_word(1'b0, 0, 0));
    stimulus.push_back({4'h1, 60'd5});
    push_symbol(1'b1);

    gaps_on = 1'b0;
    ready_mode = READY_HIGH;
    compare_on = 1'b1;
    worst_update = 0;
    play_stream();
    finish_case();
    check_update_time(1'b0);
  endtask

  // In scan mode both resets skip their synchronizers, so each domain must come back sooner
  task automatic check_scan_mode_resets();
    int          core_edges [2];
    int          port_edges [2];
    longint      release_edge;
    bit          acked;
    bit          in_core_reset;
    logic [31:0] value;

    for (int mode = 0; mode < 2; mode++) begin
      repeat (4) @(negedge clk);
      scan_mode = 1'(mode);
      repeat (4) @(negedge clk);

      pulse_core_reset();
      core_edges[mode] = 0;
      while (tone_ready !== 1'b1) begin
        @(negedge clk);
        core_edges[mode]++;
        if (core_edges[mode] > 20)
          fail("tone_ready still low 20 cycles after rst_n rose");
      end

      fork
        reg_access(1'b0, REG_ID, 32'h0, 0, 1'b0, 1'b0, acked, value, in_core_reset);
        begin
          while (!req_active)
            @(negedge cfg_clk);
          pulse_cfg_reset();
          release_edge = cfg_edge;
        end
      join
      check_read(REG_ID, value, in_core_reset);
      port_edges[mode] = int'(cfg_edge - release_edge);
    end
    scan_mode = 1'b0;

    $display("release to tone_ready %0d clk edges in function, %0d in scan mode; cfg_rst_n release to cfg_ack %0d and %0d cfg_clk edges",
             core_edges[0], core_edges[1], port_edges[0], port_edges[1]);
    if (core_edges[1] >= core_edges[0])
      fail("scan_mode does not shorten the release of rst_n");
    if (port_edges[1] >= port_edges[0])
      fail("scan_mode does not shorten the release of cfg_rst_n");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] data;
    int          address;
    int          idle;
    int          unmapped [12] = '{16'h0008, 16'h0009, 16'h000F, 16'h0010, 16'h0040, 16'h0101,
                                   16'h0102, 16'h0206, 16'h1003, 16'h8001, 16'h8004, 16'hFFFF};

    power_up();
    check_all_registers();
    check_quiet_status();

    // Read and write
    for (address = REG_CELL_ID; address <= REG_DRIFT_INIT; address++) begin
      write_reg(address, 32'hFFFF_FFFF, 0);
      read_reg(address, 0, value);
      write_reg(address, 32'h0, 1);
      read_reg(address, 1, value);
      write_reg(address, rand32(), 0);
      read_reg(address, 0, value);
    end
    check_all_registers();

    // Read-only
    write_reg(REG_ID, ~ID_VALUE, 0);
    write_reg(REG_UPDATE_COUNT, rand32() | 32'h1, 0);
    write_reg(REG_STATUS, 32'hFFFF_FFFE, 0);
    check_all_registers();
    check_quiet_status();

    // Unmapped addresses
    foreach (unmapped[index]) begin
      write_reg(unmapped[index], rand32(), rand_range(0, 1));
      read_reg(unmapped[index], rand_range(0, 1), value);
    end
    check_all_registers();
    check_quiet_status();

    check_format_error();

    // Back-to-back requests, zero and one idle cycle
    for (int round = 0; round < 8; round++) begin
      idle = round % 2;
      repeat (rand_range(0, 7)) @(negedge clk);
      for (int request = 0; request < 16; request++) begin
        address = rand_range(REG_ID, REG_UPDATE_COUNT);
        if (rand32() % 2 == 0 && address >= REG_CELL_ID && address <= REG_DRIFT_INIT) begin
          data = rand32();
          write_reg(address, data, idle);
        end else begin
          read_reg(address, idle, value);
        end
      end
    end
    check_all_registers();
    check_quiet_status();

    check_scan_mode_resets();
    check_all_registers();
  endtask

  // Run selection
  initial begin
    real         period_ns;
    logic [31:0] seed;

    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    seed = 32'h811C_9DC5;
    for (int index = 0; index < test_name.len(); index++)
      seed = (seed ^ 32'(test_name[index])) * 32'h0100_0193;
    if ($value$plusargs("seed=%d", rng_state))
      seed = seed ^ (rng_state * 32'h9E37_79B9);
    rng_state = seed == 0 ? 32'h1 : seed;

    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    cfg_phase_ps = rand_range(100, CFG_PERIOD_PS);
    frame = frame_reset();
    for (int address = 0; address < REG_COUNT; address++)
      model_value[address] = reset_value(address);
    if (test_name == "backpressure")
      cycle_limit = 1500000 + 2 * longint'(hold_cycles);
    $display("test %s, clk %0d ps, cfg_clk 20000 ps from %0d ps", test_name, clk_period_ps, cfg_phase_ps);

    fork
      run_clk();
      run_cfg_clk();
      drive_report_ready();
    join_none

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "descending":   run_case("descending", 1'b1, READY_HIGH, 1'b0);
      "occasions": begin
        run_case("occasions", 1'b1, READY_RANDOM, 1'b0);
        check_held_occasion();
      end
      "config":       run_case("config", 1'b1, READY_RANDOM, 1'b1);
      "extreme":      run_case("extreme", 1'b1, READY_HIGH, 1'b0);
      "startup":      run_case("startup", 1'b1, READY_RANDOM, 1'b0);
      "rounding": begin
        run_case("rounding", 1'b0, READY_HIGH, 1'b0);
        run_case("halving", 1'b0, READY_HIGH, 1'b0);
      end
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "both_resets":  run_both_resets();
      "registers":    run_registers();
      default:        fail({"unknown test '", test_name, "'"});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
