// Tile four-state testbench
`timescale 1ns / 1ps

module xcheck_tile_tb;
  localparam int RESET_CYCLES = 4;
  localparam int FACTOR = 5;
  localparam int TRIANGLES = 37;
  localparam int DRAIN_CYCLES = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [12:0] in_triangle = '0;
  logic [511:0] in_table = '0;
  logic [3:0] scan_out;
  logic out_valid;
  logic [127:0] out_record;

  tess_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_triangle(in_triangle),
    .in_table(in_table),
    .out_valid(out_valid),
    .out_record(out_record)
  );

  // core clock, 938 ps
  always #0.469 clk = ~clk;

  // Return the table word of a patch: S(1) to S(32), then the factor, ID and base
  function automatic logic [511:0] table_word(int factor, int id, int base);
    int total;
    int prefix;
    logic [511:0] word;
    word = '0;
    total = (3 * factor * factor - (factor % 2)) / 2;
    for (int ring = 1; ring <= 32; ring++) begin
      prefix = 2 * ring <= factor ? 6 * ring * (factor - ring) : total;
      word[13*ring-13 +: 13] = 13'(prefix);
    end
    word[416 +: 7] = 7'(factor);
    word[423 +: 16] = 16'(id);
    word[439 +: 21] = 21'(base);
    return word;
  endfunction

  int errors = 0;
  int records = 0;
  bit checking = 1'b0;

  // Check the control output at every falling edge once the reset has ended
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) begin
        errors++;
        if (errors <= 10) $display("%t: out_valid is %b", $realtime, out_valid);
      end
      if (out_valid === 1'b1) records++;
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // hold the reset for its minimum length
    $display("reset for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // wait for the tile's reset rank, then issue one patch and let it drain
    repeat (2) @(negedge clk);
    $display("issuing a patch of factor %0d, %0d triangles", FACTOR, TRIANGLES);
    in_table = table_word(FACTOR, 1, 100);
    for (int triangle = 0; triangle < TRIANGLES; triangle++) begin
      in_valid = 1'b1;
      in_triangle = 13'(triangle);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_triangle = '0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("%0d records left the tile", records);
    if (records != TRIANGLES) begin
      $display("expected %0d records", TRIANGLES);
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d errors)", errors);
    end
    $finish;
  end
endmodule
