// Report FIFO of four beats, the output register and a ring of three behind it
module nprach_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rp_valid,
  output logic        rp_ready,
  input  logic [63:0] rp_data,

  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data,
  output logic        beat_sent
);

  logic [63:0] ring [3];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  ring_count;
  logic        push;
  logic        pop;
  logic        output_free;
  logic        direct;
  logic        refill;
  logic        ring_push;
  logic [2:0]  total_next;
  logic        beat_waiting;
  logic        load_idle;
  logic        load;
  logic [63:0] next_beat;

  assign push = rp_valid && rp_ready;
  assign pop = report_valid && report_ready;
  assign output_free = !report_valid || pop;
  assign refill = output_free && (ring_count != 2'd0);
  assign direct = output_free && (ring_count == 2'd0) && push;
  assign ring_push = push && !direct;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Occupancy
  assign total_next = 3'(ring_count) + 3'(report_valid) + 3'(push) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      rp_ready <= 1'b0;
      beat_sent <= 1'b0;
      head <= '0;
      tail <= '0;
      ring_count <= '0;
    end else begin
      rp_ready <= (total_next < 3'd4);
      beat_sent <= pop;
      if (output_free) begin
        report_valid <= refill || direct;
      end
      if (refill) begin
        head <= next_slot(head);
      end
      if (ring_push) begin
        tail <= next_slot(tail);
      end
      ring_count <= ring_count + 2'(ring_push) - 2'(refill);
    end
  end

  // Beats
  // report_ready arrives late, so it enters the 64 load enables in a single
  // AND-OR with terms that are ready early. The ring takes every pushed beat,
  // also one that goes straight to the output, into its free tail slot without
  // moving the tail, so its writes never wait for report_ready.
  assign beat_waiting = (ring_count != 2'd0) || push;
  assign load_idle = beat_waiting && !report_valid;
  assign load = (report_ready && beat_waiting) || load_idle;
  assign next_beat = (ring_count != 2'd0) ? ring[head] : rp_data;

  // Output register
  // The gate opens on beat_waiting alone, so report_ready stays off its
  // enable and acts only in load.
  logic output_clk;

  nprach_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (beat_waiting),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      report_data <= next_beat;
    end
  end

  // Ring slots
  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    logic        slot_load;
    logic        slot_clk;
    logic [63:0] beat;

    assign slot_load = push && (tail == 2'(slot));

    nprach_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_load),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= rp_data;
    end

    assign ring[slot] = beat;
  end

endmodule
