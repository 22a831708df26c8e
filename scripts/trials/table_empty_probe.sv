// Probe of the table's empty flag (not part of the flow or of CI; runs/30).
// Five words enter the table with the dispatcher not taking, then the dispatcher takes every other cycle. Prints
// each cycle in which tess_table's empty output is 1 while the read of the table's last word into the next-word
// register is still in flight (read_pending), which STATUS.TABLE_EMPTY ("the patch table holds no word") then shows
// one cycle later. On dc8a576's RTL it prints one such cycle.
// Run: iverilog -g2012 -o /tmp/probe rtl/tess_pkg.sv tb/models/asap7_clock_gate.v rtl/tess_clock_gate.sv \
//        rtl/tess_table.sv scripts/trials/table_empty_probe.sv && vvp -n /tmp/probe
module probe_empty;
  import tess_pkg::*;
  logic clk = 0, reset_n = 0;
  always #5 clk = ~clk;
  logic word_valid = 0, take = 0;
  logic [TABLE_BITS-1:0] word = '0;
  logic room, me, mw, nv, hw, empty;
  logic [5:0] ma;
  logic [TABLE_BITS-1:0] mwd, mrd, nw;
  logic [TABLE_BITS-1:0] mem [64];
  always_ff @(posedge clk) if (me) begin if (mw) mem[ma] <= mwd; else mrd <= mem[ma]; end
  tess_table dut (.clk, .reset_n, .scan_en(1'b0), .patch_held(1'b0), .patch_enters(1'b0), .room,
    .word_valid, .word, .memory_enable(me), .memory_write(mw), .memory_address(ma), .memory_write_data(mwd),
    .memory_read_data(mrd), .take, .next_valid(nv), .next_word(nw), .holds_word(hw), .empty);
  int bad = 0;
  always @(negedge clk) if (reset_n && empty && dut.read_pending) begin
    bad++; $display("edge-time %0t: empty=1 while read_pending=1 (count %0d, held_valid %0b)", $time, dut.count, dut.held_valid);
  end
  initial begin
    repeat (3) @(posedge clk); reset_n <= 1;
    // five words in with the dispatcher not taking
    for (int i = 0; i < 5; i++) begin @(posedge clk); word_valid <= 1; word <= TABLE_BITS'(i + 1); end
    @(posedge clk); word_valid <= 0;
    repeat (6) @(posedge clk);
    // take every other cycle until empty
    for (int i = 0; i < 16; i++) begin @(posedge clk); take <= nv & ~take; end
    @(posedge clk); take <= 0;
    repeat (4) @(posedge clk);
    $display("cycles with empty and a read in flight: %0d", bad);
    $finish;
  end
endmodule
