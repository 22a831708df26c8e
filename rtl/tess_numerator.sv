// Normalized numerators of one vertex
module tess_numerator (
  input  logic [1:0] side,
  input  logic [6:0] position,
  input  logic [6:0] gap,
  input  logic [6:0] segments,
  input  logic [2:0] shift,
  output logic [6:0] complement_u,
  output logic [6:0] complement_v
);

  logic [6:0] gap_u;
  logic [6:0] gap_v;

  // pick the gap between each numerator and the divisor
  always_comb begin
    case (side)
      2'd0: begin
        gap_u = position;
        gap_v = gap;
      end
      2'd1: begin
        gap_u = segments;
        gap_v = position;
      end
      default: begin
        gap_u = gap;
        gap_v = segments;
      end
    endcase
  end

  // shift with the divisor
  assign complement_u = gap_u << shift;
  assign complement_v = gap_v << shift;

endmodule
