// Patch setup, ring prefix sums
module tess_setup
  import tess_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   patch_enters,
  input  logic [15:0]            patch_id,
  input  logic [INDEX_BITS-1:0]  patch_base,
  input  logic [FACTOR_BITS-1:0] patch_factor,
  output logic                   word_valid,
  output logic [TABLE_BITS-1:0]  word
);

  localparam int SUM_BITS = TRIANGLE_BITS;

  logic                   first_valid;
  logic [FACTOR_BITS-1:0] first_factor;
  logic [SUM_BITS-1:0]    first_total;
  logic [PREFIX_COUNT-1:0] first_inner;
  logic [15:0]            first_id;
  logic [INDEX_BITS-1:0]  first_base;

  logic [2*FACTOR_BITS-1:0] square;
  logic [SUM_BITS-1:0]      total;
  logic [TABLE_BITS-1:0]    word_next;
  logic                     word_clock;

  // compute the patch total 1.5 n^2, rounded down for odd n
  assign square = patch_factor * patch_factor;
  assign total = SUM_BITS'((3 * 32'(square) - 32'(patch_factor[0])) >> 1);

  // first stage: total and the rings that lie inside the patch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= patch_enters;
    end
  end

  always_ff @(posedge clk) begin
    first_factor <= patch_factor;
    first_total <= total;
    first_id <= patch_id;
    first_base <= patch_base;
    for (int r = 1; r <= PREFIX_COUNT; r++) begin
      first_inner[r-1] <= ((FACTOR_BITS+1)'(2 * r) <= {1'b0, patch_factor});
    end
  end

  // second stage: S(r) = 6r(n - r) inside the patch, the total beyond it
  always_comb begin
    word_next = '0;
    for (int r = 1; r <= PREFIX_COUNT; r++) begin
      word_next[SUM_BITS*(r-1) +: SUM_BITS] = first_inner[r-1]
          ? SUM_BITS'(first_factor * (6 * r)) - SUM_BITS'(6 * r * r)
          : first_total;
    end
    word_next[TABLE_FACTOR_LSB +: FACTOR_BITS] = first_factor;
    word_next[TABLE_ID_LSB +: 16] = first_id;
    word_next[TABLE_BITS-1:TABLE_BASE_LSB] = (TABLE_BITS-TABLE_BASE_LSB)'(first_base);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= first_valid;
    end
  end

  tess_clock_gate u_word_gate (
    .CLK  (clk),
    .ENA  (first_valid),
    .SE   (scan_en),
    .GCLK (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= word_next;
  end

endmodule
