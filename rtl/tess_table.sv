// Patch table FIFO and next-word register
module tess_table
  import tess_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  patch_held,
  input  logic                  patch_enters,
  output logic                  room,

  input  logic                  word_valid,
  input  logic [TABLE_BITS-1:0] word,

  output logic                  memory_enable,
  output logic                  memory_write,
  output logic [5:0]            memory_address,
  output logic [TABLE_BITS-1:0] memory_write_data,
  input  logic [TABLE_BITS-1:0] memory_read_data,

  input  logic                  take,
  output logic                  next_valid,
  output logic [TABLE_BITS-1:0] next_word,

  output logic                  holds_word,
  output logic                  empty
);

  localparam int COUNT_BITS = 7;

  // two words may still arrive after room is judged, one held and one offered
  localparam int ROOM_LIMIT = TABLE_DEPTH - 2;

  logic [COUNT_BITS-1:0] claims;
  logic [COUNT_BITS-1:0] count;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic                  read_pending;
  logic                  held_valid;
  logic [TABLE_BITS-1:0] held_word;
  logic                  held_clock;

  logic fifo_clear;
  logic bypass;
  logic to_held;
  logic write_go;
  logic read_go;
  logic leaves;
  logic held_load;

  // route a new word past the SRAMs only when nothing is queued ahead of it
  assign fifo_clear = (count == '0) & ~read_pending;
  assign bypass = word_valid & take & ~held_valid & fifo_clear;
  assign to_held = word_valid & ~bypass & fifo_clear & (~held_valid | take);
  assign write_go = word_valid & ~bypass & ~to_held;

  // read the head word when the next-word register is free and no write needs the port
  assign read_go = (count != '0) & ~held_valid & ~read_pending & ~write_go;

  assign memory_enable = write_go | read_go;
  assign memory_write = write_go;
  assign memory_address = write_go ? write_pointer : read_pointer;
  assign memory_write_data = word;

  // count words in setup and in the FIFO
  assign leaves = read_go | bypass | to_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claims <= '0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      claims <= claims + COUNT_BITS'(patch_enters) - COUNT_BITS'(leaves);
      count <= count + COUNT_BITS'(write_go) - COUNT_BITS'(read_go);
      write_pointer <= write_pointer + 6'(write_go);
      read_pointer <= read_pointer + 6'(read_go);
      read_pending <= read_go;
    end
  end

  assign room = (claims + COUNT_BITS'(patch_held)) <= COUNT_BITS'(ROOM_LIMIT);

  // next-word register
  assign held_load = read_pending | to_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (held_valid & ~take) | held_load;
    end
  end

  tess_clock_gate u_held_gate (
    .CLK  (clk),
    .ENA  (held_load),
    .SE   (scan_en),
    .GCLK (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= read_pending ? memory_read_data : word;
  end

  // offer the held word, else a word that may bypass
  assign next_valid = held_valid | (word_valid & fifo_clear);
  assign next_word = held_valid ? held_word : word;

  assign holds_word = (claims != '0) | held_valid;
  assign empty = (count == '0) & ~held_valid;

endmodule
