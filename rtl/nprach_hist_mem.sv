// 256 x 64 single-port SRAM with its read capture register
module nprach_hist_mem (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] sram_dout;
  logic        read_issued;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture at the macro
  // A_DOUT settles late in the cycle after the read, so it goes straight into
  // this register and nowhere else. The capture clock runs only in the cycle
  // after a read, which is exactly when the register loads, so it needs no
  // enable mux of its own.
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_issued <= en & ~we;
  end

  nprach_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= sram_dout;
  end

endmodule
