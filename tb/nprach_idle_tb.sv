// Quiet and field-rate stimulus for power runs (+test=idle or +test=beats)
`timescale 1ns / 1ps

module nprach_idle_tb;

  // Register map
  localparam int REG_ID           = 0;
  localparam int REG_CELL_ID      = 1;
  localparam int REG_THRESHOLD    = 2;
  localparam int REG_LOOP         = 3;
  localparam int REG_STATUS       = 6;
  localparam int REG_UPDATE_COUNT = 7;

  localparam logic [31:0] ID_VALUE = 32'h4E50_5241;

  // The workload case's configuration
  localparam logic [31:0] CELL_ID_VALUE   = 32'h0000_00D3;
  localparam logic [31:0] THRESHOLD_VALUE = 32'h0000_0014;
  localparam logic [31:0] LOOP_VALUE      = 32'h0001_0602;

  // Windows
  localparam int IDLE_CYCLES   = 4000;
  localparam int BEAT_CYCLES   = 389;
  localparam int GROUP_SYMBOLS = 5;
  localparam int SYMBOL_BEATS  = 96;
  localparam int RESET_CYCLES  = 40;
  localparam int SETTLE_CYCLES = 200;
  localparam int ACK_TIMEOUT   = 200;

  // Ports
  logic        clk          = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic        rst_n        = 1'b0;
  logic        cfg_rst_n    = 1'b0;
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
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // Run settings
  string       test_name = "";
  string       stop_at = "";
  real         period_ns = 7.14;
  int          beat_cycles = BEAT_CYCLES;
  longint      cycle = 0;
  logic [31:0] rng_state = 32'h2545_F491;

  // Window bookkeeping
  bit          window_on = 1'b0;
  bit          beats_on = 1'b0;
  int          beats_sent = 0;
  real         window_start_ns = 0.0;
  logic [63:0] window_report = '0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // Clocks
  // cfg_clk starts 3 ns in, so that its rising edges never meet those of clk
  // at 7.14 ns.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever begin
      cfg_clk = 1'b1;
      #10.0;
      cfg_clk = 1'b0;
      #10.0;
    end
  end

  // Window monitors
  // Flop outputs are read at the falling edge of their own clock, away from
  // the edge that changes them.
  always @(negedge clk) begin
    cycle++;
    if (window_on) begin
      if (tone_ready !== 1'b1)
        fail("tone_ready low in the window");
      if (report_valid !== 1'b0)
        fail("report_valid high in the window");
      if (report_data !== window_report)
        fail($sformatf("report_data moved from %016h to %016h in the window", window_report, report_data));
      if (!beats_on && tone_valid)
        fail("tone beat offered in the idle window");
    end
  end

  always @(negedge cfg_clk)
    if (window_on && cfg_ack !== 1'b0)
      fail("cfg_ack in the window");

  // Register port master
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;

    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = 16'(address);
    cfg_wdata = write ? data : 32'h0;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no cfg_ack for a %s of 0x%04h", write ? "write" : "read", address));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;

    // The master drops the request after the edge that shows it the acknowledge
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  task automatic write_reg(int address, logic [31:0] data);
    logic [31:0] rdata;

    reg_access(1'b1, address, data, rdata);
    if (rdata !== 32'h0)
      fail($sformatf("cfg_rdata 0x%08h with the cfg_ack of a write", rdata));
  endtask

  task automatic expect_reg(int address, logic [31:0] expected);
    logic [31:0] rdata;

    reg_access(1'b0, address, 32'h0, rdata);
    if (rdata !== expected)
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", address, rdata, expected));
  endtask

  // Both resets, then the workload's configuration
  task automatic start_up();
    repeat (3) @(negedge clk);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (tone_ready !== 1'b0 || report_valid !== 1'b0)
        fail("tone_ready or report_valid high during the reset");
    end
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    repeat (20) begin
      @(negedge clk);
      if (tone_ready === 1'b1)
        break;
    end
    if (tone_ready !== 1'b1)
      fail("tone_ready still low 20 cycles after the reset");

    expect_reg(REG_ID, ID_VALUE);
    write_reg(REG_CELL_ID, CELL_ID_VALUE);
    write_reg(REG_THRESHOLD, THRESHOLD_VALUE);
    write_reg(REG_LOOP, LOOP_VALUE);
    expect_reg(REG_CELL_ID, CELL_ID_VALUE);
    expect_reg(REG_THRESHOLD, THRESHOLD_VALUE);
    expect_reg(REG_LOOP, LOOP_VALUE);
    expect_reg(REG_STATUS, 32'h0);
    expect_reg(REG_UPDATE_COUNT, 32'h0);
  endtask

  // One beat, taken at the next rising edge
  task automatic send_beat(logic [39:0] data);
    if (tone_ready !== 1'b1)
      fail($sformatf("tone_ready low for beat %0d", beats_sent));
    tone_data = data;
    tone_valid = 1'b1;
    @(negedge clk);
    tone_valid = 1'b0;
    beats_sent++;
  endtask

  function automatic logic [39:0] beat_word(bit tag, int entry);
    logic [31:0] sample;

    sample = rand32();
    return {tag, 1'(entry / 48), 6'(entry % 48), {{3{sample[28]}}, sample[28:16]}, {{3{sample[12]}}, sample[12:0]}};
  endfunction

  task automatic open_window();
    repeat (SETTLE_CYCLES) @(negedge clk);
    window_report = report_data;
    window_start_ns = $realtime;
    if (stop_at == "start") begin
      $display("WINDOW %s start %0d ps", test_name, longint'(window_start_ns * 1000.0));
      $finish;
    end
    window_on = 1'b1;
  endtask

  task automatic close_window();
    real end_ns;

    window_on = 1'b0;
    end_ns = $realtime;
    $display("WINDOW %s start %0d ps end %0d ps, %0d clk cycles, %0d beats", test_name,
             longint'(window_start_ns * 1000.0), longint'(end_ns * 1000.0),
             longint'((end_ns - window_start_ns) / period_ns), beats_sent);
    if (stop_at == "end")
      $finish;
  endtask

  // Runs
  task automatic run_idle();
    start_up();
    open_window();
    repeat (IDLE_CYCLES) @(negedge clk);
    close_window();
    repeat (20) @(negedge clk);
    expect_reg(REG_STATUS, 32'h0);
    expect_reg(REG_UPDATE_COUNT, 32'h0);
  endtask

  // A symbol every 266.7 us is a beat every 389 clk cycles. The gatherer
  // starts an occasion on a tagged beat after an untagged one, so one
  // untagged beat goes ahead of the window. The group's five symbols do not
  // complete a repetition, so no update starts.
  task automatic run_beats();
    int entry;

    start_up();
    send_beat(beat_word(1'b0, 0));
    beats_sent = 0;
    open_window();
    beats_on = 1'b1;
    for (int symbol = 0; symbol < GROUP_SYMBOLS; symbol++)
      for (int index = 0; index < SYMBOL_BEATS; index++) begin
        entry = (index * 37 + symbol * 11) % SYMBOL_BEATS;
        send_beat(beat_word(symbol == 0, entry));
        repeat (beat_cycles - 1) @(negedge clk);
      end
    close_window();
    beats_on = 1'b0;
    repeat (20) @(negedge clk);

    // In the occasion, no repetition done, no error, nothing busy
    expect_reg(REG_STATUS, 32'h0000_0004);
    expect_reg(REG_UPDATE_COUNT, 32'h0);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stop=%s", stop_at));
    void'($value$plusargs("beat_cycles=%d", beat_cycles));
    if (beat_cycles < 2)
      fail($sformatf("%0d cycles a beat", beat_cycles));
    if (stop_at != "" && stop_at != "start" && stop_at != "end")
      fail({"unknown stop point '", stop_at, "'"});
    $display("test %s, clk %0.3f ns, cfg_clk 20 ns, a beat every %0d clk cycles", test_name, period_ns, beat_cycles);

    case (test_name)
      "idle":  run_idle();
      "beats": run_beats();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
