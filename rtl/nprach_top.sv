// NPRACH preamble detector with Doppler tracking, top level
module nprach_top #(
  parameter int LANES = 1
) (
  // clocks and resets
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // tone input from the receive FFT
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [39:0] tone_data,

  // candidate reports
  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // One transport stage out to each SRAM and one back, plus the wrapper's two
  localparam int HIST_LATENCY = 4;
  localparam int CORR_LATENCY = 4;

  // Resets

  // The register port's two resets also reach the other domain's half as
  // data through nprach_sync, so lint sees them used both ways.
  /* verilator lint_off SYNCASYNCNET */
  logic cfg_port_rst_n;
  logic port_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_rst_n;

  nprach_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  nprach_reset_sync u_port_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  // Unit reset stages
  // Every unit with reset flops takes the core reset through its own one-flop
  // stage, so the synchronizer drives a few stages and each stage only its own
  // unit. The stages are equal, so all units still leave reset in the same
  // cycle. Each keeps its hierarchy, because synthesis would merge the equal
  // flops back into one.
  logic regs_rst_n;
  logic gather_rst_n;
  logic seq_rst_n;
  logic corr_rst_n;
  logic xform_rst_n;
  logic peak_rst_n;
  logic est_rst_n;
  logic report_rst_n;

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_cfg_port_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_port_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_regs_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (regs_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_gather_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (gather_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_seq_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (seq_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_corr_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (corr_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_xform_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (xform_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_peak_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (peak_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_est_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (est_rst_n)
  );

  (* keep_hierarchy *)
  nprach_reset_sync #(
    .STAGES (1)
  ) u_report_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (report_rst_n)
  );

  // Register port and register block

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [8:0]  cfg_cell_id;
  logic [31:0] cfg_threshold;
  logic [4:0]  cfg_freq_shift;
  logic [4:0]  cfg_drift_shift;
  logic [1:0]  cfg_gap_shift;
  logic [23:0] cfg_freq_init;
  logic [23:0] cfg_drift_init;

  nprach_cfg_port u_cfg_port (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (port_rst_n),
    .clk       (clk),
    .rst_n     (cfg_port_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  logic       format_error;
  logic       in_occasion;
  logic       occasion_start;
  logic       rep_done;
  logic [7:0] rep_index;
  logic       rep_full;
  logic [2:0] rep_slot;
  logic       update_busy;
  logic       update_done;
  logic [3:0] set_busy;

  nprach_regs u_regs (
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .format_error    (format_error),
    .update_busy     (update_busy),
    .in_occasion     (in_occasion),
    .rep_done        (rep_done),
    .occasion_start  (occasion_start),
    .update_done     (update_done),
    .cfg_cell_id     (cfg_cell_id),
    .cfg_threshold   (cfg_threshold),
    .cfg_freq_shift  (cfg_freq_shift),
    .cfg_drift_shift (cfg_drift_shift),
    .cfg_gap_shift   (cfg_gap_shift),
    .cfg_freq_init   (cfg_freq_init),
    .cfg_drift_init  (cfg_drift_init)
  );

  // Gatherer

  logic [3:0]  hist_we;
  logic [7:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic [63:0] hist_wmask;

  nprach_gather u_gather (
    .clk            (clk),
    .rst_n          (gather_rst_n),
    .scan_en        (scan_en),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .set_busy       (set_busy),
    .update_busy    (update_busy),
    .hist_we        (hist_we),
    .hist_addr      (hist_addr),
    .hist_wdata     (hist_wdata),
    .hist_wmask     (hist_wmask),
    .occasion_start (occasion_start),
    .rep_done       (rep_done),
    .rep_index      (rep_index),
    .rep_full       (rep_full),
    .rep_slot       (rep_slot),
    .format_error   (format_error),
    .in_occasion    (in_occasion)
  );

  // Sequencer

  logic [LANES-1:0]        lane_start;
  logic [LANES-1:0][5:0]   lane_cand;
  logic [LANES-1:0][23:0]  lane_freq;
  logic [LANES-1:0][23:0]  lane_drift;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0][191:0] lane_sums;
  logic [2:0]              win_first_slot;
  logic [19:0]             win_offset;

  logic                    corr_en;
  logic                    corr_we;
  logic [7:0]              corr_addr;
  logic [47:0]             corr_wdata;
  logic [47:0]             corr_rdata;

  logic                    xf_valid;
  logic                    xf_ready;
  logic [5:0]              xf_cand;
  logic [191:0]            xf_sums;
  logic [23:0]             xf_freq;
  logic [23:0]             xf_drift;

  logic                    st_valid;
  logic                    st_ready;
  logic [5:0]              st_cand;
  logic [23:0]             st_freq;
  logic [23:0]             st_drift;

  logic                    beat_sent;

  logic [31:0]             snap_threshold;
  logic [4:0]              snap_freq_shift;
  logic [4:0]              snap_drift_shift;
  logic [1:0]              snap_gap_shift;
  logic                    snap_rep_full;
  logic [7:0]              snap_rep_index;
  logic [2:0]              snap_win_count;

  nprach_seq #(
    .LANES        (LANES),
    .CORR_LATENCY (CORR_LATENCY)
  ) u_seq (
    .clk              (clk),
    .rst_n            (seq_rst_n),
    .scan_en          (scan_en),
    .occasion_start   (occasion_start),
    .rep_done         (rep_done),
    .rep_index        (rep_index),
    .rep_full         (rep_full),
    .rep_slot         (rep_slot),
    .cfg_cell_id      (cfg_cell_id),
    .cfg_threshold    (cfg_threshold),
    .cfg_freq_shift   (cfg_freq_shift),
    .cfg_drift_shift  (cfg_drift_shift),
    .cfg_gap_shift    (cfg_gap_shift),
    .cfg_freq_init    (cfg_freq_init),
    .cfg_drift_init   (cfg_drift_init),
    .set_busy         (set_busy),
    .update_busy      (update_busy),
    .update_done      (update_done),
    .lane_start       (lane_start),
    .lane_cand        (lane_cand),
    .lane_freq        (lane_freq),
    .lane_drift       (lane_drift),
    .lane_idle        (lane_idle),
    .lane_done        (lane_done),
    .lane_sums        (lane_sums),
    .win_first_slot   (win_first_slot),
    .win_offset       (win_offset),
    .corr_en          (corr_en),
    .corr_we          (corr_we),
    .corr_addr        (corr_addr),
    .corr_wdata       (corr_wdata),
    .corr_rdata       (corr_rdata),
    .xf_valid         (xf_valid),
    .xf_ready         (xf_ready),
    .xf_cand          (xf_cand),
    .xf_sums          (xf_sums),
    .xf_freq          (xf_freq),
    .xf_drift         (xf_drift),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_cand          (st_cand),
    .st_freq          (st_freq),
    .st_drift         (st_drift),
    .beat_sent        (beat_sent),
    .snap_threshold   (snap_threshold),
    .snap_freq_shift  (snap_freq_shift),
    .snap_drift_shift (snap_drift_shift),
    .snap_gap_shift   (snap_gap_shift),
    .snap_rep_full    (snap_rep_full),
    .snap_rep_index   (snap_rep_index),
    .snap_win_count   (snap_win_count)
  );

  // Lanes

  logic [LANES-1:0]       rd_en;
  logic [LANES-1:0][1:0]  rd_set;
  logic [LANES-1:0][7:0]  rd_addr;
  logic [LANES-1:0][63:0] rd_data;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_rst_n;

    (* keep_hierarchy *)
    nprach_reset_sync #(
      .STAGES (1)
    ) u_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (lane_rst_n)
    );

    nprach_lane #(
      .HIST_LATENCY (HIST_LATENCY)
    ) u_lane (
      .clk            (clk),
      .rst_n          (lane_rst_n),
      .scan_en        (scan_en),
      .lane_start     (lane_start[l]),
      .lane_cand      (lane_cand[l]),
      .lane_freq      (lane_freq[l]),
      .lane_drift     (lane_drift[l]),
      .win_count      (snap_win_count),
      .win_first_slot (win_first_slot),
      .win_offset     (win_offset),
      .gap_shift      (snap_gap_shift),
      .lane_idle      (lane_idle[l]),
      .lane_done      (lane_done[l]),
      .lane_sums      (lane_sums[l]),
      .rd_en          (rd_en[l]),
      .rd_set         (rd_set[l]),
      .rd_addr        (rd_addr[l]),
      .rd_data        (rd_data[l])
    );
  end

  // History memories

  logic [3:0][63:0] hist_rdata;

  for (genvar s = 0; s < 4; s++) begin : gen_hist
    localparam int LANE = s * LANES / 4;

    logic        lane_read;
    logic        mem_en;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_wmask;
    logic        pipe_rst_n;

    (* keep_hierarchy *)
    nprach_reset_sync #(
      .STAGES (1)
    ) u_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (pipe_rst_n)
    );

    // The reading lane wins the port
    assign lane_read = rd_en[LANE] && (rd_set[LANE] == 2'(s));

    nprach_pipe #(
      .WIDTH  (2),
      .STAGES (1),
      .RESET  (1'b1)
    ) u_pipe_ctl (
      .clk     (clk),
      .rst_n   (pipe_rst_n),
      .scan_en (1'b0),
      .valid   ('0),
      .d       ({lane_read || hist_we[s], !lane_read && hist_we[s]}),
      .q       ({mem_en, mem_we})
    );

    // Write data and mask are cleared except on this memory's own writes.
    // Otherwise synthesis merges the four equal copies into one register that
    // drives all four macros across the die. This stage drives the macro's
    // pins, so it stays on the free clock.
    nprach_pipe #(
      .WIDTH  (136),
      .STAGES (1)
    ) u_pipe_data (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (1'b0),
      .valid   ('0),
      .d       ({lane_read ? rd_addr[LANE] : hist_addr, hist_we[s] ? {hist_wdata, hist_wmask} : 128'd0}),
      .q       ({mem_addr, mem_wdata, mem_wmask})
    );

    nprach_hist_mem u_hist (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (mem_en),
      .we      (mem_we),
      .addr    (mem_addr),
      .wdata   (mem_wdata),
      .wmask   (mem_wmask),
      .rdata   (hist_rdata[s])
    );

    // Stall 1 keeps the gatherer off a set until its replay is over, so a
    // write never meets the lane's read.
    history_port : assert property (@(posedge clk) !(hist_we[s] && (lane_read || set_busy[s])));
  end

  // Read data back to each lane, picked by the set it asked for
  for (genvar l = 0; l < LANES; l++) begin : gen_return
    logic        return_rst_n;
    logic [1:0]  set_at_mem;
    logic        read_at_mem;
    logic [63:0] picked;

    (* keep_hierarchy *)
    nprach_reset_sync #(
      .STAGES (1)
    ) u_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (return_rst_n)
    );

    nprach_pipe #(
      .WIDTH  (2),
      .STAGES (HIST_LATENCY - 1)
    ) u_pipe_set (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (1'b0),
      .valid   ('0),
      .d       (rd_set[l]),
      .q       (set_at_mem)
    );

    // Read valid beside the set, for the return stage's clock
    nprach_pipe #(
      .WIDTH  (1),
      .STAGES (HIST_LATENCY - 1),
      .RESET  (1'b1)
    ) u_pipe_read (
      .clk     (clk),
      .rst_n   (return_rst_n),
      .scan_en (1'b0),
      .valid   ('0),
      .d       (rd_en[l]),
      .q       (read_at_mem)
    );

    assign picked = hist_rdata[set_at_mem];

    nprach_pipe #(
      .WIDTH  (64),
      .STAGES (1),
      .GATED  (1'b1)
    ) u_pipe_data (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .valid   (read_at_mem),
      .d       (picked),
      .q       (rd_data[l])
    );
  end

  // Correlation memory

  logic        corr_mem_en;
  logic        corr_mem_we;
  logic [7:0]  corr_mem_addr;
  logic [47:0] corr_mem_wdata;
  logic [47:0] corr_mem_rdata;
  logic        corr_mem_read;

  nprach_pipe #(
    .WIDTH  (2),
    .STAGES (1),
    .RESET  (1'b1)
  ) u_corr_pipe_ctl (
    .clk     (clk),
    .rst_n   (corr_rst_n),
    .scan_en (1'b0),
    .valid   ('0),
    .d       ({corr_en, corr_we}),
    .q       ({corr_mem_en, corr_mem_we})
  );

  // Address and write data drive the macro's pins and stay on the free clock
  nprach_pipe #(
    .WIDTH  (56),
    .STAGES (1)
  ) u_corr_pipe_data (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .valid   ('0),
    .d       ({corr_addr, corr_wdata}),
    .q       ({corr_mem_addr, corr_mem_wdata})
  );

  nprach_corr_mem u_corr (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (corr_mem_en),
    .we      (corr_mem_we),
    .addr    (corr_mem_addr),
    .wdata   (corr_mem_wdata),
    .wmask   ({48{1'b1}}),
    .rdata   (corr_mem_rdata)
  );

  // Read valid beside the capture register, for the return stage's clock
  nprach_pipe #(
    .WIDTH  (1),
    .STAGES (2),
    .RESET  (1'b1)
  ) u_corr_pipe_read (
    .clk     (clk),
    .rst_n   (corr_rst_n),
    .scan_en (1'b0),
    .valid   ('0),
    .d       (corr_mem_en && !corr_mem_we),
    .q       (corr_mem_read)
  );

  nprach_pipe #(
    .WIDTH  (48),
    .STAGES (1),
    .GATED  (1'b1)
  ) u_corr_pipe_return (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .valid   (corr_mem_read),
    .d       (corr_mem_rdata),
    .q       (corr_rdata)
  );

  // Transform, peak detector, estimator and report FIFO

  logic        pk_idle;
  logic        pk_in_valid;
  logic [5:0]  pk_in_bin;
  logic [23:0] pk_in_i;
  logic [23:0] pk_in_q;
  logic        pk_in_last;
  logic [5:0]  pk_in_cand;
  logic [23:0] pk_in_freq;
  logic [23:0] pk_in_drift;

  nprach_xform u_xform (
    .clk         (clk),
    .rst_n       (xform_rst_n),
    .scan_en     (scan_en),
    .xf_valid    (xf_valid),
    .xf_ready    (xf_ready),
    .xf_cand     (xf_cand),
    .xf_sums     (xf_sums),
    .xf_freq     (xf_freq),
    .xf_drift    (xf_drift),
    .pk_idle     (pk_idle),
    .pk_in_valid (pk_in_valid),
    .pk_in_bin   (pk_in_bin),
    .pk_in_i     (pk_in_i),
    .pk_in_q     (pk_in_q),
    .pk_in_last  (pk_in_last),
    .pk_in_cand  (pk_in_cand),
    .pk_in_freq  (pk_in_freq),
    .pk_in_drift (pk_in_drift)
  );

  logic        pe_valid;
  logic        pe_ready;
  logic [5:0]  pe_cand;
  logic [5:0]  pe_bin;
  logic [31:0] pe_metric;
  logic        pe_detect;
  logic [23:0] pe_i;
  logic [23:0] pe_q;
  logic [23:0] pe_freq;
  logic [23:0] pe_drift;

  nprach_peak u_peak (
    .clk         (clk),
    .rst_n       (peak_rst_n),
    .scan_en     (scan_en),
    .threshold   (snap_threshold),
    .pk_in_valid (pk_in_valid),
    .pk_in_bin   (pk_in_bin),
    .pk_in_i     (pk_in_i),
    .pk_in_q     (pk_in_q),
    .pk_in_last  (pk_in_last),
    .pk_in_cand  (pk_in_cand),
    .pk_in_freq  (pk_in_freq),
    .pk_in_drift (pk_in_drift),
    .pk_idle     (pk_idle),
    .pe_valid    (pe_valid),
    .pe_ready    (pe_ready),
    .pe_cand     (pe_cand),
    .pe_bin      (pe_bin),
    .pe_metric   (pe_metric),
    .pe_detect   (pe_detect),
    .pe_i        (pe_i),
    .pe_q        (pe_q),
    .pe_freq     (pe_freq),
    .pe_drift    (pe_drift)
  );

  logic        rp_valid;
  logic        rp_ready;
  logic [63:0] rp_data;

  nprach_drift_est u_est (
    .clk         (clk),
    .rst_n       (est_rst_n),
    .scan_en     (scan_en),
    .freq_shift  (snap_freq_shift),
    .drift_shift (snap_drift_shift),
    .gap_shift   (snap_gap_shift),
    .rep_full    (snap_rep_full),
    .rep_index   (snap_rep_index),
    .win_count   (snap_win_count),
    .pe_valid    (pe_valid),
    .pe_ready    (pe_ready),
    .pe_cand     (pe_cand),
    .pe_bin      (pe_bin),
    .pe_metric   (pe_metric),
    .pe_detect   (pe_detect),
    .pe_i        (pe_i),
    .pe_q        (pe_q),
    .pe_freq     (pe_freq),
    .pe_drift    (pe_drift),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_cand     (st_cand),
    .st_freq     (st_freq),
    .st_drift    (st_drift),
    .rp_valid    (rp_valid),
    .rp_ready    (rp_ready),
    .rp_data     (rp_data)
  );

  nprach_report u_report (
    .clk          (clk),
    .rst_n        (report_rst_n),
    .scan_en      (scan_en),
    .rp_valid     (rp_valid),
    .rp_ready     (rp_ready),
    .rp_data      (rp_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .beat_sent    (beat_sent)
  );

  // Scan

  // The flow stitches the chains and drives these outputs
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

endmodule
