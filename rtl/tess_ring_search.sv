// Ring search
module tess_ring_search (
  input  logic [12:0]          triangle,
  input  logic [415:0]         prefix,
  output logic [4:0]           ring,
  output logic [15:0][9:0]     partial,
  output logic                 overflow
);

  logic [32:1] reached;
  logic [31:1] select;

  // compare against every prefix sum
  always_comb begin
    for (int j = 1; j <= 32; j++) begin
      reached[j] = prefix[13 * j - 1 -: 13] <= triangle;
    end
  end

  // mark the last prefix sum reached
  always_comb begin
    for (int j = 1; j < 32; j++) begin
      select[j] = reached[j] & ~reached[j + 1];
    end
  end

  // encode the ring number
  always_comb begin
    ring = '0;
    for (int j = 1; j < 32; j++) begin
      ring = ring | ({5{select[j]}} & 5'(j));
    end
  end

  // The ring start is selected in pairs here and merged in the next stage, which has the room for it.
  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      partial[pair] = {10{select[2 * pair + 1]}} & prefix[26 * pair + 9 -: 10];
      if (pair < 15) begin
        partial[pair] = partial[pair] | ({10{select[2 * pair + 2]}} & prefix[26 * pair + 22 -: 10]);
      end
    end
  end

  // a triangle number beyond the patch total
  assign overflow = reached[32];

endmodule
