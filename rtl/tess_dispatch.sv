// Wave dispatcher and broadcast register
module tess_dispatch
  import tess_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     next_valid,
  input  logic [TABLE_BITS-1:0]    next_word,
  output logic                     take,

  input  logic                     credit_return,

  output logic [TABLE_BITS-1:0]    broadcast,
  output logic [LANES-1:0]         lane_valid,
  output logic [TRIANGLE_BITS-1:0] lane_triangle [LANES],

  output logic                     issued,
  output logic [6:0]               issued_wave,
  output logic [4:0]               issued_count,

  output logic                     active,
  output logic                     staging_empty,
  output logic                     staging_full
);

  localparam int CREDIT_BITS = 8;
  localparam int TOTAL_LSB = TRIANGLE_BITS * (PREFIX_COUNT - 1);

  logic [TRIANGLE_BITS-1:0] remaining;
  logic [TRIANGLE_BITS-1:0] base;
  logic [6:0]               wave;
  logic                     phase;
  logic [CREDIT_BITS-1:0]   credits;
  logic                     broadcast_clock;

  logic                     slot;
  logic                     more;
  logic                     issue;
  logic [TRIANGLE_BITS-1:0] issue_remaining;
  logic [TRIANGLE_BITS-1:0] issue_base;
  logic [TRIANGLE_BITS-1:0] next_total;

  // issue only with a credit, at an edge whose parity matches the wave's bank
  assign slot = (credits != '0) & (phase == wave[0]);
  assign more = remaining != '0;
  assign take = slot & ~more & next_valid;
  assign issue = (slot & more) | take;

  // start a new patch at triangle 0, else continue the current one
  assign next_total = next_word[TOTAL_LSB +: TRIANGLE_BITS];
  assign issue_remaining = take ? next_total : remaining;
  assign issue_base = take ? '0 : base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= '0;
      base <= '0;
      wave <= '0;
      phase <= 1'b0;
      credits <= CREDIT_BITS'(STAGING_WAVES);
    end else begin
      if (issue) begin
        remaining <= (issue_remaining > TRIANGLE_BITS'(TILES)) ? issue_remaining - TRIANGLE_BITS'(TILES) : '0;
        base <= issue_base + TRIANGLE_BITS'(TILES);
      end
      wave <= wave + 7'(issue);
      phase <= ~phase;
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] <= issue & (l < TILES) & (issue_remaining > TRIANGLE_BITS'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_triangle[l] <= issue_base + TRIANGLE_BITS'(l);
    end
  end

  // broadcast register, loaded with the first wave of each patch
  tess_clock_gate u_broadcast_gate (
    .CLK  (clk),
    .ENA  (take),
    .SE   (scan_en),
    .GCLK (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    broadcast <= next_word;
  end

  // issued wave for the staging write and the counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
      issued_count <= '0;
    end else begin
      issued <= issue;
      issued_count <= issue ? ((issue_remaining > TRIANGLE_BITS'(TILES)) ? 5'(TILES) : 5'(issue_remaining)) : '0;
    end
  end

  always_ff @(posedge clk) begin
    issued_wave <= wave;
  end

  assign active = more;
  assign staging_empty = credits == CREDIT_BITS'(STAGING_WAVES);
  assign staging_full = credits == '0;

endmodule
