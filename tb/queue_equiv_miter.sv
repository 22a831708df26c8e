// Output queue equivalence miter
module queue_equiv_miter
  import tess_pkg::*;
#(
  parameter bit HELD_RULE = 1'b1
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         load_request,
  input  logic                         load_bank,
  input  logic [LANES*RECORD_BITS-1:0] bank_a_data,
  input  logic [LANES*RECORD_BITS-1:0] bank_b_data,
  input  logic                         wave_ready,
  output logic                         ports_differ,
  output logic                         fails
);

  localparam int WAVE_BITS = LANES * RECORD_BITS;

  logic                 load;
  logic                 direct_head_valid;
  logic [WAVE_BITS-1:0] direct_head_data;
  logic [1:0]           direct_held;
  logic                 direct_wave_taken;
  logic                 direct_wave_stalled;
  logic                 retimed_head_valid;
  logic [WAVE_BITS-1:0] retimed_head_data;
  logic [1:0]           retimed_held;
  logic                 retimed_wave_taken;
  logic                 retimed_wave_stalled;
  logic                 head_data_equal;
  logic                 control_ports_equal;
  logic                 control_equal;
  logic                 entries_equal;
  logic                 related;

  // keep load low while the queue holds three waves, as tess_staging does
  // The rule reads the retimed queue's held, because tess_staging is now built with that queue.
  assign load = load_request & ~(HELD_RULE && retimed_held == 2'd3);

  tess_output_queue_direct direct (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .load         (load),
    .load_bank    (load_bank),
    .bank_a_data  (bank_a_data),
    .bank_b_data  (bank_b_data),
    .wave_ready   (wave_ready),
    .head_valid   (direct_head_valid),
    .head_data    (direct_head_data),
    .held         (direct_held),
    .wave_taken   (direct_wave_taken),
    .wave_stalled (direct_wave_stalled)
  );

  tess_output_queue retimed (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .load         (load),
    .load_bank    (load_bank),
    .bank_a_data  (bank_a_data),
    .bank_b_data  (bank_b_data),
    .wave_ready   (wave_ready),
    .head_valid   (retimed_head_valid),
    .head_data    (retimed_head_data),
    .held         (retimed_held),
    .wave_taken   (retimed_wave_taken),
    .wave_stalled (retimed_wave_stalled)
  );

  // compare from the first reset edge on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  // compare the ports
  assign head_data_equal = direct_head_data == retimed_head_data;
  assign control_ports_equal = direct_head_valid == retimed_head_valid && direct_held == retimed_held
    && direct_wave_taken == retimed_wave_taken && direct_wave_stalled == retimed_wave_stalled;

  // compare the registers that both queues have
  assign control_equal = direct.tail == retimed.tail
    && direct.u_entry_gate_0.u_cell.enable_latch == retimed.u_entry_gate_0.u_cell.enable_latch
    && direct.u_entry_gate_1.u_cell.enable_latch == retimed.u_entry_gate_1.u_cell.enable_latch
    && direct.u_entry_gate_2.u_cell.enable_latch == retimed.u_entry_gate_2.u_cell.enable_latch;
  assign entries_equal = direct.entry_0 == retimed.entry_0 && direct.entry_1 == retimed.entry_1
    && direct.entry_2 == retimed.entry_2;

  // relate the retimed head side to the direct one
  // The retimed head pointer and valid bits lag the direct ones by the transfer at the last edge, which the retimed
  // queue keeps in link_ready and offered. Its registered valid bits of both candidate heads follow from them.
  function automatic logic [2:0] rotate(input logic [2:0] pointer);
    return {pointer[1:0], pointer[2]};
  endfunction

  function automatic logic one_hot(input logic [2:0] pointer);
    return pointer == 3'b001 || pointer == 3'b010 || pointer == 3'b100;
  endfunction

  logic [1:0] direct_count;
  logic [2:0] expected_valid;
  logic [2:0] expected_tail;
  logic       retimed_transfer;
  logic [2:0] retimed_shown;

  assign direct_count = 2'(direct.entry_valid[0]) + 2'(direct.entry_valid[1]) + 2'(direct.entry_valid[2]);

  // find where the direct queue's valid entries must lie, from its head onwards
  always_comb begin
    case (direct_count)
      2'd0: begin expected_valid = 3'b000; expected_tail = direct.head; end
      2'd1: begin expected_valid = direct.head; expected_tail = rotate(direct.head); end
      2'd2: begin expected_valid = direct.head | rotate(direct.head); expected_tail = rotate(rotate(direct.head)); end
      default: begin expected_valid = 3'b111; expected_tail = direct.head; end
    endcase
  end

  assign retimed_transfer = retimed.link_ready & retimed.offered;
  assign retimed_shown = retimed.link_ready ? retimed.taken_head : retimed.head;

  assign related = one_hot(direct.head) && one_hot(direct.previous_head) && one_hot(retimed.head)
    && direct.tail != 2'd3 && (3'b001 << direct.tail) == expected_tail && direct.entry_valid == expected_valid
    && retimed.head == direct.previous_head
    && retimed.offered == direct.previous_valid
    && retimed_transfer == (direct.head != direct.previous_head)
    && retimed.taken_head == (retimed.offered ? rotate(retimed.head) : retimed.head)
    && retimed_shown == direct.head
    && retimed.remaining == direct.entry_valid
    && retimed.entry_valid == (direct.entry_valid | ({3{retimed_transfer}} & retimed.head))
    && retimed.shown_valid == |(retimed.entry_valid & retimed.head)
    && retimed.taken_valid == |(retimed.entry_valid & retimed.taken_head);

  // fail on a port difference after reset, or on a register that leaves the relation
  // The control and data terms are kept apart because ABC's induction then takes about a fifth of the time.
  assign ports_differ = reset_seen && !(control_ports_equal && head_data_equal);
  assign fails = !((control_equal && (!reset_seen || (control_ports_equal && related)))
    && (entries_equal && (!reset_seen || head_data_equal)));

endmodule
