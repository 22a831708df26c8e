// Tile scan shift testbench
`timescale 1ns / 1ps

module scan_tile_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic out_valid;
  logic [127:0] out_record;

  tess_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_triangle(13'd0),
    .in_table(512'd0),
    .out_valid(out_valid),
    .out_record(out_record)
  );

  // shift clock, 5 ns
  always #2.5 clk = ~clk;

  int cycles = 1000;
  int seed = 1;
  int trace;
  string trace_name = "scan_tile.trace";

  // Drive the next bits at the falling edge and sample 1 ns later, after they have passed the buffers, so that a
  // line holds the bits that the next rising edge takes in and what every port shows before that edge.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_name));
    void'($urandom(seed));
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "can't write %s", trace_name);
    $display("shifting %0d cycles into 4 chains", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 4'($urandom);
      #1;
      $fwrite(trace, "%h %h\n", scan_in, scan_out);
      if (cycle % 1000 == 999) $display("cycle %0d", cycle + 1);
    end
    $fclose(trace);
    $display("shift done");
    $finish;
  end
endmodule
