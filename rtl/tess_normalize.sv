// Divisor normalization
module tess_normalize (
  input  logic [6:0] segments,
  output logic [2:0] shift,
  output logic [5:0] divisor
);

  logic [6:0] shifted_4;
  logic [6:0] shifted_2;
  logic [6:0] shifted_1;

  // shift the leading one to bit 6
  assign shift[2] = segments[6:3] == 4'd0;
  assign shifted_4 = shift[2] ? {segments[2:0], 4'd0} : segments;
  assign shift[1] = shifted_4[6:5] == 2'd0;
  assign shifted_2 = shift[1] ? {shifted_4[4:0], 2'd0} : shifted_4;
  assign shift[0] = ~shifted_2[6];
  assign shifted_1 = shift[0] ? {shifted_2[5:0], 1'b0} : shifted_2;

  // the leading one is implied
  assign divisor = shifted_1[5:0];

endmodule
