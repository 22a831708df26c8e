// Ring search
module tess_ring_search (
  input  logic [12:0]          triangle,
  input  logic [415:0]         prefix,
  output logic [31:1]          select,
  output logic [15:0][9:0]     partial,
  output logic                 overflow
);

  logic [32:1] reached;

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

  // select the ring start in pairs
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
