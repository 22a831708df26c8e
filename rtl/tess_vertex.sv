// Triangle vertices on the strip
module tess_vertex (
  input  logic [6:0]      position,
  input  logic [1:0]      side,
  input  logic [6:0]      segments,
  input  logic [6:0]      inner_segments,
  input  logic            single,
  input  logic            centred,
  input  logic            closing,
  input  logic [6:0]      outer_gap,
  input  logic [6:0]      outer_gap_next,
  input  logic [6:0]      inner_gap,
  input  logic [6:0]      inner_gap_next,
  output logic [2:0][1:0] vertex_side,
  output logic [2:0][6:0] vertex_position,
  output logic [2:0][6:0] vertex_gap,
  output logic [2:0][6:0] vertex_segments,
  output logic [2:0]      inner,
  output logic            centre
);

  logic       odd;
  logic       inward;
  logic [5:0] half;
  logic [6:0] half_next;

  // decode the strip position
  assign odd = position[0];
  assign half = position[6:1];
  assign inward = odd & ~closing;
  assign half_next = {1'b0, half} + 7'd1;

  // place the vertices on the outer and inner sides
  always_comb begin
    if (single) begin
      for (int v = 0; v < 3; v++) begin
        vertex_side[v] = 2'(v);
        vertex_position[v] = '0;
        vertex_gap[v] = 7'd1;
        vertex_segments[v] = 7'd1;
      end
      inner = '0;
    end
    else if (inward) begin
      vertex_side = {3{side}};
      vertex_position[0] = half_next;
      vertex_position[1] = {1'b0, half};
      vertex_position[2] = half_next;
      vertex_gap[0] = inner_gap_next;
      vertex_gap[1] = inner_gap;
      vertex_gap[2] = outer_gap_next;
      vertex_segments[0] = inner_segments;
      vertex_segments[1] = inner_segments;
      vertex_segments[2] = segments;
      inner = 3'b011;
    end
    else begin
      vertex_side = {3{side}};
      vertex_position[0] = odd ? half_next : {1'b0, half};
      vertex_position[1] = closing ? segments : half_next;
      vertex_position[2] = {1'b0, half};
      vertex_gap[0] = odd ? outer_gap_next : outer_gap;
      vertex_gap[1] = closing ? 7'd0 : outer_gap_next;
      vertex_gap[2] = inner_gap;
      vertex_segments[0] = segments;
      vertex_segments[1] = segments;
      vertex_segments[2] = inner_segments;
      inner = 3'b100;
    end
  end

  // the inner ring of a two-segment ring is the centre point
  assign centre = centred & ~inward;

endmodule
