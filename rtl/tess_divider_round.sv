// Round to nearest even in 1.14
module tess_divider_round (
  input  logic [15:0] truncated,
  input  logic        exact,
  output logic [14:0] coordinate
);

  logic increment;

  assign increment = truncated[0] & (~exact | truncated[1]);
  assign coordinate = truncated[15:1] + 15'(increment);

endmodule
