// Patch table FIFO, write wait registers and next-word register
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

  // words that wait for the port while the next-word register's read has it
  localparam int WAIT_DEPTH = 3;
  localparam int WAIT_BITS = 2;

  logic [COUNT_BITS-1:0] claims;
  logic [COUNT_BITS-1:0] count;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic                  read_pending;
  logic                  held_valid;
  logic [TABLE_BITS-1:0] held_word;
  logic                  held_clock;

  logic [WAIT_BITS-1:0]  wait_count;
  logic [WAIT_BITS-1:0]  wait_head;
  logic [WAIT_BITS-1:0]  wait_tail;
  logic [WAIT_DEPTH-1:0][TABLE_BITS-1:0] wait_word;
  logic [WAIT_DEPTH-1:0] wait_clock;
  logic [TABLE_BITS-1:0] wait_head_word;

  logic sram_clear;
  logic wait_empty;
  logic wait_full;
  logic fifo_clear;
  logic bypass;
  logic to_held;
  logic store;
  logic wait_to_held;
  logic wait_write;
  logic direct_write;
  logic wait_push;
  logic wait_pop;
  logic write_go;
  logic read_go;
  logic leaves;
  logic held_load;

  // the queue runs oldest first through the SRAMs, the wait registers and then the arriving word
  assign sram_clear = (count == '0) & ~read_pending;
  assign wait_empty = wait_count == '0;
  assign wait_full = wait_count == WAIT_BITS'(WAIT_DEPTH);
  assign fifo_clear = sram_clear & wait_empty;

  // route a new word past the SRAMs only when nothing is queued ahead of it
  assign bypass = word_valid & take & ~held_valid & fifo_clear;
  assign to_held = word_valid & ~bypass & fifo_clear & (~held_valid | take);
  assign store = word_valid & ~bypass & ~to_held;
  assign wait_to_held = sram_clear & ~wait_empty & (~held_valid | take);

  // the read that refills the next-word register has the port as the register empties, unless a word arrives with
  // every wait register held
  assign read_go = (count != '0) & (~held_valid | take) & ~read_pending & ~(wait_full & word_valid);

  // otherwise the oldest waiting word is written, else the arriving word, which waits behind any others
  assign wait_write = ~read_go & ~wait_empty & ~wait_to_held;
  assign direct_write = ~read_go & wait_empty & store;
  assign write_go = wait_write | direct_write;
  assign wait_push = store & ~direct_write;
  assign wait_pop = wait_write | wait_to_held;

  assign memory_enable = write_go | read_go;
  assign memory_write = write_go;
  assign memory_address = write_go ? write_pointer : read_pointer;
  // Writes take the oldest waiting word whenever one waits, so the data select is registered state and not the late
  // port arbitration.
  assign memory_write_data = wait_empty ? word : wait_head_word;

  // count words in setup, in the wait registers and in the FIFO
  assign leaves = read_go | bypass | to_held | wait_to_held;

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

  // write wait registers, a circular buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= '0;
      wait_head <= '0;
      wait_tail <= '0;
    end else begin
      wait_count <= wait_count + WAIT_BITS'(wait_push) - WAIT_BITS'(wait_pop);
      if (wait_push) wait_tail <= (wait_tail == WAIT_BITS'(WAIT_DEPTH - 1)) ? '0 : wait_tail + 1'b1;
      if (wait_pop) wait_head <= (wait_head == WAIT_BITS'(WAIT_DEPTH - 1)) ? '0 : wait_head + 1'b1;
    end
  end

  // The tail entry loads every arriving word that the FIFO may queue, whether or not it is pushed, so that the gate's
  // enable comes from registers. The tail entry is free, or is the head being popped in that cycle when all are held.
  for (genvar entry = 0; entry < WAIT_DEPTH; entry++) begin : g_wait
    tess_clock_gate u_wait_gate (
      .CLK  (clk),
      .ENA  (word_valid & ~fifo_clear & (wait_tail == WAIT_BITS'(entry))),
      .SE   (scan_en),
      .GCLK (wait_clock[entry])
    );

    always_ff @(posedge wait_clock[entry]) begin
      wait_word[entry] <= word;
    end
  end

  always_comb begin
    wait_head_word = wait_word[0];
    for (int entry = 1; entry < WAIT_DEPTH; entry++)
      if (wait_head == WAIT_BITS'(entry)) wait_head_word = wait_word[entry];
  end

  // next-word register
  assign held_load = read_pending | to_held | wait_to_held;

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
    held_word <= read_pending ? memory_read_data : (wait_empty ? word : wait_head_word);
  end

  // offer the held word, else a word that may bypass
  assign next_valid = held_valid | (word_valid & fifo_clear);
  assign next_word = held_valid ? held_word : word;

  // a word being read from the SRAM is neither counted nor held yet
  assign holds_word = (claims != '0) | read_pending | held_valid;
  assign empty = sram_clear & ~held_valid & wait_empty;

endmodule
