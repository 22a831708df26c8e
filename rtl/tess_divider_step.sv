// Radix-2 division step with a carry-save remainder
module tess_divider_step #(
  parameter int DIGITS = 1
) (
  input  logic [8:0]        sum,
  input  logic [8:0]        carry,
  input  logic [5:0]        divisor,
  input  logic [DIGITS-1:0] quotient,
  input  logic [DIGITS-1:0] quotient_less,
  output logic [8:0]        next_sum,
  output logic [8:0]        next_carry,
  output logic [DIGITS:0]   next_quotient,
  output logic [DIGITS:0]   next_quotient_less
);

  logic [3:0] estimate;
  logic       digit_zero;
  logic       digit_positive;
  logic       digit_negative;
  logic [8:0] twice_sum;
  logic [8:0] twice_carry;
  logic [8:0] addend;

  // select the digit from the leading bits of twice the remainder
  assign estimate = sum[8:5] + carry[8:5];
  assign digit_zero = estimate == 4'b1111;
  assign digit_positive = ~estimate[3];
  assign digit_negative = estimate[3] & ~digit_zero;

  // subtract the digit times the divisor in carry-save form
  assign twice_sum = {sum[7:0], 1'b0};
  assign twice_carry = {carry[7:0], 1'b0};
  assign addend = ({9{digit_positive}} & ~{3'b001, divisor}) | ({9{digit_negative}} & {3'b001, divisor});
  assign next_sum = twice_sum ^ twice_carry ^ addend;
  assign next_carry = {(twice_sum[7:0] & twice_carry[7:0]) | (twice_sum[7:0] & addend[7:0]) | (twice_carry[7:0] & addend[7:0]), digit_positive};

  // convert the digits on the fly
  always_comb begin
    if (digit_positive) begin
      next_quotient = {quotient, 1'b1};
      next_quotient_less = {quotient, 1'b0};
    end
    else if (digit_zero) begin
      next_quotient = {quotient, 1'b0};
      next_quotient_less = {quotient_less, 1'b1};
    end
    else begin
      next_quotient = {quotient_less, 1'b1};
      next_quotient_less = {quotient_less, 1'b0};
    end
  end

endmodule
