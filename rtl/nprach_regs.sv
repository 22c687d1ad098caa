// Register map in the core domain
module nprach_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        format_error,
  input  logic        update_busy,
  input  logic        in_occasion,
  input  logic        rep_done,
  input  logic        occasion_start,
  input  logic        update_done,

  output logic [8:0]  cfg_cell_id,
  output logic [31:0] cfg_threshold,
  output logic [4:0]  cfg_freq_shift,
  output logic [4:0]  cfg_drift_shift,
  output logic [1:0]  cfg_gap_shift,
  output logic [23:0] cfg_freq_init,
  output logic [23:0] cfg_drift_init
);

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CELL_ID      = 16'h0001;
  localparam logic [15:0] ADDR_THRESHOLD    = 16'h0002;
  localparam logic [15:0] ADDR_LOOP         = 16'h0003;
  localparam logic [15:0] ADDR_FREQ_INIT    = 16'h0004;
  localparam logic [15:0] ADDR_DRIFT_INIT   = 16'h0005;
  localparam logic [15:0] ADDR_STATUS       = 16'h0006;
  localparam logic [15:0] ADDR_UPDATE_COUNT = 16'h0007;

  localparam logic [31:0] BLOCK_ID = 32'h4E50_5241;

  // Access stages
  // The port's core-side registers sit at the west edge and the
  // configuration registers with their units, about 2.2 mm apart. One stage
  // left about 2 mm between it and the decode (flow run 028), so the access
  // crosses two stages before it is decoded.
  logic        incoming_req;
  logic        incoming_we;
  logic [15:0] incoming_addr;
  logic [31:0] incoming_wdata;
  logic        access_req;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_req <= 1'b0;
      access_req <= 1'b0;
    end else begin
      incoming_req <= reg_req;
      access_req <= incoming_req;
    end
  end

  // The two stages are placed apart along the access path, so each has a
  // gate of its own beside it.
  logic incoming_clk;
  logic access_clk;

  nprach_clock_gate u_incoming_gate (
    .clk     (clk),
    .enable  (reg_req),
    .scan_en (scan_en),
    .gclk    (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_we <= reg_we;
    incoming_addr <= reg_addr;
    incoming_wdata <= reg_wdata;
  end

  nprach_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (incoming_req),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= incoming_we;
    access_addr <= incoming_addr;
    access_wdata <= incoming_wdata;
  end

  logic write;

  assign write = access_req & access_we;

  // Configuration
  // The configuration and read data gates also open in reset. A simulator
  // applies the asynchronous reset only on a clock edge or a falling rst_n,
  // and rst_n may start low with neither.
  logic config_load;
  logic config_clk;

  assign config_load = write | ~rst_n;

  nprach_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cell_id <= 9'd0;
      cfg_threshold <= 32'h0000_1000;
      cfg_freq_shift <= 5'd2;
      cfg_drift_shift <= 5'd6;
      cfg_gap_shift <= 2'd0;
      cfg_freq_init <= 24'd0;
      cfg_drift_init <= 24'd0;
    end else begin
      case (access_addr)
        ADDR_CELL_ID: begin
          cfg_cell_id <= access_wdata[8:0];
        end
        ADDR_THRESHOLD: begin
          cfg_threshold <= access_wdata;
        end
        ADDR_LOOP: begin
          cfg_freq_shift <= access_wdata[4:0];
          cfg_drift_shift <= access_wdata[12:8];
          cfg_gap_shift <= access_wdata[17:16];
        end
        ADDR_FREQ_INIT: begin
          cfg_freq_init <= access_wdata[23:0];
        end
        ADDR_DRIFT_INIT: begin
          cfg_drift_init <= access_wdata[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Status
  // A format error in the cycle of a write-1-to-clear wins, so the bit stays
  // set.
  logic       format_error_seen;
  logic [7:0] rep_count;
  logic [31:0] update_count;
  logic [31:0] update_next;
  logic       clear_error;

  assign clear_error = write & (access_addr == ADDR_STATUS) & access_wdata[0];

  // Update counter increment
  // Synthesis folded the counter's prefix AND back into a ripple chain of
  // 28 gates (flow run 033), so the increment is a kept prefix adder.
  nprach_prefix_add #(
    .WIDTH (32)
  ) u_update_increment (
    .a        (update_count),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (update_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_error_seen <= 1'b0;
      rep_count <= 8'd0;
      update_count <= 32'd0;
    end else begin
      if (format_error) begin
        format_error_seen <= 1'b1;
      end else if (clear_error) begin
        format_error_seen <= 1'b0;
      end
      if (occasion_start) begin
        rep_count <= 8'd0;
      end else if (rep_done) begin
        rep_count <= rep_count + 8'd1;
      end
      if (update_done) begin
        update_count <= update_next;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CELL_ID:      read_value = {23'd0, cfg_cell_id};
      ADDR_THRESHOLD:    read_value = cfg_threshold;
      ADDR_LOOP:         read_value = {14'd0, cfg_gap_shift, 3'd0, cfg_drift_shift, 3'd0, cfg_freq_shift};
      ADDR_FREQ_INIT:    read_value = {8'd0, cfg_freq_init};
      ADDR_DRIFT_INIT:   read_value = {8'd0, cfg_drift_init};
      ADDR_STATUS:       read_value = {16'd0, rep_count, 5'd0, in_occasion, update_busy, format_error_seen};
      ADDR_UPDATE_COUNT: read_value = update_count;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access_req;
    end
  end

  logic read_load;
  logic read_clk;

  assign read_load = access_req | ~rst_n;

  nprach_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= access_we ? 32'd0 : read_value;
    end
  end

endmodule
