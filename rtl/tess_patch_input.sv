// Patch input register
module tess_patch_input
  import tess_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  patch_valid,
  input  logic [PATCH_BITS-1:0] patch_data,
  input  logic                  enable,
  input  logic                  table_room,
  output logic                  patch_ready_q,
  output logic                  patch_held,
  output logic                  patch_enters,
  output logic [15:0]           patch_id,
  output logic [INDEX_BITS-1:0] patch_base,
  output logic [FACTOR_BITS-1:0] patch_factor,
  output logic                  event_accepted,
  output logic                  event_culled,
  output logic                  event_clamped,
  output logic                  event_reserved
);

  localparam int MAX_FACTOR = 64;

  logic [PATCH_BITS-1:0] data_q;
  logic [FACTOR_BITS-1:0] factor_raw;
  logic culled;
  logic clamped;

  // load the word every cycle and mark it only on a transfer
  always_ff @(posedge clk) begin
    data_q <= patch_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      patch_held <= 1'b0;
    end else begin
      patch_held <= patch_valid & patch_ready_q;
    end
  end

  // offer room only for what the table can still take
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      patch_ready_q <= 1'b0;
    end else begin
      patch_ready_q <= enable & table_room;
    end
  end

  // decode the held patch
  assign factor_raw = data_q[PATCH_FACTOR_LSB +: FACTOR_BITS];
  assign culled = factor_raw == '0;
  assign clamped = factor_raw > FACTOR_BITS'(MAX_FACTOR);
  assign patch_factor = clamped ? FACTOR_BITS'(MAX_FACTOR) : factor_raw;
  assign patch_id = data_q[PATCH_ID_LSB +: 16];
  assign patch_base = data_q[PATCH_BASE_LSB +: INDEX_BITS];
  assign patch_enters = patch_held & ~culled;

  // flag events for the counters
  assign event_accepted = patch_held;
  assign event_culled = patch_held & culled;
  assign event_clamped = patch_held & clamped;
  assign event_reserved = patch_held & (data_q[PATCH_BITS-1:PATCH_RESERVED_LSB] != '0);

endmodule
