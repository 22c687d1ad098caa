// Power runs of the bench named by BENCH: SAIF of its design (+saif=FILE), a record of the design's inputs (+record=FILE), a log of its outputs (+outputs=FILE)
`timescale 1ns / 1ps

module nprach_power_top;

  `BENCH bench ();

  string saif_name;
  string record_name;
  string output_name;
  int    record_file = 0;
  int    output_file = 0;

  function automatic longint now_ps();
    real time_ns;

    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  initial begin
    if ($value$plusargs("saif=%s", saif_name)) begin
      $dumpfile(saif_name);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("record=%s", record_name)) begin
      record_file = $fopen(record_name, "w");
      if (record_file == 0)
        $fatal(1, "cannot write %s", record_name);
    end
    if ($value$plusargs("outputs=%s", output_name)) begin
      output_file = $fopen(output_name, "w");
      if (output_file == 0)
        $fatal(1, "cannot write %s", output_name);
    end
  end

  // Inputs at every change
  // The order is that of nprach_replay_tb. scan_en and scan_in are tied low
  // in every bench.
  wire [96:0] inputs = {bench.dut.clk, bench.dut.cfg_clk, bench.dut.rst_n, bench.dut.cfg_rst_n,
                        bench.dut.scan_mode, bench.dut.tone_valid, bench.dut.tone_data,
                        bench.dut.report_ready, bench.dut.cfg_req, bench.dut.cfg_we,
                        bench.dut.cfg_addr, bench.dut.cfg_wdata};

  initial begin
    #0;
    if (record_file != 0)
      $fwrite(record_file, "%0d %h\n", now_ps(), inputs);
  end

  always @(inputs)
    if (record_file != 0)
      $fwrite(record_file, "%0d %h\n", now_ps(), inputs);

  final begin
    if (record_file != 0) begin
      $fwrite(record_file, "%0d end\n", now_ps());
      $fclose(record_file);
    end
    if (output_file != 0)
      $fclose(output_file);
  end

  // Outputs at the falling edge of their clock, where they changed
  logic [65:0] core_outputs = '0;
  logic [32:0] port_outputs = '0;

  always @(negedge bench.dut.clk)
    if (output_file != 0 && {bench.dut.tone_ready, bench.dut.report_valid, bench.dut.report_data} != core_outputs) begin
      core_outputs = {bench.dut.tone_ready, bench.dut.report_valid, bench.dut.report_data};
      $fwrite(output_file, "%0d clk %h\n", now_ps(), core_outputs);
    end

  always @(negedge bench.dut.cfg_clk)
    if (output_file != 0 && {bench.dut.cfg_ack, bench.dut.cfg_rdata} != port_outputs) begin
      port_outputs = {bench.dut.cfg_ack, bench.dut.cfg_rdata};
      $fwrite(output_file, "%0d cfg_clk %h\n", now_ps(), port_outputs);
    end

endmodule
