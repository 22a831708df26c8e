// Output queue before the wave_ready retiming, the reference of make queue-equiv
module tess_output_queue_direct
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
  logic [2:0]           previous_head;
  logic                 previous_valid;
  logic                 transfer;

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

  // head side: wave_ready reaches only the head pointer and the entry valid bits
  // The head pointer is one-hot so that each bit drives the output multiplexer's select directly, and the flow can
  // clone it per column of the link.
  assign head_valid = |(entry_valid & head);

  always_comb begin
    for (int bit_index = 0; bit_index < WAVE_BITS; bit_index++) begin
      head_data[bit_index] = (entry_0[bit_index] & head[0]) | (entry_1[bit_index] & head[1]) | (entry_2[bit_index] & head[2]);
    end
  end
  assign transfer = head_valid & wave_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 3'b001;
    end else if (transfer) begin
      head <= {head[1:0], head[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        entry_valid[i] <= (entry_valid[i] & ~(transfer & head[i])) | (load & (tail == 2'(i)));
      end
    end
  end

  assign held = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]);

  // find taken and stalled cycles from the head pointer one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_head <= 3'b001;
      previous_valid <= 1'b0;
      wave_taken <= 1'b0;
      wave_stalled <= 1'b0;
    end else begin
      previous_head <= head;
      previous_valid <= head_valid;
      wave_taken <= head != previous_head;
      wave_stalled <= previous_valid & (head == previous_head);
    end
  end

endmodule
