// Reset distribution
module tess_reset
  import tess_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  output logic                 north_reset_n,
  output logic                 south_reset_n,
  output logic [TILES/2-1:0]   column_reset_n,
  output logic                 axi_reset_n
);

  logic pin_reset_n;

  // sample the core reset pin
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
  end

  // drive one rank for each region
  always_ff @(posedge clk) begin
    north_reset_n <= pin_reset_n;
    south_reset_n <= pin_reset_n;
  end

  // drive one rank for each tile column
  always_ff @(posedge clk) begin
    for (int c = 0; c < TILES / 2; c++) begin
      column_reset_n[c] <= pin_reset_n;
    end
  end

  // sample the AXI reset pin
  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_rst_n;
  end

endmodule
