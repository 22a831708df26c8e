// Final remainder sign and zero test
module tess_divider_correction (
  input  logic [8:0]  sum,
  input  logic [8:0]  carry,
  input  logic [5:0]  divisor,
  input  logic [15:0] quotient,
  input  logic [15:0] quotient_less,
  output logic [15:0] truncated,
  output logic        exact
);

  logic [8:0] remainder;
  logic [8:0] divisor_negative;

  // resolve the redundant remainder
  assign remainder = sum + carry;
  assign divisor_negative = 9'd0 - {3'b001, divisor};

  // step back one unit when the remainder is negative
  assign truncated = remainder[8] ? quotient_less : quotient;
  assign exact = (remainder == 9'd0) | (remainder == divisor_negative);

endmodule
