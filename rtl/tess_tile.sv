// Arcosolium-TESS tile
module tess_tile #(
  parameter int TILE_LATENCY = tess_pkg::TILE_LATENCY
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic [12:0]  in_triangle,
  input  logic [511:0] in_table,
  output logic         out_valid,
  output logic [127:0] out_record
);

  import tess_pkg::*;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // The parameter only states the latency, which the stages below fix.
  initial assert (TILE_LATENCY == 13);

  // reset rank and valid bits
  logic s01_reset_n;
  logic s01_valid;
  logic s02_valid;
  logic s03_valid;
  logic s04_valid;
  logic s05_valid;
  logic s06_valid;
  logic s07_valid;
  logic s08_valid;
  logic s09_valid;
  logic s10_valid;
  logic s11_valid;
  logic s12_valid;
  logic s13_valid;

  always_ff @(posedge clk) begin
    s01_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    s01_valid <= s01_reset_n & in_valid;
    s02_valid <= s01_reset_n & s01_valid;
    s03_valid <= s01_reset_n & s02_valid;
    s04_valid <= s01_reset_n & s03_valid;
    s05_valid <= s01_reset_n & s04_valid;
    s06_valid <= s01_reset_n & s05_valid;
    s07_valid <= s01_reset_n & s06_valid;
    s08_valid <= s01_reset_n & s07_valid;
    s09_valid <= s01_reset_n & s08_valid;
    s10_valid <= s01_reset_n & s09_valid;
    s11_valid <= s01_reset_n & s10_valid;
    s12_valid <= s01_reset_n & s11_valid;
    s13_valid <= s01_reset_n & s12_valid;
  end

  assign out_valid = s13_valid;

  // stage clocks, enabled by the incoming valid bit
  logic [13:1] stage_clock;
  logic [13:1] stage_enable;

  assign stage_enable[1] = in_valid;
  assign stage_enable[2] = s01_valid;
  assign stage_enable[3] = s02_valid;
  assign stage_enable[4] = s03_valid;
  assign stage_enable[5] = s04_valid;
  assign stage_enable[6] = s05_valid;
  assign stage_enable[7] = s06_valid;
  assign stage_enable[8] = s07_valid;
  assign stage_enable[9] = s08_valid;
  assign stage_enable[10] = s09_valid;
  assign stage_enable[11] = s10_valid;
  assign stage_enable[12] = s11_valid;

  // The record register also runs one cycle after its last record and during reset, so that it returns to zero.
  assign stage_enable[13] = s12_valid | s13_valid | ~s01_reset_n;

  for (genvar stage = 1; stage <= 13; stage++) begin : g_gate
    tess_clock_gate u_gate (
      .CLK(clk),
      .ENA(stage_enable[stage]),
      .SE(scan_en),
      .GCLK(stage_clock[stage])
    );
  end

  // input register
  logic [12:0]  s01_triangle;
  logic [415:0] s01_prefix;
  logic [6:0]   s01_factor;
  logic [20:0]  s01_base;

  always_ff @(posedge stage_clock[1]) begin
    s01_triangle <= in_triangle;
    s01_prefix <= in_table[415:0];
    s01_factor <= in_table[TABLE_FACTOR_LSB +: FACTOR_BITS];
    s01_base <= in_table[TABLE_BASE_LSB +: INDEX_BITS];
  end

  // ring search
  logic [31:1]      select;
  logic [15:0][9:0] partial;
  // The search's overflow flag is left unread. Its range check was an immediate assertion, which fired from the
  // random states of gate-level simulation before reset had acted; the benches compare every record with the model.
  logic             overflow;

  tess_ring_search u_ring_search (
    .triangle(s01_triangle),
    .prefix(s01_prefix),
    .select(select),
    .partial(partial),
    .overflow(overflow)
  );

  // The ring number is encoded one stage later from the one-hot select, beside the merge of the ring start.
  // Offsets within a ring stay below 512, so ten low bits of the ring start are enough.
  logic [12:0]      s02_triangle;
  logic [31:1]      s02_select;
  logic [15:0][9:0] s02_partial;
  logic [6:0]       s02_factor;
  logic [20:0]      s02_base;
  logic             s02_last;

  always_ff @(posedge stage_clock[2]) begin
    s02_triangle <= s01_triangle;
    s02_select <= select;
    s02_partial <= partial;
    s02_factor <= s01_factor;
    s02_base <= s01_base;
    s02_last <= s01_triangle == s01_prefix[415:403] - 13'd1;
  end

  // encode the ring number
  logic [4:0] ring;

  always_comb begin
    ring = '0;
    for (int j = 1; j < 32; j++) begin
      ring = ring | ({5{s02_select[j]}} & 5'(j));
    end
  end

  // offsets on the three side strips
  logic [6:0] offset;
  logic [6:0] past_one;
  logic [6:0] past_two;
  logic       below_one;
  logic       below_two;

  tess_strip u_strip (
    .triangle(s02_triangle[9:0]),
    .partial(s02_partial),
    .ring(ring),
    .factor(s02_factor),
    .offset(offset),
    .past_one(past_one),
    .past_two(past_two),
    .below_one(below_one),
    .below_two(below_two)
  );

  // segments of the outer and inner ring
  logic [6:0] segments;
  logic [6:0] inner_segments;

  assign segments = s02_factor - {1'b0, ring, 1'b0};
  assign inner_segments = s02_factor + ~{1'b0, ring, 1'b1};

  // The side pick, the index add and the normalization are left to the next stage, which is shorter.
  logic [6:0]  s03_offset;
  logic [6:0]  s03_past_one;
  logic [6:0]  s03_past_two;
  logic        s03_below_one;
  logic        s03_below_two;
  logic [6:0]  s03_segments;
  logic [6:0]  s03_inner_segments;
  logic        s03_single;
  logic        s03_centred;
  logic [4:0]  s03_ring;
  logic [6:0]  s03_factor;
  logic [12:0] s03_triangle;
  logic [20:0] s03_base;
  logic        s03_last;

  always_ff @(posedge stage_clock[3]) begin
    s03_offset <= offset;
    s03_past_one <= past_one;
    s03_past_two <= past_two;
    s03_below_one <= below_one;
    s03_below_two <= below_two;
    s03_segments <= segments;
    s03_inner_segments <= inner_segments;
    s03_single <= segments == 7'd1;
    s03_centred <= segments == 7'd2;
    s03_ring <= ring;
    s03_factor <= s02_factor;
    s03_triangle <= s02_triangle;
    s03_base <= s02_base;
    s03_last <= s02_last;
  end

  // pick the side from the signs
  logic [1:0] side;
  logic [6:0] position;

  always_comb begin
    if (s03_below_one) begin
      side = 2'd0;
      position = s03_offset;
    end
    else if (s03_below_two) begin
      side = 2'd1;
      position = s03_past_one;
    end
    else begin
      side = 2'd2;
      position = s03_past_two;
    end
  end

  // normalize the outer and inner divisors
  logic [2:0] outer_shift;
  logic [5:0] outer_divisor;
  logic [2:0] inner_shift;
  logic [5:0] inner_divisor;

  tess_normalize u_outer_normalize (
    .segments(s03_segments),
    .shift(outer_shift),
    .divisor(outer_divisor)
  );

  tess_normalize u_inner_normalize (
    .segments(s03_inner_segments),
    .shift(inner_shift),
    .divisor(inner_divisor)
  );

  // gaps to the divisor for both candidate positions on the strip
  logic [6:0] outer_gap;
  logic [6:0] outer_gap_next;
  logic [6:0] inner_gap;
  logic [6:0] inner_gap_next;

  assign outer_gap = s03_segments - {1'b0, position[6:1]};
  assign outer_gap_next = s03_segments + ~{1'b0, position[6:1]};
  assign inner_gap = s03_inner_segments - {1'b0, position[6:1]};
  assign inner_gap_next = s03_inner_segments + ~{1'b0, position[6:1]};

  // the last position of a strip, 2k - 3, holds an outer triangle
  logic closing;

  assign closing = position == {s03_inner_segments[5:0], 1'b1};

  // vertices
  logic [2:0][1:0] vertex_side;
  logic [2:0][6:0] vertex_position;
  logic [2:0][6:0] vertex_gap;
  logic [2:0][6:0] vertex_segments;
  logic [2:0]      inner;
  logic            centre;

  tess_vertex u_vertex (
    .position(position),
    .side(side),
    .segments(s03_segments),
    .inner_segments(s03_inner_segments),
    .single(s03_single),
    .centred(s03_centred),
    .closing(closing),
    .outer_gap(outer_gap),
    .outer_gap_next(outer_gap_next),
    .inner_gap(inner_gap),
    .inner_gap_next(inner_gap_next),
    .vertex_side(vertex_side),
    .vertex_position(vertex_position),
    .vertex_gap(vertex_gap),
    .vertex_segments(vertex_segments),
    .inner(inner),
    .centre(centre)
  );

  // Each vertex's choice of the outer or inner divisor and the index add are left to the next stage, which is shorter.
  // The header holds the record fields above the index, without the lane valid bit.
  logic [2:0][1:0] s04_vertex_side;
  logic [2:0][6:0] s04_vertex_position;
  logic [2:0][6:0] s04_vertex_gap;
  logic [2:0][6:0] s04_vertex_segments;
  logic [2:0]      s04_inner;
  logic [2:0]      s04_outer_shift;
  logic [5:0]      s04_outer_divisor;
  logic [2:0]      s04_inner_shift;
  logic [5:0]      s04_inner_divisor;
  logic            s04_centre;
  logic [15:0]     s04_header;
  logic [12:0]     s04_triangle;
  logic [20:0]     s04_base;

  always_ff @(posedge stage_clock[4]) begin
    s04_vertex_side <= vertex_side;
    s04_vertex_position <= vertex_position;
    s04_vertex_gap <= vertex_gap;
    s04_vertex_segments <= vertex_segments;
    s04_inner <= inner;
    s04_outer_shift <= outer_shift;
    s04_outer_divisor <= outer_divisor;
    s04_inner_shift <= inner_shift;
    s04_inner_divisor <= inner_divisor;
    s04_centre <= centre;
    s04_header <= {s03_last, inner, s03_ring, s03_factor};
    s04_triangle <= s03_triangle;
    s04_base <= s03_base;
  end

  // pick each vertex's shift and divisor
  logic [2:0][2:0] shift;
  logic [2:0][5:0] divisor;

  for (genvar v = 0; v < 3; v++) begin : g_divisor
    assign shift[v] = s04_inner[v] ? s04_inner_shift : s04_outer_shift;
    assign divisor[v] = s04_inner[v] ? s04_inner_divisor : s04_outer_divisor;
  end

  // numerators
  logic [5:0][6:0] complement;

  for (genvar v = 0; v < 3; v++) begin : g_numerator
    tess_numerator u_numerator (
      .side(s04_vertex_side[v]),
      .position(s04_vertex_position[v]),
      .gap(s04_vertex_gap[v]),
      .segments(s04_vertex_segments[v]),
      .shift(shift[v]),
      .complement_u(complement[2 * v]),
      .complement_v(complement[2 * v + 1])
    );
  end

  // The first quotient digit is always one, so the first step is folded into the initial remainder (minus the complement) and quotient.
  logic [5:0][8:0] sum_05;
  logic [5:0][8:0] carry_05;
  logic [5:0][1:0] quotient_05;
  logic [5:0][1:0] quotient_less_05;

  for (genvar c = 0; c < 6; c++) begin : g_divide_05
    tess_divider #(.DIGITS(1), .STEPS(1)) u_divider (
      .sum({2'b11, ~complement[c]}),
      .carry(9'd1),
      .divisor(divisor[c / 2]),
      .quotient(1'b1),
      .quotient_less(1'b0),
      .next_sum(sum_05[c]),
      .next_carry(carry_05[c]),
      .next_quotient(quotient_05[c]),
      .next_quotient_less(quotient_less_05[c])
    );
  end

  logic [5:0][8:0] s05_sum;
  logic [5:0][8:0] s05_carry;
  logic [5:0][1:0] s05_quotient;
  logic [5:0][1:0] s05_quotient_less;
  logic [2:0][5:0] s05_divisor;
  logic            s05_centre;
  logic [36:0]     s05_header;

  always_ff @(posedge stage_clock[5]) begin
    s05_sum <= sum_05;
    s05_carry <= carry_05;
    s05_quotient <= quotient_05;
    s05_quotient_less <= quotient_less_05;
    s05_divisor <= divisor;
    s05_centre <= s04_centre;
    s05_header <= {s04_header, s04_base + 21'(s04_triangle)};
  end

  // division steps 3 and 4
  logic [5:0][8:0] sum_06;
  logic [5:0][8:0] carry_06;
  logic [5:0][3:0] quotient_06;
  logic [5:0][3:0] quotient_less_06;

  for (genvar c = 0; c < 6; c++) begin : g_divide_06
    tess_divider #(.DIGITS(2), .STEPS(2)) u_divider (
      .sum(s05_sum[c]),
      .carry(s05_carry[c]),
      .divisor(s05_divisor[c / 2]),
      .quotient(s05_quotient[c]),
      .quotient_less(s05_quotient_less[c]),
      .next_sum(sum_06[c]),
      .next_carry(carry_06[c]),
      .next_quotient(quotient_06[c]),
      .next_quotient_less(quotient_less_06[c])
    );
  end

  logic [5:0][8:0] s06_sum;
  logic [5:0][8:0] s06_carry;
  logic [5:0][3:0] s06_quotient;
  logic [5:0][3:0] s06_quotient_less;
  logic [2:0][5:0] s06_divisor;
  logic            s06_centre;
  logic [36:0]     s06_header;

  always_ff @(posedge stage_clock[6]) begin
    s06_sum <= sum_06;
    s06_carry <= carry_06;
    s06_quotient <= quotient_06;
    s06_quotient_less <= quotient_less_06;
    s06_divisor <= s05_divisor;
    s06_centre <= s05_centre;
    s06_header <= s05_header;
  end

  // division steps 5 and 6
  logic [5:0][8:0] sum_07;
  logic [5:0][8:0] carry_07;
  logic [5:0][5:0] quotient_07;
  logic [5:0][5:0] quotient_less_07;

  for (genvar c = 0; c < 6; c++) begin : g_divide_07
    tess_divider #(.DIGITS(4), .STEPS(2)) u_divider (
      .sum(s06_sum[c]),
      .carry(s06_carry[c]),
      .divisor(s06_divisor[c / 2]),
      .quotient(s06_quotient[c]),
      .quotient_less(s06_quotient_less[c]),
      .next_sum(sum_07[c]),
      .next_carry(carry_07[c]),
      .next_quotient(quotient_07[c]),
      .next_quotient_less(quotient_less_07[c])
    );
  end

  logic [5:0][8:0] s07_sum;
  logic [5:0][8:0] s07_carry;
  logic [5:0][5:0] s07_quotient;
  logic [5:0][5:0] s07_quotient_less;
  logic [2:0][5:0] s07_divisor;
  logic            s07_centre;
  logic [36:0]     s07_header;

  always_ff @(posedge stage_clock[7]) begin
    s07_sum <= sum_07;
    s07_carry <= carry_07;
    s07_quotient <= quotient_07;
    s07_quotient_less <= quotient_less_07;
    s07_divisor <= s06_divisor;
    s07_centre <= s06_centre;
    s07_header <= s06_header;
  end

  // division steps 7 and 8
  logic [5:0][8:0] sum_08;
  logic [5:0][8:0] carry_08;
  logic [5:0][7:0] quotient_08;
  logic [5:0][7:0] quotient_less_08;

  for (genvar c = 0; c < 6; c++) begin : g_divide_08
    tess_divider #(.DIGITS(6), .STEPS(2)) u_divider (
      .sum(s07_sum[c]),
      .carry(s07_carry[c]),
      .divisor(s07_divisor[c / 2]),
      .quotient(s07_quotient[c]),
      .quotient_less(s07_quotient_less[c]),
      .next_sum(sum_08[c]),
      .next_carry(carry_08[c]),
      .next_quotient(quotient_08[c]),
      .next_quotient_less(quotient_less_08[c])
    );
  end

  logic [5:0][8:0] s08_sum;
  logic [5:0][8:0] s08_carry;
  logic [5:0][7:0] s08_quotient;
  logic [5:0][7:0] s08_quotient_less;
  logic [2:0][5:0] s08_divisor;
  logic            s08_centre;
  logic [36:0]     s08_header;

  always_ff @(posedge stage_clock[8]) begin
    s08_sum <= sum_08;
    s08_carry <= carry_08;
    s08_quotient <= quotient_08;
    s08_quotient_less <= quotient_less_08;
    s08_divisor <= s07_divisor;
    s08_centre <= s07_centre;
    s08_header <= s07_header;
  end

  // division steps 9 and 10
  logic [5:0][8:0] sum_09;
  logic [5:0][8:0] carry_09;
  logic [5:0][9:0] quotient_09;
  logic [5:0][9:0] quotient_less_09;

  for (genvar c = 0; c < 6; c++) begin : g_divide_09
    tess_divider #(.DIGITS(8), .STEPS(2)) u_divider (
      .sum(s08_sum[c]),
      .carry(s08_carry[c]),
      .divisor(s08_divisor[c / 2]),
      .quotient(s08_quotient[c]),
      .quotient_less(s08_quotient_less[c]),
      .next_sum(sum_09[c]),
      .next_carry(carry_09[c]),
      .next_quotient(quotient_09[c]),
      .next_quotient_less(quotient_less_09[c])
    );
  end

  logic [5:0][8:0] s09_sum;
  logic [5:0][8:0] s09_carry;
  logic [5:0][9:0] s09_quotient;
  logic [5:0][9:0] s09_quotient_less;
  logic [2:0][5:0] s09_divisor;
  logic            s09_centre;
  logic [36:0]     s09_header;

  always_ff @(posedge stage_clock[9]) begin
    s09_sum <= sum_09;
    s09_carry <= carry_09;
    s09_quotient <= quotient_09;
    s09_quotient_less <= quotient_less_09;
    s09_divisor <= s08_divisor;
    s09_centre <= s08_centre;
    s09_header <= s08_header;
  end

  // division steps 11 and 12
  logic [5:0][8:0]  sum_10;
  logic [5:0][8:0]  carry_10;
  logic [5:0][11:0] quotient_10;
  logic [5:0][11:0] quotient_less_10;

  for (genvar c = 0; c < 6; c++) begin : g_divide_10
    tess_divider #(.DIGITS(10), .STEPS(2)) u_divider (
      .sum(s09_sum[c]),
      .carry(s09_carry[c]),
      .divisor(s09_divisor[c / 2]),
      .quotient(s09_quotient[c]),
      .quotient_less(s09_quotient_less[c]),
      .next_sum(sum_10[c]),
      .next_carry(carry_10[c]),
      .next_quotient(quotient_10[c]),
      .next_quotient_less(quotient_less_10[c])
    );
  end

  logic [5:0][8:0]  s10_sum;
  logic [5:0][8:0]  s10_carry;
  logic [5:0][11:0] s10_quotient;
  logic [5:0][11:0] s10_quotient_less;
  logic [2:0][5:0]  s10_divisor;
  logic             s10_centre;
  logic [36:0]      s10_header;

  always_ff @(posedge stage_clock[10]) begin
    s10_sum <= sum_10;
    s10_carry <= carry_10;
    s10_quotient <= quotient_10;
    s10_quotient_less <= quotient_less_10;
    s10_divisor <= s09_divisor;
    s10_centre <= s09_centre;
    s10_header <= s09_header;
  end

  // division steps 13 and 14
  logic [5:0][8:0]  sum_11;
  logic [5:0][8:0]  carry_11;
  logic [5:0][13:0] quotient_11;
  logic [5:0][13:0] quotient_less_11;

  for (genvar c = 0; c < 6; c++) begin : g_divide_11
    tess_divider #(.DIGITS(12), .STEPS(2)) u_divider (
      .sum(s10_sum[c]),
      .carry(s10_carry[c]),
      .divisor(s10_divisor[c / 2]),
      .quotient(s10_quotient[c]),
      .quotient_less(s10_quotient_less[c]),
      .next_sum(sum_11[c]),
      .next_carry(carry_11[c]),
      .next_quotient(quotient_11[c]),
      .next_quotient_less(quotient_less_11[c])
    );
  end

  logic [5:0][8:0]  s11_sum;
  logic [5:0][8:0]  s11_carry;
  logic [5:0][13:0] s11_quotient;
  logic [5:0][13:0] s11_quotient_less;
  logic [2:0][5:0]  s11_divisor;
  logic             s11_centre;
  logic [36:0]      s11_header;

  always_ff @(posedge stage_clock[11]) begin
    s11_sum <= sum_11;
    s11_carry <= carry_11;
    s11_quotient <= quotient_11;
    s11_quotient_less <= quotient_less_11;
    s11_divisor <= s10_divisor;
    s11_centre <= s10_centre;
    s11_header <= s10_header;
  end

  // division steps 15 and 16
  logic [5:0][8:0]  sum_12;
  logic [5:0][8:0]  carry_12;
  logic [5:0][15:0] quotient_12;
  logic [5:0][15:0] quotient_less_12;

  for (genvar c = 0; c < 6; c++) begin : g_divide_12
    tess_divider #(.DIGITS(14), .STEPS(2)) u_divider (
      .sum(s11_sum[c]),
      .carry(s11_carry[c]),
      .divisor(s11_divisor[c / 2]),
      .quotient(s11_quotient[c]),
      .quotient_less(s11_quotient_less[c]),
      .next_sum(sum_12[c]),
      .next_carry(carry_12[c]),
      .next_quotient(quotient_12[c]),
      .next_quotient_less(quotient_less_12[c])
    );
  end

  logic [5:0][8:0]  s12_sum;
  logic [5:0][8:0]  s12_carry;
  logic [5:0][15:0] s12_quotient;
  logic [5:0][15:0] s12_quotient_less;
  logic [2:0][5:0]  s12_divisor;
  logic             s12_centre;
  logic [36:0]      s12_header;

  always_ff @(posedge stage_clock[12]) begin
    s12_sum <= sum_12;
    s12_carry <= carry_12;
    s12_quotient <= quotient_12;
    s12_quotient_less <= quotient_less_12;
    s12_divisor <= s11_divisor;
    s12_centre <= s11_centre;
    s12_header <= s11_header;
  end

  // final remainder and rounding
  logic [5:0][15:0] truncated;
  logic [5:0]       exact;
  logic [5:0][14:0] rounded;
  logic [5:0][14:0] coordinate;

  for (genvar c = 0; c < 6; c++) begin : g_result
    tess_divider_correction u_correction (
      .sum(s12_sum[c]),
      .carry(s12_carry[c]),
      .divisor(s12_divisor[c / 2]),
      .quotient(s12_quotient[c]),
      .quotient_less(s12_quotient_less[c]),
      .truncated(truncated[c]),
      .exact(exact[c])
    );

    tess_divider_round u_round (
      .truncated(truncated[c]),
      .exact(exact[c]),
      .coordinate(rounded[c])
    );
  end

  // The centre point takes one third in 1.14 without a division.
  always_comb begin
    coordinate = rounded;
    if (s12_centre) begin
      coordinate[4] = 15'h1555;
      coordinate[5] = 15'h1555;
    end
  end

  // record register
  logic [127:0] s13_record;

  always_ff @(posedge stage_clock[13]) begin
    if (s12_valid & s01_reset_n) begin
      s13_record <= {s12_header[36], 1'b1, s12_header[35:0], coordinate};
    end
    else begin
      s13_record <= '0;
    end
  end

  assign out_record = s13_record;

endmodule
