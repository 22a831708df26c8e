// Output queue, three entries
module tess_output_queue
  import tess_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     load,
  input  logic                     load_bank,
  input  logic [LANES*RECORD_BITS-1:0] bank_a_data,
  input  logic [LANES*RECORD_BITS-1:0] bank_b_data,

  input  logic                     wave_ready,
  output logic                     head_valid,
  output logic [LANES*RECORD_BITS-1:0] head_data,

  output logic [1:0]               held,
  output logic                     wave_taken,
  output logic                     wave_stalled
);

  localparam int WAVE_BITS = LANES * RECORD_BITS;

  logic [2:0]           entry_valid;
  (* fsm_encoding = "none" *)
  logic [2:0]           head;
  logic [1:0]           tail;
  logic [WAVE_BITS-1:0] entry_0;
  logic [WAVE_BITS-1:0] entry_1;
  logic [WAVE_BITS-1:0] entry_2;
  logic [2:0]           entry_clock;
  logic [WAVE_BITS-1:0] load_data;

  // tail side: load the read data into the entry under the tail pointer
  assign load_data = load_bank ? bank_b_data : bank_a_data;

  tess_clock_gate u_entry_gate_0 (
    .CLK  (clk),
    .ENA  (load & (tail == 2'd0)),
    .SE   (scan_en),
    .GCLK (entry_clock[0])
  );

  always_ff @(posedge entry_clock[0]) begin
    entry_0 <= load_data;
  end

  tess_clock_gate u_entry_gate_1 (
    .CLK  (clk),
    .ENA  (load & (tail == 2'd1)),
    .SE   (scan_en),
    .GCLK (entry_clock[1])
  );

  always_ff @(posedge entry_clock[1]) begin
    entry_1 <= load_data;
  end

  tess_clock_gate u_entry_gate_2 (
    .CLK  (clk),
    .ENA  (load & (tail == 2'd2)),
    .SE   (scan_en),
    .GCLK (entry_clock[2])
  );

  always_ff @(posedge entry_clock[2]) begin
    entry_2 <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
    end else if (load) begin
      tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
    end
  end

  // head side: register wave_ready at its pin and apply the transfer one cycle on
  // head and entry_valid hold the state from before the last edge's transfer, and taken_head the entry to show if
  // that offer was taken. The link's outputs choose between the two by link_ready alone, so the port behaves exactly
  // as if wave_ready had updated the head pointer, while no logic or wire across the link lies before a register.
  // link_ready_n, its complement, is kept as a net of its own, so that each bit's select is a single AND-OR gate.
  logic                 link_ready;
  (* keep *) logic      link_ready_n;
  (* fsm_encoding = "none" *)
  logic [2:0]           taken_head;
  logic                 offered;
  logic [2:0]           shown;
  logic [2:0]           remaining;
  logic                 transfer;

  always_ff @(posedge clk) begin
    link_ready <= wave_ready;
  end
  assign link_ready_n = ~link_ready;

  assign transfer = link_ready & offered;
  assign shown = link_ready ? taken_head : head;
  assign remaining = entry_valid & ~({3{transfer}} & head);

  // drive the link from the two candidate heads
  // Both head pointers are one-hot, so that each bit drives a multiplexer select and the flow can clone it per
  // column of the link. The two entry multiplexers are kept apart from the final select, inverted as the cells give
  // them, so that link_ready meets each bit in one gate ahead of its output buffer rather than ahead of the entry
  // multiplexers' 2,048-sink selects. The valid bit of each candidate is registered for the same reason.
  (* keep *) logic [WAVE_BITS-1:0] shown_data_n;
  (* keep *) logic [WAVE_BITS-1:0] taken_data_n;
  logic                 shown_valid;
  logic                 taken_valid;
  logic [2:0]           next_valid;
  logic [2:0]           next_taken_head;

  always_comb begin
    for (int bit_index = 0; bit_index < WAVE_BITS; bit_index++) begin
      shown_data_n[bit_index] = ~((entry_0[bit_index] & head[0]) | (entry_1[bit_index] & head[1])
        | (entry_2[bit_index] & head[2]));
      taken_data_n[bit_index] = ~((entry_0[bit_index] & taken_head[0]) | (entry_1[bit_index] & taken_head[1])
        | (entry_2[bit_index] & taken_head[2]));
    end
  end
  assign head_data = ({WAVE_BITS{link_ready}} & ~taken_data_n) | ({WAVE_BITS{link_ready_n}} & ~shown_data_n);
  assign head_valid = (link_ready & taken_valid) | (link_ready_n & shown_valid);

  assign next_taken_head = head_valid ? {shown[1:0], shown[2]} : shown;
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      next_valid[i] = remaining[i] | (load & (tail == 2'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 3'b001;
      taken_head <= 3'b001;
      offered <= 1'b0;
      entry_valid <= '0;
      shown_valid <= 1'b0;
      taken_valid <= 1'b0;
    end else begin
      head <= shown;
      taken_head <= next_taken_head;
      offered <= head_valid;
      entry_valid <= next_valid;
      shown_valid <= |(next_valid & shown);
      taken_valid <= |(next_valid & next_taken_head);
    end
  end

  assign held = 2'(remaining[0]) + 2'(remaining[1]) + 2'(remaining[2]);

  // count taken and stalled offers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wave_taken <= 1'b0;
      wave_stalled <= 1'b0;
    end else begin
      wave_taken <= transfer;
      wave_stalled <= offered & ~link_ready;
    end
  end

endmodule
