// Arcosolium-TESS reference functions
package tess_model_pkg;

  localparam int MAX_FACTOR = 64;
  localparam int PREFIX_COUNT = 32;
  localparam int LANES = 16;
  localparam int ONE = 1 << 14;
  localparam logic [14:0] CENTRE_COORDINATE = 15'h1555;

  // rings and prefix sums

  function automatic int total(int n);
    return (3 * n * n) / 2;
  endfunction

  function automatic int prefix_sum(int n, int r);
    if (r <= n / 2) begin
      return 6 * r * (n - r);
    end
    return total(n);
  endfunction

  function automatic int ring_of(int n, int t);
    int r = 0;
    for (int j = 1; j <= PREFIX_COUNT; j++) begin
      if (prefix_sum(n, j) <= t) begin
        r++;
      end
    end
    return r;
  endfunction

  function automatic int waves_of(int n);
    return (total(n) + LANES - 1) / LANES;
  endfunction

  // patch word

  function automatic logic [63:0] patch_word(int id, int base, int factor, int reserved = 0);
    logic [63:0] word = '0;
    word[15:0] = id[15:0];
    word[36:16] = base[20:0];
    word[43:37] = factor[6:0];
    word[63:44] = reserved[19:0];
    return word;
  endfunction

  function automatic int patch_factor(logic [63:0] word);
    int factor = int'(word[43:37]);
    return factor > MAX_FACTOR ? MAX_FACTOR : factor;
  endfunction

  function automatic bit patch_culled(logic [63:0] word);
    return word[43:37] == 7'd0;
  endfunction

  function automatic bit patch_clamped(logic [63:0] word);
    return int'(word[43:37]) > MAX_FACTOR;
  endfunction

  function automatic bit patch_reserved_error(logic [63:0] word);
    return word[63:44] != '0;
  endfunction

  // table word

  function automatic logic [511:0] table_of(int n, int id, int base);
    logic [511:0] word = '0;
    for (int j = 1; j <= PREFIX_COUNT; j++) begin
      word[13 * j - 13 +: 13] = 13'(prefix_sum(n, j));
    end
    word[422:416] = n[6:0];
    word[438:423] = id[15:0];
    word[459:439] = base[20:0];
    return word;
  endfunction

  // rounded quotient x / k in unsigned 1.14, ties to even
  function automatic logic [14:0] quotient(int x, int k);
    int scaled = x * ONE;
    int whole = scaled / k;
    int remainder = scaled % k;
    if (2 * remainder > k || (2 * remainder == k && whole % 2 == 1)) begin
      whole++;
    end
    return 15'(whole);
  endfunction

  // ring coordinates (u, v) of position a on side s of a ring of k segments
  function automatic logic [29:0] vertex_of(int side, int a, int k);
    logic [14:0] u;
    logic [14:0] v;
    if (k == 0) begin
      return {CENTRE_COORDINATE, CENTRE_COORDINATE};
    end
    case (side)
      0: begin
        u = quotient(k - a, k);
        v = quotient(a, k);
      end
      1: begin
        u = quotient(0, k);
        v = quotient(k - a, k);
      end
      default: begin
        u = quotient(a, k);
        v = quotient(0, k);
      end
    endcase
    return {v, u};
  endfunction

  // record of triangle t of a patch
  function automatic logic [127:0] record_of(int n, int base, int t);
    logic [127:0] word = '0;
    int r = ring_of(n, t);
    int k = n - 2 * r;
    int offset = t - prefix_sum(n, r);
    int strip = 2 * (k - 1);
    int side;
    int position;
    int i;
    int j;

    // take the single triangle of a ring of one segment
    if (k == 1) begin
      word[29:0] = vertex_of(0, 0, 1);
      word[59:30] = vertex_of(1, 0, 1);
      word[89:60] = vertex_of(2, 0, 1);
    end else begin
      side = offset / strip;
      position = offset - side * strip;

      // pick an outer or an inner triangle of the strip
      if (position % 2 == 0 || position == 2 * k - 3) begin
        i = (position + 1) / 2;
        word[29:0] = vertex_of(side, i, k);
        word[59:30] = vertex_of(side, i + 1, k);
        word[89:60] = vertex_of(side, i < k - 2 ? i : k - 2, k - 2);
        word[125:123] = 3'b100;
      end else begin
        j = position / 2;
        word[29:0] = vertex_of(side, j + 1, k - 2);
        word[59:30] = vertex_of(side, j, k - 2);
        word[89:60] = vertex_of(side, j + 1, k);
        word[125:123] = 3'b011;
      end
    end

    // fill the patch fields
    word[110:90] = 21'(base + t);
    word[117:111] = n[6:0];
    word[122:118] = r[4:0];
    word[126] = 1'b1;
    word[127] = t == total(n) - 1;
    return word;
  endfunction

  // wave i of a patch, lane l at bits [128 l +: 128]
  function automatic logic [2047:0] wave_of(int n, int base, int wave);
    logic [2047:0] word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (LANES * wave + lane < total(n)) begin
        word[128 * lane +: 128] = record_of(n, base, LANES * wave + lane);
      end
    end
    return word;
  endfunction

  // field names for mismatch reports
  function automatic string record_field(int bit_index);
    if (bit_index < 90) begin
      return $sformatf("vertex %0d %s", bit_index / 30, (bit_index % 30) < 15 ? "u" : "v");
    end
    if (bit_index < 111) begin
      return "output index";
    end
    if (bit_index < 118) begin
      return "factor";
    end
    if (bit_index < 123) begin
      return "ring";
    end
    if (bit_index < 126) begin
      return $sformatf("inner flag %0d", bit_index - 123);
    end
    return bit_index == 126 ? "lane valid" : "last";
  endfunction

  function automatic string record_difference(logic [127:0] expected, logic [127:0] got);
    string text = "";
    int previous = -1;
    for (int b = 0; b < 128; b++) begin
      if (expected[b] !== got[b] && record_field(b) != (previous >= 0 ? record_field(previous) : "")) begin
        text = {text, text == "" ? "" : ", ", record_field(b)};
        previous = b;
      end
    end
    return text;
  endfunction

endpackage
