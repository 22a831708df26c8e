// Side strip offsets
module tess_strip (
  input  logic [9:0]      triangle,
  input  logic [15:0][9:0] partial,
  input  logic [4:0]      ring,
  input  logic [6:0]      factor,
  output logic [6:0]      offset,
  output logic [6:0]      past_one,
  output logic [6:0]      past_two,
  output logic            below_one,
  output logic            below_two
);

  logic [9:0] start;
  logic [9:0] first_sum;
  logic [9:0] first_carry;
  logic [9:0] second_sum;
  logic [9:0] second_carry;
  logic [9:0] one_sum;
  logic [9:0] one_carry;
  logic [9:0] two_sum;
  logic [9:0] two_carry;
  logic [9:0] one_difference;
  logic [9:0] two_difference;

  // merge the ring start
  always_comb begin
    start = '0;
    for (int pair = 0; pair < 16; pair++) begin
      start = start | partial[pair];
    end
  end

  // offset on side 0, below one strip length
  assign offset = triangle[6:0] - start[6:0];

  // The offset less one and two strip lengths (m = 2n - 4r - 2) is summed in carry-save form, so that it does not wait for the offset.
  // Subtract m as t + ~start + ~2n + 4r + 4.
  assign first_sum = triangle ^ ~start ^ ~{2'b00, factor, 1'b0};
  assign first_carry = {(triangle[8:0] & ~start[8:0]) | (triangle[8:0] & ~{1'b0, factor, 1'b0}) | (~start[8:0] & ~{1'b0, factor, 1'b0}), 1'b0};
  assign one_sum = first_sum ^ first_carry ^ {3'b000, ring, 2'b11};
  assign one_carry = {(first_sum[8:0] & first_carry[8:0]) | (first_sum[8:0] & {2'b00, ring, 2'b11}) | (first_carry[8:0] & {2'b00, ring, 2'b11}), 1'b0};
  assign one_difference = one_sum + one_carry + 10'd1;

  // Subtract 2m as t + ~start + ~4n + 8r + 6.
  assign second_sum = triangle ^ ~start ^ ~{1'b0, factor, 2'b00};
  assign second_carry = {(triangle[8:0] & ~start[8:0]) | (triangle[8:0] & ~{factor, 2'b00}) | (~start[8:0] & ~{factor, 2'b00}), 1'b0};
  assign two_sum = second_sum ^ second_carry ^ {2'b00, ring, 3'b110};
  assign two_carry = {(second_sum[8:0] & second_carry[8:0]) | (second_sum[8:0] & {1'b0, ring, 3'b110}) | (second_carry[8:0] & {1'b0, ring, 3'b110}), 1'b0};
  assign two_difference = two_sum + two_carry;

  // low bits and signs of the differences
  assign past_one = one_difference[6:0];
  assign past_two = two_difference[6:0];
  assign below_one = one_difference[9];
  assign below_two = two_difference[9];

endmodule
