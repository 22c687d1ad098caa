// Drift estimator. For each peak we measure the angle of the peak value with a
// 12-step vectoring CORDIC, one step a cycle, and update frequency and drift
// with the second-order loop filter. The new track state goes back to the
// sequencer and the two report beats to the report FIFO, and the next peak is
// taken only when the state and both beats are gone.
module nprach_drift_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  freq_shift,
  input  logic [4:0]  drift_shift,
  input  logic [1:0]  gap_shift,
  input  logic        rep_full,
  input  logic [7:0]  rep_index,
  input  logic [2:0]  win_count,

  input  logic        pe_valid,
  output logic        pe_ready,
  input  logic [5:0]  pe_cand,
  input  logic [5:0]  pe_bin,
  input  logic [31:0] pe_metric,
  input  logic        pe_detect,
  input  logic [23:0] pe_i,
  input  logic [23:0] pe_q,
  input  logic [23:0] pe_freq,
  input  logic [23:0] pe_drift,

  output logic        st_valid,
  input  logic        st_ready,
  output logic [5:0]  st_cand,
  output logic [23:0] st_freq,
  output logic [23:0] st_drift,

  output logic        rp_valid,
  input  logic        rp_ready,
  output logic [63:0] rp_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ROTATE,
    SPLIT,
    SHIFT,
    UPDATE,
    ADVANCE,
    SEND
  } state_t;

  // atan(2^-i) as a fraction of a turn, scaled by 2^24
  function automatic logic [23:0] cordic_angle(input logic [4:0] index);
    case (index)
      5'd0:    cordic_angle = 24'd2097152;
      5'd1:    cordic_angle = 24'd1238021;
      5'd2:    cordic_angle = 24'd654136;
      5'd3:    cordic_angle = 24'd332050;
      5'd4:    cordic_angle = 24'd166669;
      5'd5:    cordic_angle = 24'd83416;
      5'd6:    cordic_angle = 24'd41718;
      5'd7:    cordic_angle = 24'd20860;
      5'd8:    cordic_angle = 24'd10430;
      5'd9:    cordic_angle = 24'd5215;
      5'd10:   cordic_angle = 24'd2608;
      default: cordic_angle = 24'd1304;
    endcase
  endfunction

  state_t     state;
  logic [4:0] step;
  logic       take;
  logic       beat_one;
  logic       rp_last;
  logic       st_done;
  logic       rp_done;
  logic       shifted;

  assign take = pe_valid && pe_ready;
  assign rp_last = rp_valid && rp_ready && beat_one;

  // Datapath clock
  logic gclk;
  logic gate_enable;

  nprach_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign gate_enable = take || (state == LOAD) || (state == ROTATE) || (state == SPLIT)
                       || (state == SHIFT)
                       || (state == UPDATE) || (state == ADVANCE)
                       || (rp_valid && rp_ready && !beat_one);

  // Control
  assign st_done = !st_valid || st_ready;
  assign rp_done = !rp_valid || rp_last;
  assign shifted = (step >= freq_shift) && (step >= drift_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      pe_ready <= 1'b1;
      st_valid <= 1'b0;
      rp_valid <= 1'b0;
      beat_one <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= LOAD;
            pe_ready <= 1'b0;
          end
        end
        LOAD: begin
          state <= ROTATE;
          step <= '0;
        end
        ROTATE: begin
          step <= step + 5'd1;
          if (step == 5'd11) begin
            state <= SPLIT;
          end
        end
        SPLIT: begin
          state <= SHIFT;
          step <= '0;
        end
        SHIFT: begin
          step <= step + 5'd1;
          if (shifted) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          state <= ADVANCE;
        end
        ADVANCE: begin
          state <= SEND;
          st_valid <= 1'b1;
          rp_valid <= 1'b1;
          beat_one <= 1'b0;
        end
        SEND: begin
          if (st_valid && st_ready) begin
            st_valid <= 1'b0;
          end
          if (rp_valid && rp_ready) begin
            beat_one <= 1'b1;
          end
          if (rp_last) begin
            rp_valid <= 1'b0;
          end
          if (st_done && rp_done) begin
            state <= IDLE;
            pe_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CORDIC
  // The peak value is taken straight into x and y and folded into the right
  // half-plane in LOAD. After the last step x and y take the angle and shift
  // it right one bit a cycle, x for the frequency gain and y for the drift
  // gain, which saves two barrel shifters.
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [23:0]        z;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic               rotate_up;
  logic [23:0]        z_next;
  logic [11:0]        shift_select;

  // One-hot step for the shifters, to keep the select off the binary counter
  always_ff @(posedge gclk) begin
    if (state == LOAD) begin
      shift_select <= 12'd1;
    end else if (state == ROTATE) begin
      shift_select <= shift_select << 1;
    end
  end

  always_comb begin
    logic signed [25:0] x_by;
    logic signed [25:0] y_by;
    x_shifted = '0;
    y_shifted = '0;
    for (int k = 0; k < 12; k++) begin
      x_by = x >>> k;
      y_by = y >>> k;
      x_shifted = x_shifted | (x_by & {26{shift_select[k]}});
      y_shifted = y_shifted | (y_by & {26{shift_select[k]}});
    end
  end

  assign rotate_up = !y[25];
  assign z_next = rotate_up ? z + cordic_angle(step) : z - cordic_angle(step);

  // Step adders for x (0) and y (1)
  // The negation in LOAD goes through the same adders as 0 + ~v + 1.
  logic             negate;
  logic [1:0][25:0] step_first;
  logic [1:0][25:0] step_second;
  logic [1:0]       step_carry;
  logic [1:0][25:0] step_result;

  assign negate = (state == LOAD);

  assign step_first[0]  = negate ? '0 : x;
  assign step_second[0] = negate ? ~x : rotate_up ? y_shifted : ~y_shifted;
  assign step_carry[0]  = negate || !rotate_up;
  assign step_first[1]  = negate ? '0 : y;
  assign step_second[1] = negate ? ~y : rotate_up ? ~x_shifted : x_shifted;
  assign step_carry[1]  = negate || rotate_up;

  for (genvar n = 0; n < 2; n++) begin : gen_step
    nprach_prefix_add #(.WIDTH(26)) u_add (
      .a        (step_first[n]),
      .b        (step_second[n]),
      .carry_in (step_carry[n]),
      .sum      (step_result[n])
    );
  end

  always_ff @(posedge gclk) begin
    case (state)
      IDLE: begin
        if (take) begin
          x <= 26'(signed'(pe_i));
          y <= 26'(signed'(pe_q));
        end
      end
      LOAD: begin
        if (x[25]) begin
          x <= step_result[0];
          y <= step_result[1];
          z <= 24'h800000;
        end else begin
          z <= 24'd0;
        end
      end
      ROTATE: begin
        x <= step_result[0];
        y <= step_result[1];
        z <= z_next;
      end
      SPLIT: begin
        x <= 26'(signed'(z));
        y <= 26'(signed'(z));
      end
      SHIFT: begin
        if (step < freq_shift) begin
          x <= x >>> 1;
        end
        if (step < drift_shift) begin
          y <= y >>> 1;
        end
      end
      default: begin
      end
    endcase
  end

  // Loop filter
  logic [23:0] freq_update;
  logic [23:0] drift_update;

  always_ff @(posedge gclk) begin
    if (take) begin
      freq_update <= pe_freq;
      drift_update <= pe_drift;
    end else if (state == UPDATE) begin
      freq_update <= freq_update + x[23:0];
      drift_update <= drift_update + y[23:0];
    end
  end

  // The window slides by 3 + 2^gap_shift group periods
  // The four terms go through two carry-save rows and a prefix adder.
  logic [23:0] drift_once;
  logic [23:0] drift_double;
  logic [23:0] drift_gap;
  logic [23:0] partial_sum;
  logic [23:0] partial_carry;
  logic [23:0] next_sum;
  logic [23:0] next_carry;
  logic [23:0] next_freq;

  assign drift_once   = rep_full ? drift_update : '0;
  assign drift_double = drift_once << 1;
  assign drift_gap    = drift_once << gap_shift;

  assign partial_sum   = freq_update ^ drift_once ^ drift_double;
  assign partial_carry = {(freq_update[22:0] & drift_once[22:0])
                          | (freq_update[22:0] & drift_double[22:0])
                          | (drift_once[22:0] & drift_double[22:0]), 1'b0};
  assign next_sum      = partial_sum ^ partial_carry ^ drift_gap;
  assign next_carry    = {(partial_sum[22:0] & partial_carry[22:0])
                          | (partial_sum[22:0] & drift_gap[22:0])
                          | (partial_carry[22:0] & drift_gap[22:0]), 1'b0};

  nprach_prefix_add #(.WIDTH(24)) u_next_add (
    .a        (next_sum),
    .b        (next_carry),
    .carry_in (1'b0),
    .sum      (next_freq)
  );

  // State and report beats
  assign st_cand = rp_data[62:57];
  assign st_drift = drift_update;

  always_ff @(posedge gclk) begin
    if (state == ADVANCE) begin
      st_freq <= next_freq;
    end
    if (take) begin
      rp_data <= {1'b0, pe_cand, rep_index, pe_detect, pe_bin, 7'd0, win_count, pe_metric};
    end else if (rp_valid && rp_ready && !beat_one) begin
      rp_data <= {1'b1, rp_data[62:57], rep_index, 1'b0, freq_update, drift_update};
    end
  end

endmodule
