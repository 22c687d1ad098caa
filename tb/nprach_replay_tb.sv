// Replays the design inputs that nprach_power_top recorded from another bench's run (+replay=FILE)
`timescale 1ns / 1ps

module nprach_replay_tb;

  // Ports, at the locked bench's starting values
  logic        clk          = 1'b0;
  logic        cfg_clk      = 1'b0;
  logic        rst_n        = 1'b1;
  logic        cfg_rst_n    = 1'b1;
  logic        scan_mode    = 1'b0;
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
    .scan_mode    (scan_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  longint beats = 0;
  longint report_beats = 0;

  function automatic void fail(string reason);
    $display("REPLAY FAIL %s (%0.3f ns)", reason, $realtime);
    $fatal(1, "REPLAY FAIL");
  endfunction

  function automatic longint now_ps();
    real time_ns;

    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  // Flop outputs hold their old value in the active region of the edge
  always @(posedge clk) begin
    if (tone_valid && tone_ready)
      beats++;
    if (report_valid && report_ready)
      report_beats++;
  end

  initial begin
    string       path;
    string       line;
    string       word;
    int          file;
    int          line_number;
    longint      time_ps;
    logic [96:0] inputs;
    bit          ended;

    if (!$value$plusargs("replay=%s", path))
      fail("no +replay=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});

    line_number = 0;
    ended = 1'b0;
    while (!ended && $fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, "%d %s", time_ps, word) != 2)
        fail($sformatf("%s line %0d unreadable: %s", path, line_number, line));
      if (time_ps < now_ps())
        fail($sformatf("%s line %0d goes back in time", path, line_number));
      if (time_ps > now_ps())
        #(real'(time_ps - now_ps()) / 1000.0);

      if (word == "end") begin
        ended = 1'b1;
      end else begin
        if ($sscanf(word, "%h", inputs) != 1)
          fail($sformatf("%s line %0d holds no input word", path, line_number));
        {clk, cfg_clk, rst_n, cfg_rst_n, scan_mode, tone_valid, tone_data, report_ready,
         cfg_req, cfg_we, cfg_addr, cfg_wdata} = inputs;
      end
    end
    if (!ended)
      fail($sformatf("%s ends without its end line", path));
    $display("REPLAY %0d lines, end %0d ps, %0d beats, %0d report beats", line_number, time_ps, beats, report_beats);
    $finish;
  end

endmodule
