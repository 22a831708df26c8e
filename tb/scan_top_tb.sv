// Top scan shift testbench
`timescale 1ns / 1ps

module scan_top_tb;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] tile_scan_in;
  logic [63:0] tile_scan_out;

  tess_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b0),
    .axi_rst_n(1'b0),
    .patch_valid(1'b0),
    .patch_ready(),
    .patch_data(64'd0),
    .wave_valid(),
    .wave_ready(1'b0),
    .wave_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // watch each tile's segments, segment 4 * tile + chain
  `define SCAN_TILE_PORTS(tile) \
    assign tile_scan_in[4*tile +: 4] = dut.u_tile_``tile.scan_in; \
    assign tile_scan_out[4*tile +: 4] = dut.u_tile_``tile.scan_out;
  `SCAN_TILE_PORTS(0)
  `SCAN_TILE_PORTS(1)
  `SCAN_TILE_PORTS(2)
  `SCAN_TILE_PORTS(3)
  `SCAN_TILE_PORTS(4)
  `SCAN_TILE_PORTS(5)
  `SCAN_TILE_PORTS(6)
  `SCAN_TILE_PORTS(7)
  `SCAN_TILE_PORTS(8)
  `SCAN_TILE_PORTS(9)
  `SCAN_TILE_PORTS(10)
  `SCAN_TILE_PORTS(11)
  `SCAN_TILE_PORTS(12)
  `SCAN_TILE_PORTS(13)
  `SCAN_TILE_PORTS(14)
  `SCAN_TILE_PORTS(15)

  // both shift clocks at 5 ns, rising together
  always #2.5 clk = ~clk;
  always #2.5 axi_clk = ~axi_clk;

  int cycles = 1000;
  int seed = 1;
  int trace;
  string trace_name = "scan_top.trace";

  // Drive the next bits at the falling edge and sample 1 ns later, after they have passed the buffers, so that a
  // line holds the bits that the next rising edge takes in and what every port shows before that edge.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_name));
    void'($urandom(seed));
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "can't write %s", trace_name);
    $display("shifting %0d cycles into 8 chains", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      #1;
      $fwrite(trace, "%h %h %h %h\n", scan_in, scan_out, tile_scan_in, tile_scan_out);
      if (cycle % 10000 == 9999) $display("cycle %0d", cycle + 1);
    end
    $fclose(trace);
    $display("shift done");
    $finish;
  end
endmodule
