// Counters and status on the core clock
module tess_registers
  import tess_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        clear_request,

  input  logic        event_accepted,
  input  logic        event_culled,
  input  logic        event_clamped,
  input  logic        event_reserved,
  input  logic [4:0]  issued_count,
  input  logic        wave_taken,
  input  logic        wave_stalled,

  input  logic        patch_held,
  input  logic        table_holds_word,
  input  logic        table_empty,
  input  logic        table_room,
  input  logic        dispatch_active,
  input  logic        staging_empty,
  input  logic        staging_full,
  input  logic [1:0]  queue_held,

  output logic [31:0] patches,
  output logic [31:0] culled,
  output logic [31:0] clamped,
  output logic [31:0] triangles,
  output logic [31:0] waves,
  output logic [31:0] stalls,
  output logic [8:0]  status
);

  logic clear_seen;
  logic clear;
  logic reserved_error;
  logic busy;
  logic status_table_empty;
  logic status_table_full;
  logic status_staging_empty;
  logic status_staging_full;

  // turn the two-cycle request from the AXI clock into a one-cycle clear
  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
  end

  assign clear = clear_request & ~clear_seen;

  // count events, a clear winning over an increment
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      patches <= '0;
      culled <= '0;
      clamped <= '0;
      triangles <= '0;
      waves <= '0;
      stalls <= '0;
      reserved_error <= 1'b0;
    end else begin
      patches <= patches + 32'(event_accepted);
      culled <= culled + 32'(event_culled);
      clamped <= clamped + 32'(event_clamped);
      triangles <= triangles + 32'(issued_count);
      waves <= waves + 32'(wave_taken);
      stalls <= stalls + 32'(wave_stalled);
      reserved_error <= reserved_error | event_reserved;
    end
  end

  // register the status levels
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      status_table_empty <= 1'b1;
      status_table_full <= 1'b0;
      status_staging_empty <= 1'b1;
      status_staging_full <= 1'b0;
    end else begin
      busy <= patch_held | table_holds_word | dispatch_active | ~staging_empty | (queue_held != '0);
      status_table_empty <= table_empty;
      status_table_full <= ~table_room;
      status_staging_empty <= staging_empty;
      status_staging_full <= staging_full;
    end
  end

  assign status = {reserved_error, 3'b000, status_staging_full, status_staging_empty, status_table_full, status_table_empty, busy};

endmodule
