// Transport register stages for paths between floorplan regions
module nprach_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1,
  parameter bit RESET  = 1'b0,
  parameter bit GATED  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [(STAGES > 0 ? STAGES : 1)-1:0] valid,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : gen_wire
    logic unused_inputs;
    assign unused_inputs = ^{clk, rst_n, scan_en, valid};
    assign q = d;
  end else begin : gen_stages
    logic [WIDTH-1:0] stage [STAGES];

    // Control bits clear on reset, data bits carry no reset
    if (RESET) begin : gen_reset
      logic unused_inputs;
      assign unused_inputs = ^{scan_en, valid};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < STAGES; i++) begin
            stage[i] <= '0;
          end
        end else begin
          stage[0] <= d;
          for (int i = 1; i < STAGES; i++) begin
            stage[i] <= stage[i-1];
          end
        end
      end
    end else if (GATED) begin : gen_gated
      // Stage i loads only while valid[i], the valid bit beside its input, is
      // set, and keeps its last value between beats, where nothing reads it.
      // Each valid must come from a register, as it reaches a gate enable.
      logic unused_rst_n;
      logic stage_load;
      logic stage_clk;

      assign unused_rst_n = rst_n;
      assign stage_load = |valid;

      nprach_clock_gate u_stage_gate (
        .clk     (clk),
        .enable  (stage_load),
        .scan_en (scan_en),
        .gclk    (stage_clk)
      );

      // A single stage loads on every edge of its clock
      if (STAGES == 1) begin : gen_single
        always_ff @(posedge stage_clk) begin
          stage[0] <= d;
        end
      end else begin : gen_chain
        always_ff @(posedge stage_clk) begin
          if (valid[0]) begin
            stage[0] <= d;
          end
          for (int i = 1; i < STAGES; i++) begin
            if (valid[i]) begin
              stage[i] <= stage[i-1];
            end
          end
        end
      end
    end else begin : gen_plain
      logic unused_inputs;
      assign unused_inputs = ^{rst_n, scan_en, valid};

      always_ff @(posedge clk) begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign q = stage[STAGES-1];
  end

endmodule
