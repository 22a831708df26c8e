// Arcosolium-TESS tile testbench
`timescale 1ns / 1ps

module tess_tile_tb;
  import tess_model_pkg::*;

  localparam int LATENCY = tess_pkg::TILE_LATENCY;
  localparam int RESET_CYCLES = 6;
  localparam int MAX_ERRORS = 20;
  localparam int RECORD_VECTORS = 16384;
  localparam int TABLE_VECTORS = 64;
  localparam int PATCH_VECTORS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic in_valid = 1'b0;
  logic [12:0] in_triangle = '0;
  logic [511:0] in_table = '0;
  logic out_valid;
  logic [127:0] out_record;

  tess_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_triangle(in_triangle),
    .in_table(in_table),
    .out_valid(out_valid),
    .out_record(out_record)
  );

  // clock
  real period_ns = 0.938;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // scoreboard, keyed by the cycle in which the triangle was driven
  logic [127:0] expected [int];
  int expected_factor [int];
  int expected_triangle [int];
  bit optional [int];

  bit checking = 1'b0;
  int first_input = -1;
  int latency = 0;
  int exempt_from = -1;
  int exempt_to = -1;
  int checked = 0;
  int issued = 0;
  int errors = 0;
  int watchdog_cycles = 400000;
  string test = "sweep";

  // coverage of the special cases
  int centre_records = 0;
  int one_records = 0;
  int single_ring_records = 0;
  int last_records = 0;
  int ring_starts = 0;

  task automatic finish_bench();
    if (errors == 0 && latency == LATENCY) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors, first shown above", errors);
    end
    $finish;
  endtask

  function automatic void report(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // compare one record and count what it covers
  function automatic void compare(int source);
    int n = expected_factor[source];
    int t = expected_triangle[source];
    logic [127:0] want = expected[source];
    if (out_record !== want) begin
      report($sformatf("n = %0d, t = %0d: record %h, expected %h (%s)", n, t, out_record, want, record_difference(want, out_record)));
    end
    checked++;
    for (int v = 0; v < 3; v++) begin
      if (want[30 * v +: 30] == {CENTRE_COORDINATE, CENTRE_COORDINATE}) centre_records++;
      if (want[30 * v +: 15] == 15'h4000) one_records++;
    end
    if (n - 2 * int'(want[122:118]) == 1) single_ring_records++;
    if (want[127]) last_records++;
    if (t == prefix_sum(n, int'(want[122:118]))) ring_starts++;
    if (checked % 32768 == 0) begin
      $display("checked %0d records", checked);
    end
  endfunction

  // output checks, once per cycle before new inputs are driven
  always @(negedge clk) begin
    int source;
    if (checking) begin
      if (latency == 0 && out_valid === 1'b1) begin
        if (first_input < 0) begin
          report("record with no triangle in flight");
        end else begin
          latency = cycle - first_input;
          $display("FIGURE latency_cycles %0d", latency);
          if (latency != LATENCY) begin
            report($sformatf("first record after %0d cycles, TILE_LATENCY is %0d", latency, LATENCY));
          end
        end
      end
      if (latency == 0 && first_input >= 0 && cycle - first_input > 4 * LATENCY) begin
        report("no record leaves the tile");
        finish_bench();
      end

      if (latency != 0) begin
        source = cycle - latency;
        if (out_valid !== 1'b1 && out_valid !== 1'b0) begin
          report("out_valid is unknown");
        end
        if (expected.exists(source)) begin
          if (out_valid === 1'b1) begin
            compare(source);
          end else if (!optional[source]) begin
            report($sformatf("n = %0d, t = %0d: no record %0d cycles after its triangle", expected_factor[source], expected_triangle[source], latency));
          end
          expected.delete(source);
          expected_factor.delete(source);
          expected_triangle.delete(source);
          optional.delete(source);
        end else if (out_valid === 1'b1) begin
          report($sformatf("record %h with no triangle %0d cycles earlier", out_record, latency));
        end
      end

      if (out_valid !== 1'b1 && out_record !== '0 && !(cycle >= exempt_from && cycle <= exempt_to)) begin
        report($sformatf("out_record %h while out_valid is low", out_record));
      end
      if (errors >= MAX_ERRORS) begin
        finish_bench();
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_bench();
    end
  end

  // stimulus

  task automatic drive_idle();
    in_valid = 1'b0;
    in_triangle = 13'($urandom);
    for (int w = 0; w < 16; w++) begin
      in_table[32 * w +: 32] = $urandom;
    end
  endtask

  task automatic issue(int n, int id, int base, int t, logic [127:0] want, bit maybe = 1'b0);
    @(negedge clk);
    in_valid = 1'b1;
    in_triangle = 13'(t);
    in_table = table_of(n, id, base);
    expected[cycle] = want;
    expected_factor[cycle] = n;
    expected_triangle[cycle] = t;
    optional[cycle] = maybe;
    if (first_input < 0) begin
      first_input = cycle;
    end
    issued++;
  endtask

  task automatic issue_triangle(int n, int id, int base, int t);
    issue(n, id, base, t, record_of(n, base, t));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  task automatic start_reset();
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    drive_idle();
  endtask

  // Drop every triangle whose record is due after the reset edge. A record
  // due in the cycle right after that edge may still leave, because the
  // tile registers its reset once before the valid bits see it.
  task automatic reset_in_traffic(int length);
    int reset_cycle;
    int dropped [$];
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    exempt_from = reset_cycle + 1;
    exempt_to = reset_cycle + 2;
    foreach (expected[source]) begin
      if (source + LATENCY == reset_cycle + 1) begin
        optional[source] = 1'b1;
      end else if (source + LATENCY > reset_cycle + 1) begin
        dropped.push_back(source);
      end
    end
    foreach (dropped[j]) begin
      expected.delete(dropped[j]);
      expected_factor.delete(dropped[j]);
      expected_triangle.delete(dropped[j]);
      optional.delete(dropped[j]);
    end

    // keep legal traffic running through the reset, expecting nothing of it
    for (int c = 0; c < length; c++) begin
      int n = random_factor();
      if (c > 0) begin
        @(negedge clk);
      end
      in_valid = 1'($urandom_range(1));
      in_table = table_of(n, c, $urandom_range(21'h1fffff));
      in_triangle = 13'($urandom_range(total(n) - 1));
    end

    // release, with a triangle at the edge that samples the pin high
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b1;
    in_triangle = 13'(0);
    in_table = table_of(5, 0, 0);
    expected[cycle] = record_of(5, 0, 0);
    expected_factor[cycle] = 5;
    expected_triangle[cycle] = 0;
    optional[cycle] = 1'b1;
    $display("reset for %0d cycles at cycle %0d", length, reset_cycle);
  endtask

  function automatic int random_factor();
    case ($urandom_range(4))
      0: return $urandom_range(1, 4);
      1: return $urandom_range(60, 64);
      default: return $urandom_range(1, 64);
    endcase
  endfunction

  // every factor, every triangle, back to back
  task automatic run_sweep();
    for (int n = 1; n <= MAX_FACTOR; n++) begin
      int id = $urandom_range(16'hffff);
      int base = n == 64 ? 21'h1ffff0 : $urandom_range(21'h1fffff);
      for (int t = 0; t < total(n); t++) begin
        issue_triangle(n, id, base, t);
      end
      if (n % 8 == 0) begin
        $display("issued factors 1 to %0d, %0d triangles", n, issued);
      end
    end
  endtask

  // random factors and triangles with random gaps
  task automatic run_random(int count);
    int next_report = 5000;
    while (issued < count) begin
      int n = random_factor();
      int id = $urandom_range(16'hffff);
      int base = $urandom_range(21'h1fffff);
      int t = $urandom_range(total(n) - 1);
      int run = $urandom_range(1, 20);
      for (int j = 0; j < run && t + j < total(n); j++) begin
        if ($urandom_range(3) == 0) begin
          idle($urandom_range(1, 3));
        end
        issue_triangle(n, id, base, $urandom_range(3) == 0 ? $urandom_range(total(n) - 1) : t + j);
      end
      if (issued >= next_report) begin
        $display("issued %0d triangles", issued);
        next_report += 5000;
      end
    end
  endtask

  // first and last triangles of every ring and side, and the patch ends
  task automatic run_boundaries();
    for (int n = 1; n <= MAX_FACTOR; n++) begin
      int base = $urandom_range(21'h1fffff);
      for (int r = 0; r < (n + 1) / 2; r++) begin
        int first = prefix_sum(n, r);
        int k = n - 2 * r;
        int strip = 2 * (k - 1);
        if (k == 1) begin
          issue_triangle(n, r, base, first);
        end else begin
          for (int side = 0; side < 3; side++) begin
            for (int p = 0; p < strip; p++) begin
              if (p < 3 || p > strip - 4 || k == 2) begin
                issue_triangle(n, r, base, first + side * strip + p);
              end
            end
          end
        end
      end
      if (n % 16 == 0) begin
        $display("issued boundaries of factors 1 to %0d, %0d triangles", n, issued);
      end
    end
  endtask

  // two patches on alternate cycles
  task automatic run_alternate();
    for (int pair = 1; pair <= MAX_FACTOR / 2; pair++) begin
      int n [2];
      int base [2];
      int t [2];
      n[0] = pair;
      n[1] = MAX_FACTOR + 1 - pair;
      for (int p = 0; p < 2; p++) begin
        base[p] = $urandom_range(21'h1fffff);
        t[p] = 0;
      end
      while (t[0] < total(n[0]) || t[1] < total(n[1])) begin
        for (int p = 0; p < 2; p++) begin
          if (t[p] < total(n[p])) begin
            issue_triangle(n[p], p, base[p], t[p]);
            t[p] += t[p] < 40 || t[p] > total(n[p]) - 40 ? 1 : $urandom_range(1, 24);
          end
        end
      end
      if (pair % 8 == 0) begin
        $display("issued pairs 1 to %0d, %0d triangles", pair, issued);
      end
    end
  endtask

  // resets of random length at random points of random traffic
  task automatic run_reset();
    for (int round = 0; round < 16; round++) begin
      int n = random_factor();
      int base = $urandom_range(21'h1fffff);
      int count = $urandom_range(LATENCY / 2, 3 * LATENCY);
      for (int j = 0; j < count; j++) begin
        if ($urandom_range(4) == 0) begin
          idle(1);
        end
        issue_triangle(n, round, base, $urandom_range(total(n) - 1));
      end
      reset_in_traffic(round % 2 == 0 ? 4 : $urandom_range(5, 12));

      // access in the first cycle after the tile has left reset
      issue_triangle(64, round, base, total(64) - 1);
      for (int j = 0; j < 2 * LATENCY; j++) begin
        issue_triangle(n, round, base, $urandom_range(total(n) - 1));
      end
    end
  endtask

  // model vectors, checked against the package and then the tile
  logic [175:0] record_vectors [RECORD_VECTORS];
  logic [559:0] table_vectors [TABLE_VECTORS];
  logic [83:0] patch_vectors [PATCH_VECTORS];

  task automatic run_vectors();
    int records = 0;
    int tables = 0;
    int patches = 0;
    int mismatches = 0;
    for (int j = 0; j < RECORD_VECTORS; j++) record_vectors[j] = '1;
    for (int j = 0; j < TABLE_VECTORS; j++) table_vectors[j] = '1;
    for (int j = 0; j < PATCH_VECTORS; j++) patch_vectors[j] = '1;
    $readmemh("tests/cases/model_records.hex", record_vectors);
    $readmemh("tests/cases/model_tables.hex", table_vectors);
    $readmemh("tests/cases/model_patches.hex", patch_vectors);

    // check the package against the Python model
    while (records < RECORD_VECTORS && record_vectors[records][175:168] != 8'hff) begin
      logic [175:0] vector = record_vectors[records];
      logic [127:0] want = record_of(int'(vector[175:168]), int'(vector[167:144]), int'(vector[143:128]));
      if (want !== vector[127:0]) begin
        mismatches++;
        report($sformatf("package record n = %0d, t = %0d: %h, model %h (%s)", vector[175:168], vector[143:128], want, vector[127:0], record_difference(vector[127:0], want)));
      end
      records++;
    end
    while (tables < TABLE_VECTORS && table_vectors[tables][559:552] != 8'hff) begin
      logic [559:0] vector = table_vectors[tables];
      if (table_of(int'(vector[559:552]), int'(vector[551:536]), int'(vector[535:512])) !== vector[511:0]) begin
        mismatches++;
        report($sformatf("package table word n = %0d differs from the model", vector[559:552]));
      end
      tables++;
    end
    while (patches < PATCH_VECTORS && patch_vectors[patches][19:12] != 8'hff) begin
      logic [83:0] vector = patch_vectors[patches];
      logic [63:0] word = vector[83:20];
      if (patch_factor(word) != int'(vector[19:12]) || patch_culled(word) != vector[8] || patch_clamped(word) != vector[4] || patch_reserved_error(word) != vector[0]) begin
        mismatches++;
        report($sformatf("package decode of patch word %h differs from the model", word));
      end
      patches++;
    end
    $display("package against model: %0d records, %0d table words, %0d patch words, %0d mismatches", records, tables, patches, mismatches);
    if (records < 1000 || tables != MAX_FACTOR || patches < 8) begin
      report("model vectors missing or short in tests/cases");
    end

    // drive the same triangles into the tile, expecting the model's records
    for (int j = 0; j < records; j++) begin
      logic [175:0] vector = record_vectors[j];
      issue(int'(vector[175:168]), j, int'(vector[167:144]), int'(vector[143:128]), vector[127:0]);
      if ($urandom_range(7) == 0) begin
        idle(1);
      end
    end
  endtask

  // run the test named on the command line
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, TILE_LATENCY %0d", test, seed, LATENCY);

    drive_idle();
    start_reset();
    case (test)
      "sweep": run_sweep();
      "random": run_random(30000);
      "boundaries": run_boundaries();
      "alternate": run_alternate();
      "reset": run_reset();
      "vectors": run_vectors();
      default: report($sformatf("unknown test %s", test));
    endcase

    // drain the pipeline
    idle(LATENCY + 4);
    foreach (expected[source]) begin
      if (!optional[source]) begin
        report($sformatf("n = %0d, t = %0d: record never checked", expected_factor[source], expected_triangle[source]));
      end
    end
    if (latency == 0) begin
      report("latency never measured");
    end
    $display("checked %0d records of %0d triangles issued", checked, issued);
    $display("covered: %0d centre points, %0d coordinates of 1.0, %0d rings of one segment, %0d last triangles, %0d ring starts",
             centre_records, one_records, single_ring_records, last_records, ring_starts);
    if (test == "boundaries" && (centre_records == 0 || one_records == 0 || single_ring_records == 0 || last_records < MAX_FACTOR)) begin
      report("boundary test missed a special case");
    end
    finish_bench();
  end

endmodule
