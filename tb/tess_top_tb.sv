// Arcosolium-TESS top testbench

module tess_top_tb;

  import tess_model_pkg::record_of;
  import tess_model_pkg::total;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h00C;
  localparam logic [11:0] ADDRESS_PATCHES = 12'h010;
  localparam logic [11:0] ADDRESS_CULLED = 12'h014;
  localparam logic [11:0] ADDRESS_CLAMPED = 12'h018;
  localparam logic [11:0] ADDRESS_TRIANGLES = 12'h01C;
  localparam logic [11:0] ADDRESS_WAVES = 12'h020;
  localparam logic [11:0] ADDRESS_STALLS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5445_5301;

  // status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_TABLE_EMPTY = 1;
  localparam int STATUS_TABLE_FULL = 2;
  localparam int STATUS_STAGING_EMPTY = 3;
  localparam int STATUS_STAGING_FULL = 4;
  localparam int STATUS_RESERVED_ERROR = 8;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_000A;

  // counters, in register order
  localparam int COUNTER_PATCHES = 0;
  localparam int COUNTER_CULLED = 1;
  localparam int COUNTER_CLAMPED = 2;
  localparam int COUNTER_TRIANGLES = 3;
  localparam int COUNTER_WAVES = 4;
  localparam int COUNTER_STALLS = 5;
  localparam int COUNTERS = 6;
  localparam int HISTORY = 64;

  // link limits
  localparam int STAGING_CREDITS = 128;
  localparam int TABLE_WORDS = 64;
  localparam int MAX_TILE_LATENCY = 17;
  // the smallest factor whose bursts into the idle block leave no gap with wave_ready held high, below the 16 that the
  // requirements set (plan, Dispatch and staging)
  localparam int BURST_GAP_FREE_FACTOR = 13;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_PATTERN,
    READY_FOLLOW
  } ready_mode_type;

  typedef struct {
    int factor;
    int base;
    int id;
    int order;
    int waves;
    int next_wave;
    int accept_edge;
    bit from_idle;
    bit shown;
    bit issue_known;
    int first_issue;
    bit clear_pending;
    int clear_write_edge;
  } patch_entry;

  typedef struct {
    logic [63:0] word;
    int gap;
  } offer_entry;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic patch_valid = 1'b0;
  wire patch_ready;
  logic [63:0] patch_data = '0;
  wire wave_valid;
  logic wave_ready = 1'b0;
  wire [2047:0] wave_data;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h5a6;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h9e37_79ba;
  logic [3:0] s_axi_wstrb = 4'h6;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h3b4;
  logic [2:0] s_axi_arprot = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  tess_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data(patch_data),
    .wave_valid(wave_valid),
    .wave_ready(wave_ready),
    .wave_data(wave_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 0.938;
  string test_name = "workload";
  int seed = 1;
  int watchdog_edges = 40000;
  int unsigned random_state = 32'h2545_f491;
  int unsigned noise_state = 32'h6d2b_79f5;

  // Left without an initial value, so that the power-up run can see whether the simulator started it from a random state.
  logic [63:0] power_up_word;

  // sizing read from CONFIG, so that netlists need no package
  logic [31:0] config_value = 32'h0000_1110;
  int tiles = 16;
  int tile_latency = MAX_TILE_LATENCY;
  int first_wave_limit = MAX_TILE_LATENCY + 7;

  // bench state, all initialised because gate runs fill what is not
  int edge_count = 0;
  int errors = 0;
  bit core_checks = 1'b0;
  bit axi_checks = 1'b0;
  ready_mode_type ready_mode = READY_HIGH;
  int ready_percent = 70;
  offer_entry offers[$];
  patch_entry expected[$];
  int patches_offered = 0;
  int patches_accepted = 0;
  int waves_checked = 0;
  int patches_dropped = 0;
  int last_take_edge = -1000;
  int last_core_reset_edge = -1;
  int last_first_wave_cycles = -1;
  int worst_idle_first_wave = -1;

  longint counts [COUNTERS];
  longint count_base [COUNTERS];
  longint count_history [HISTORY][COUNTERS];
  bit reserved_error = 1'b0;
  int last_reserved_edge = -1;
  longint triangle_slack = 0;

  // CLEAR edges reached: an event at the last lost edge and at the first counted one,
  // RESERVED_ERROR after the counters
  bit clear_lost_seen [COUNTERS + 1];
  bit clear_kept_seen [COUNTERS + 1];

  // one-cycle event phases, indexed by the axi_clk phase of the edge
  bit culled_phase [2];
  bit clamped_phase [2];
  bit stall_phase [2];
  bit take_phase [2];

  // link measurement window
  bit measure = 1'b0;
  int measure_first_edge = -1;
  int measure_last_edge = -1;
  real measure_first_ns = 0.0;
  real measure_last_ns = 0.0;
  int measure_waves = 0;
  int measure_full_waves = 0;
  int measure_ready_cycles = 0;
  int measure_ready_at_last = 0;
  bit measure_full_flags [$];
  bit edge_full = 1'b0;

  // first-wave bound, checked while the link is held ready: the first wave of a patch accepted at edge E comes by
  // the later of edge E + TILE_LATENCY + 7 and the cycle after the last wave ahead of it
  bit bound_check = 1'b0;
  bit bound_count_only = 1'b0;
  int bound_misses = 0;
  int bound_firsts = 0;

  // issue edge of the first wave of the last patch that reached an idle dispatcher
  int known_first_issue = -1;

  // patches held after each edge, for BUSY
  int held_history [HISTORY];

  // link protocol
  bit previous_stalled = 1'b0;
  logic [2047:0] previous_data = '0;

  // AXI shadow state
  bit shadow_enable = 1'b0;
  int enable_fall_edge = 0;
  bit write_address_held = 1'b0;
  bit write_data_held = 1'b0;
  bit write_due = 1'b0;
  bit write_response_pending = 1'b0;
  bit read_pending = 1'b0;
  logic [11:0] held_address = '0;
  logic [31:0] held_data = '0;
  logic [3:0] held_strobe = '0;
  int write_made_edge = -1;
  int clear_edge = -1;
  bit clear_pending = 1'b0;
  int axi_settled = 0;

  initial begin
    for (int i = 0; i < COUNTERS; i++) begin
      counts[i] = 0;
      count_base[i] = 0;
      for (int j = 0; j < HISTORY; j++) count_history[j][i] = 0;
    end
    for (int j = 0; j < HISTORY; j++) held_history[j] = 0;
    for (int i = 0; i <= COUNTERS; i++) begin
      clear_lost_seen[i] = 1'b0;
      clear_kept_seen[i] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      culled_phase[p] = 1'b0;
      clamped_phase[p] = 1'b0;
      stall_phase[p] = 1'b0;
      take_phase[p] = 1'b0;
    end
  end

  // clock generation
  // Both clocks change in one process, so every rising edge of axi_clk
  // falls in the same time step as a rising edge of clk without a race.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  // random numbers, independent of the simulator's seeding
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // noise for AXI inputs whose valid is low, on its own generator so that
  // the traffic of every run stays as it was
  function automatic int unsigned noise_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Flip address bit 2 and the CONTROL bits and strobe in every noise word,
  // so that a register that loads without a handshake always takes a wrong value.
  function automatic logic [11:0] noise_address(logic [11:0] address);
    return address ^ {noise_word()[11:3], 1'b1, noise_word()[1:0]};
  endfunction

  function automatic logic [31:0] noise_data(logic [31:0] data);
    return {noise_word()[31:2], ~data[1:0]};
  endfunction

  function automatic logic [3:0] noise_strobe(logic [3:0] strobe);
    return {noise_word()[3:1], ~strobe[0]};
  endfunction

  // failure reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] edge %0d: %s", test_name, edge_count, message);
  endfunction

  function automatic void finish_on_errors();
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $error("BENCH FAIL: %s", test_name);
      $finish;
    end
  endfunction

  // patch words
  function automatic logic [63:0] patch_word(int factor, int base, int id, int reserved);
    logic [63:0] word;
    word = '0;
    word[15:0] = 16'(id);
    word[36:16] = 21'(base);
    word[43:37] = 7'(factor);
    word[63:44] = 20'(reserved);
    return word;
  endfunction

  function automatic int clamped_factor(int factor);
    return (factor > 64) ? 64 : factor;
  endfunction

  function automatic int wave_count(int factor);
    return (total(factor) + tiles - 1) / tiles;
  endfunction

  function automatic logic [2047:0] expected_wave(int factor, int base, int wave);
    logic [2047:0] data;
    int first;
    data = '0;
    first = wave * tiles;
    for (int lane = 0; lane < tiles; lane++)
      if (first + lane < total(factor)) data[128 * lane +: 128] = record_of(factor, base, first + lane);
    return data;
  endfunction

  function automatic string record_difference(logic [127:0] expect_record, logic [127:0] got_record);
    string names [12] = '{"v0.u", "v0.v", "v1.u", "v1.v", "v2.u", "v2.v", "index", "factor", "ring", "inner", "valid", "last"};
    int lsb [12] = '{0, 15, 30, 45, 60, 75, 90, 111, 118, 123, 126, 127};
    int width [12] = '{15, 15, 15, 15, 15, 15, 21, 7, 5, 3, 1, 1};
    string text;
    logic [127:0] mask;
    logic [127:0] expect_field;
    logic [127:0] got_field;
    text = "";
    for (int f = 0; f < 12; f++) begin
      mask = (128'd1 << width[f]) - 128'd1;
      expect_field = (expect_record >> lsb[f]) & mask;
      got_field = (got_record >> lsb[f]) & mask;
      if (expect_field !== got_field)
        text = {text, $sformatf(" %s expected 0x%0h got 0x%0h", names[f], expect_field, got_field)};
    end
    return text;
  endfunction

  // counter bookkeeping
  function automatic void clear_counts();
    for (int i = 0; i < COUNTERS; i++) begin
      counts[i] = 0;
      count_base[i] = 0;
      for (int j = 0; j < HISTORY; j++) count_history[j][i] = 0;
    end
    reserved_error = 1'b0;
    triangle_slack = 0;
  endfunction

  function automatic longint wave_triangles(int factor, int wave);
    int left;
    left = total(factor) - tiles * wave;
    return (left > tiles) ? tiles : ((left > 0) ? left : 0);
  endfunction

  // triangles of a patch issued after the given edge, wave i going out at first_issue + i
  function automatic longint triangles_after(int factor, int first_issue, int write_edge);
    longint sum;
    sum = 0;
    for (int w = 0; w < wave_count(factor); w++)
      if (first_issue + w > write_edge) sum += wave_triangles(factor, w);
    return sum;
  endfunction

  // CLEAR made at axi_clk edge write_edge, applied at the next clk edge
  // A patch accepted at write_edge - 2 or later cannot be issued before write_edge + 1.
  // One that reached an idle dispatcher has its issue edges fixed by its first wave on
  // the link. Any other patch in flight leaves its unissued waves open, as a slack.
  function automatic void apply_clear(int write_edge);
    longint after;
    for (int i = 0; i < COUNTERS; i++) count_base[i] = count_history[write_edge % HISTORY][i];
    count_base[COUNTER_WAVES] = count_history[(write_edge - 1) % HISTORY][COUNTER_WAVES];
    count_base[COUNTER_STALLS] = count_history[(write_edge - 1) % HISTORY][COUNTER_STALLS];
    reserved_error = 1'b0;
    triangle_slack = 0;
    after = 0;
    foreach (expected[i]) begin
      expected[i].clear_pending = 1'b0;
      if (expected[i].accept_edge >= write_edge - 2) after += total(expected[i].factor);
      else if (expected[i].issue_known && expected[i].shown)
        after += triangles_after(expected[i].factor, expected[i].first_issue, write_edge);
      else if (expected[i].issue_known) begin
        expected[i].clear_pending = 1'b1;
        expected[i].clear_write_edge = write_edge;
      end else
        for (int w = expected[i].next_wave; w < expected[i].waves; w++) triangle_slack += wave_triangles(expected[i].factor, w);
    end
    count_base[COUNTER_TRIANGLES] -= after;
    if (triangle_slack > 0) $display("CLEAR at edge %0d: %0d triangles of unknown issue edge", write_edge, triangle_slack);
  endfunction

  function automatic longint expected_counter(int index);
    return (counts[index] - count_base[index]) & 64'hffff_ffff;
  endfunction

  function automatic longint history_counter(int index, int edge_index);
    return (count_history[edge_index % HISTORY][index] - count_base[index]) & 64'hffff_ffff;
  endfunction

  // accepted patch
  function automatic void accept_patch(logic [63:0] word, int edge_index, bit phase);
    int factor;
    patch_entry entry;
    factor = int'(word[43:37]);
    counts[COUNTER_PATCHES]++;
    patches_accepted++;
    if (word[63:44] != 0) begin
      reserved_error = 1'b1;
      last_reserved_edge = edge_index;
    end
    if (!shadow_enable && edge_index > enable_fall_edge + 2)
      fail($sformatf("patch accepted %0d clk edges after ENABLE fell", edge_index - enable_fall_edge));
    if (factor == 0) begin
      counts[COUNTER_CULLED]++;
      culled_phase[phase] = 1'b1;
      return;
    end
    if (factor > 64) begin
      counts[COUNTER_CLAMPED]++;
      clamped_phase[phase] = 1'b1;
      factor = 64;
    end
    counts[COUNTER_TRIANGLES] += total(factor);
    entry.factor = factor;
    entry.base = int'(word[36:16]);
    entry.id = int'(word[15:0]);
    entry.order = patches_accepted;
    entry.waves = wave_count(factor);
    entry.next_wave = 0;
    entry.accept_edge = edge_index;
    entry.from_idle = (expected.size() == 0) && (edge_index - last_take_edge >= 4) && (ready_mode == READY_HIGH);
    entry.shown = 1'b0;
    entry.issue_known = (expected.size() == 0) && (entry.waves <= STAGING_CREDITS);
    entry.first_issue = -1;
    entry.clear_pending = 1'b0;
    entry.clear_write_edge = -1;
    expected.push_back(entry);
  endfunction

  // taken wave
  function automatic void take_wave(int edge_index, bit phase);
    logic [2047:0] expect_data;
    bit full;
    int shown;
    if (expected.size() == 0) begin
      fail("wave taken with no patch outstanding");
      return;
    end
    expect_data = expected_wave(expected[0].factor, expected[0].base, expected[0].next_wave);
    if (wave_data !== expect_data) begin
      shown = 0;
      for (int lane = 0; lane < 16; lane++)
        if (wave_data[128 * lane +: 128] !== expect_data[128 * lane +: 128] && shown < 6) begin
          fail($sformatf("patch %0d (id 0x%0h, factor %0d) wave %0d lane %0d triangle %0d:%s",
                         expected[0].order, expected[0].id, expected[0].factor, expected[0].next_wave, lane,
                         expected[0].next_wave * tiles + lane,
                         record_difference(expect_data[128 * lane +: 128], wave_data[128 * lane +: 128])));
          shown++;
        end
    end
    full = (expected[0].next_wave + 1) * tiles <= total(expected[0].factor);
    expected[0].next_wave++;
    if (expected[0].next_wave == expected[0].waves) void'(expected.pop_front());
    waves_checked++;
    counts[COUNTER_WAVES]++;
    take_phase[phase] = 1'b1;
    last_take_edge = edge_index;
    if (measure) begin
      if (measure_first_edge < 0) begin
        measure_first_edge = edge_index;
        measure_first_ns = $realtime;
        measure_ready_cycles = 0;
      end
      measure_last_edge = edge_index;
      measure_last_ns = $realtime;
      measure_waves++;
      if (full) measure_full_waves++;
      edge_full = full;
    end
    if (waves_checked % 500 == 0)
      $display("progress: edge %0d, patches accepted %0d, waves checked %0d", edge_index, patches_accepted, waves_checked);
  endfunction

  // core monitor
  always @(posedge clk) begin
    int now;
    bit phase;
    now = edge_count;
    phase = axi_clk;
    edge_count <= edge_count + 1;
    if (clear_pending && now == clear_edge + 1) begin
      clear_pending = 1'b0;
      apply_clear(clear_edge);
    end
    if (now > watchdog_edges) begin
      $display("watchdog: run %s passed %0d clk edges", test_name, watchdog_edges);
      $display("BENCH FAIL");
      $error("BENCH FAIL: watchdog");
      $finish;
    end
    if (!rst_n) begin
      if (core_checks && patch_ready) fail("patch_ready high at an edge with rst_n low");
      if (core_checks && wave_valid) fail("wave_valid high at an edge with rst_n low");
      last_core_reset_edge = now;
      patches_dropped += expected.size();
      expected.delete();
      clear_counts();
      previous_stalled = 1'b0;
    end else begin
      if (patch_valid && patch_ready) accept_patch(patch_data, now, phase);
      if (core_checks && !shadow_enable && now > enable_fall_edge + 2 && patch_ready)
        fail("patch_ready high with ENABLE clear");
      if (core_checks && previous_stalled) begin
        if (!wave_valid) fail("wave_valid fell before the wave was taken");
        else if (wave_data !== previous_data) fail("wave_data changed before the wave was taken");
      end
      if (wave_valid && expected.size() > 0 && expected[0].next_wave == 0 && !expected[0].shown) begin
        expected[0].shown = 1'b1;
        last_first_wave_cycles = now - 1 - expected[0].accept_edge;
        if (expected[0].issue_known) begin
          expected[0].first_issue = now - 1 - tile_latency - 3;
          known_first_issue = expected[0].first_issue;
          if (expected[0].clear_pending) begin
            count_base[COUNTER_TRIANGLES] -= triangles_after(expected[0].factor, expected[0].first_issue,
                                                             expected[0].clear_write_edge);
            if (expected[0].first_issue <= expected[0].clear_write_edge &&
                expected[0].clear_write_edge < expected[0].first_issue + expected[0].waves)
              clear_lost_seen[COUNTER_TRIANGLES] = 1'b1;
            if (expected[0].first_issue <= expected[0].clear_write_edge + 1 &&
                expected[0].clear_write_edge + 1 < expected[0].first_issue + expected[0].waves)
              clear_kept_seen[COUNTER_TRIANGLES] = 1'b1;
            expected[0].clear_pending = 1'b0;
          end
        end
        if (expected[0].from_idle) begin
          if (last_first_wave_cycles > worst_idle_first_wave) worst_idle_first_wave = last_first_wave_cycles;
          if (last_first_wave_cycles > first_wave_limit)
            fail($sformatf("first wave of patch %0d from idle after %0d cycles, limit %0d",
                           expected[0].order, last_first_wave_cycles, first_wave_limit));
        end
      end
      if (bound_check && wave_ready && expected.size() > 0 && expected[0].next_wave == 0) begin
        int due;
        due = expected[0].accept_edge + first_wave_limit + 1;
        if (last_take_edge + 1 > due) due = last_take_edge + 1;
        if (wave_valid) begin
          bound_firsts++;
        end else if (now >= due) begin
          bound_misses++;
          if (!bound_count_only)
            fail($sformatf("patch %0d (factor %0d, accepted at edge %0d) has no wave on the link at edge %0d with wave_ready high; due by edge %0d",
                           expected[0].order, expected[0].factor, expected[0].accept_edge, now, due));
        end
      end
      edge_full = 1'b0;
      if (wave_valid && wave_ready) take_wave(now, phase);
      if (measure && measure_first_edge >= 0) measure_full_flags.push_back(edge_full);
      if (measure && measure_first_edge >= 0 && wave_ready) measure_ready_cycles++;
      if (measure && wave_valid && wave_ready) measure_ready_at_last = measure_ready_cycles;
      if (wave_valid && !wave_ready) begin
        counts[COUNTER_STALLS]++;
        stall_phase[phase] = 1'b1;
      end
      previous_stalled = wave_valid && !wave_ready;
      previous_data = wave_data;
    end
    for (int i = 0; i < COUNTERS; i++) count_history[now % HISTORY][i] = counts[i];
    held_history[now % HISTORY] = expected.size();
    finish_on_errors();
  end

  // patch driver
  always @(posedge clk) begin
    if (!(patch_valid && !patch_ready)) begin
      if (offers.size() > 0 && offers[0].gap <= 0) begin
        patch_valid <= 1'b1;
        patch_data <= offers[0].word;
        void'(offers.pop_front());
      end else begin
        patch_valid <= 1'b0;
        if (offers.size() > 0) offers[0].gap--;
      end
    end
  end

  // link driver
  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: wave_ready <= 1'b1;
      READY_LOW: wave_ready <= 1'b0;
      READY_RANDOM: wave_ready <= random_range(0, 99) < ready_percent;
      READY_PATTERN: wave_ready <= ((edge_count + 1) % 8) != 5;
      READY_FOLLOW: wave_ready <= wave_valid && !wave_ready;
      default: wave_ready <= 1'b1;
    endcase
  end

  // AXI monitor
  always @(posedge axi_clk) begin
    int now;
    now = edge_count;
    if (!axi_rst_n) begin
      if (axi_checks && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI ready or valid output high at an edge with axi_rst_n low");
      write_address_held = 1'b0;
      write_data_held = 1'b0;
      write_due = 1'b0;
      write_response_pending = 1'b0;
      read_pending = 1'b0;
      shadow_enable = 1'b0;
      enable_fall_edge = now;
      axi_settled = 0;
    end else begin
      if (axi_checks) begin
        if (s_axi_bvalid !== write_response_pending)
          fail($sformatf("bvalid is %0b, a write response is %0spending", s_axi_bvalid, write_response_pending ? "" : "not "));
        if (s_axi_rvalid !== read_pending)
          fail($sformatf("rvalid is %0b, a read response is %0spending", s_axi_rvalid, read_pending ? "" : "not "));
        if (s_axi_bvalid && s_axi_bresp != 2'b00) fail("bresp is not OKAY");
        if (s_axi_rvalid && s_axi_rresp != 2'b00) fail("rresp is not OKAY");
        if (s_axi_awready && (write_address_held || write_due || write_response_pending))
          fail("awready high while a write address or response is held");
        if (s_axi_wready && (write_data_held || write_due || write_response_pending))
          fail("wready high while write data or a response is held");
        if (s_axi_arready && read_pending) fail("arready high while a read response is pending");
        if (axi_settled >= 2) begin
          if (!s_axi_awready && !(write_address_held || write_due || write_response_pending))
            fail("awready low with no write address or response held");
          if (!s_axi_wready && !(write_data_held || write_due || write_response_pending))
            fail("wready low with no write data or response held");
          if (!s_axi_arready && !read_pending) fail("arready low with no read response pending");
        end
      end
      if (axi_settled < 1000) axi_settled++;
      if (write_due) begin
        write_due = 1'b0;
        write_response_pending = 1'b1;
        write_made_edge = now;
        if (held_address == ADDRESS_CONTROL && held_strobe[0]) begin
          if (shadow_enable && !held_data[0]) enable_fall_edge = now;
          shadow_enable = held_data[0];
          if (held_data[1]) begin
            clear_edge = now;
            clear_pending = 1'b1;
          end
        end
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held = 1'b1;
        held_address = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held = 1'b1;
        held_data = s_axi_wdata;
        held_strobe = s_axi_wstrb;
      end
      if (write_address_held && write_data_held) begin
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        write_due = 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) write_response_pending = 1'b0;
      if (s_axi_rvalid && s_axi_rready) read_pending = 1'b0;
      if (s_axi_arvalid && s_axi_arready) read_pending = 1'b1;
    end
  end

  // AXI master
  // A non-blocking assignment in a task runs as a blocking one in this simulator,
  // so the master samples on the rising edge and drives on the falling clk edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           output bit completed);
    int edges;
    bit address_done;
    bit data_done;
    bit aborted;
    edges = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    aborted = 1'b0;
    completed = 1'b0;
    s_axi_awprot = 3'(random_word());
    s_axi_awvalid = (address_delay == 0);
    s_axi_wvalid = (data_delay == 0);
    s_axi_bready = (response_delay == 0);
    s_axi_awaddr = s_axi_awvalid ? address : noise_address(address);
    s_axi_wdata = s_axi_wvalid ? data : noise_data(data);
    s_axi_wstrb = s_axi_wvalid ? strobe : noise_strobe(strobe);
    while (!completed && !aborted) begin
      @(posedge axi_clk);
      edges++;
      if (!axi_rst_n) aborted = 1'b1;
      else begin
        if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
        if (s_axi_bvalid && s_axi_bready && address_done && data_done) completed = 1'b1;
        if (!completed && edges > 200) begin
          fail($sformatf("write to 0x%03h did not complete", address));
          aborted = 1'b1;
        end
      end
      @(negedge clk);
      s_axi_awvalid = !aborted && !address_done && edges >= address_delay;
      s_axi_wvalid = !aborted && !data_done && edges >= data_delay;
      s_axi_bready = !aborted && !completed && edges >= response_delay;
      s_axi_awaddr = s_axi_awvalid ? address : noise_address(address);
      s_axi_wdata = s_axi_wvalid ? data : noise_data(data);
      s_axi_wstrb = s_axi_wvalid ? strobe : noise_strobe(strobe);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int response_delay,
                          output logic [31:0] data, output bit completed, output int address_edge);
    int edges;
    bit address_done;
    bit aborted;
    edges = 0;
    address_done = 1'b0;
    aborted = 1'b0;
    completed = 1'b0;
    data = '0;
    address_edge = -1;
    s_axi_arprot = 3'(random_word());
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = (response_delay == 0);
    while (!completed && !aborted) begin
      @(posedge axi_clk);
      edges++;
      if (!axi_rst_n) aborted = 1'b1;
      else begin
        if (s_axi_rvalid && s_axi_rready && address_done) begin
          data = s_axi_rdata;
          completed = 1'b1;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          address_done = 1'b1;
          address_edge = edge_count;
        end
        if (!completed && edges > 200) begin
          fail($sformatf("read of 0x%03h did not complete", address));
          aborted = 1'b1;
        end
      end
      @(negedge clk);
      s_axi_arvalid = !aborted && !address_done;
      s_axi_rready = !aborted && !completed && edges >= response_delay;
      s_axi_araddr = s_axi_arvalid ? address : noise_address(address);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit completed;
    axi_write(address, data, 4'hf, 0, 0, 0, completed);
    if (!completed) fail($sformatf("write to 0x%03h dropped", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    int address_edge;
    axi_read(address, 0, data, completed, address_edge);
    if (!completed) fail($sformatf("read of 0x%03h dropped", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string where);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, address, data, value));
  endtask

  // main-thread pacing on the falling edge keeps it clear of the monitors
  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic offer_patch(int factor, int gap, int reserved = 0);
    offer_entry entry;
    entry.word = patch_word(factor, random_range(0, 2097151), random_range(0, 65535), reserved);
    entry.gap = gap;
    offers.push_back(entry);
    patches_offered++;
  endtask

  task automatic offer_word(logic [63:0] word, int gap);
    offer_entry entry;
    entry.word = word;
    entry.gap = gap;
    offers.push_back(entry);
    patches_offered++;
  endtask

  task automatic wait_offers(int limit);
    int waited;
    waited = 0;
    while ((offers.size() > 0 || patch_valid) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d patches still not accepted after %0d cycles", offers.size() + 1, limit));
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((offers.size() > 0 || patch_valid || expected.size() > 0) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      if (expected.size() > 0)
        fail($sformatf("%0d patches outstanding after %0d cycles, patch %0d at wave %0d of %0d",
                       expected.size(), limit, expected[0].order, expected[0].next_wave, expected[0].waves));
      else fail($sformatf("patches still offered after %0d cycles", limit));
    end
    step(8);
  endtask

  task automatic check_counters(string where);
    logic [11:0] addresses [COUNTERS] = '{ADDRESS_PATCHES, ADDRESS_CULLED, ADDRESS_CLAMPED,
                                          ADDRESS_TRIANGLES, ADDRESS_WAVES, ADDRESS_STALLS};
    string names [COUNTERS] = '{"PATCHES", "CULLED", "CLAMPED", "TRIANGLES", "WAVES", "STALLS"};
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(addresses[i], data);
      if (i == COUNTER_TRIANGLES && triangle_slack > 0) begin
        if (longint'(data) < expected_counter(i) || longint'(data) > expected_counter(i) + triangle_slack)
          fail($sformatf("%s: %s reads %0d, expected %0d to %0d", where, names[i], data, expected_counter(i),
                         expected_counter(i) + triangle_slack));
      end else if (longint'(data) != expected_counter(i))
        fail($sformatf("%s: %s reads %0d, expected %0d", where, names[i], data, expected_counter(i)));
    end
    $display("%s: counters patches %0d culled %0d clamped %0d triangles %0d waves %0d stalls %0d", where,
             expected_counter(0), expected_counter(1), expected_counter(2), expected_counter(3),
             expected_counter(4), expected_counter(5));
  endtask

  // read a counter in mid-traffic
  // A read taken at edge A holds the events up to A - 2, and the link's up to A - 3.
  task automatic check_counter_in_flight(int index, string where, output int lag);
    logic [11:0] addresses [COUNTERS] = '{ADDRESS_PATCHES, ADDRESS_CULLED, ADDRESS_CLAMPED,
                                          ADDRESS_TRIANGLES, ADDRESS_WAVES, ADDRESS_STALLS};
    logic [31:0] data;
    bit completed;
    int address_edge;
    lag = -1;
    axi_read(addresses[index], 0, data, completed, address_edge);
    if (!completed) begin
      fail($sformatf("%s: counter read dropped", where));
      return;
    end
    lag = (index == COUNTER_WAVES || index == COUNTER_STALLS) ? 3 : 2;
    if (index == COUNTER_TRIANGLES) fail($sformatf("%s: TRIANGLES has no edge-exact model in flight", where));
    else if (longint'(data) != history_counter(index, address_edge - lag))
      fail($sformatf("%s: counter %0d reads %0d at edge %0d, expected %0d as at edge %0d (%0d one edge later, %0d one before)",
                     where, index, data, address_edge, history_counter(index, address_edge - lag), address_edge - lag,
                     history_counter(index, address_edge - lag + 1), history_counter(index, address_edge - lag - 1)));
  endtask

  task automatic check_status(logic [31:0] value, logic [31:0] mask, string where);
    logic [31:0] data;
    read_register(ADDRESS_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", where, data, value, mask));
  endtask

  task automatic check_idle(string where);
    check_status(STATUS_IDLE | (32'(reserved_error) << STATUS_RESERVED_ERROR), 32'hffff_ffff, where);
    if (shadow_enable && !patch_ready) fail($sformatf("%s: patch_ready low in an idle, enabled block", where));
  endtask

  // resets
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int length);
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (length) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  // wait for a falling clk edge that precedes a rising edge of the given axi_clk phase
  task automatic align_phase(bit phase);
    step(1);
    while (axi_clk == phase) step(1);
  endtask

  task automatic enable_core();
    int waited;
    write_register(ADDRESS_CONTROL, 32'h1);
    waited = 0;
    while (!patch_ready && waited < 20) begin
      step(1);
      waited++;
    end
    if (!patch_ready) fail("patch_ready did not rise after ENABLE was set");
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    core_checks = 1'b1;
    axi_checks = 1'b1;
    @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    step(6);
    read_config();
  endtask

  // take the tile count and latency from CONFIG and hold them to the specification
  task automatic read_config();
    read_register(ADDRESS_CONFIG, config_value);
    tiles = int'(config_value[4:0]);
    tile_latency = int'(config_value[12:8]);
    first_wave_limit = tile_latency + 7;
    $display("CONFIG 0x%08h: %0d tiles, tile latency %0d", config_value, tiles, tile_latency);
    if ((config_value & ~32'h0000_1f1f) != 0) fail("CONFIG has bits set outside TILES and TILE_LATENCY");
    if (tiles != 12 && tiles != 14 && tiles != 16) fail($sformatf("CONFIG gives %0d tiles", tiles));
    if (tile_latency < 1 || tile_latency > MAX_TILE_LATENCY) fail($sformatf("CONFIG gives a tile latency of %0d", tile_latency));
    if (tiles < 12 || tiles > 16) begin
      $display("BENCH FAIL");
      $error("BENCH FAIL: CONFIG unusable");
      $finish;
    end
  endtask

  task automatic finish_run();
    ready_mode = READY_HIGH;
    wait_drained(20000);
    check_counters("end of run");
    check_idle("end of run");
    $display("run %s: %0d patches offered, %0d accepted, %0d dropped by resets, %0d waves checked, %0d clk cycles",
             test_name, patches_offered, patches_accepted, patches_dropped, waves_checked, edge_count);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("BENCH FAIL: %s with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic void start_measure();
    measure = 1'b1;
    measure_first_edge = -1;
    measure_last_edge = -1;
    measure_waves = 0;
    measure_full_waves = 0;
    measure_ready_cycles = 0;
    measure_ready_at_last = 0;
    measure_full_flags.delete();
  endfunction

  // fewest full waves in any 16 consecutive cycles from the measured stretch's first wave to its last
  function automatic int min_full_waves_in_16();
    int span;
    int sum;
    int least;
    span = measure_last_edge - measure_first_edge + 1;
    if (measure_first_edge < 0 || span < 16 || measure_full_flags.size() < span) return -1;
    sum = 0;
    for (int i = 0; i < 16; i++) sum += measure_full_flags[i];
    least = sum;
    for (int i = 16; i < span; i++) begin
      sum += measure_full_flags[i] - measure_full_flags[i - 16];
      if (sum < least) least = sum;
    end
    return least;
  endfunction

  function automatic real full_waves_per_16();
    if (measure_last_edge < measure_first_edge || measure_first_edge < 0) return 0.0;
    return 16.0 * measure_full_waves / (measure_last_edge - measure_first_edge + 1);
  endfunction

  // sustained workload and first-wave latency from idle
  task automatic run_workload();
    int probes [3] = '{1, 16, 64};
    real rate;
    int least;
    for (int i = 0; i < 3; i++) begin
      offer_patch(probes[i], 0);
      wait_drained(2000);
      $display("first wave of a factor %0d patch from idle after %0d cycles", probes[i], last_first_wave_cycles);
    end
    $display("FIGURE first_wave_cycles %0d", worst_idle_first_wave);
    if (worst_idle_first_wave < 0) fail("no first-wave latency measured");

    // a burst of factor-16 patches offered on every cycle into the idle block, which refills the table on every
    // cycle until it is full, then patches of factors 16 to 64
    start_measure();
    bound_check = 1'b1;
    bound_firsts = 0;
    for (int i = 0; i < 72; i++) offer_patch(16, 0);
    for (int i = 0; i < 14; i++) offer_patch(random_range(16, 64), 0);
    wait_drained(10000);
    bound_check = 1'b0;
    measure = 1'b0;
    rate = full_waves_per_16();
    least = min_full_waves_in_16();
    $display("sustained: %0d full waves of %0d over %0d cycles, %0d first waves held to their bound",
             measure_full_waves, measure_waves, measure_last_edge - measure_first_edge + 1, bound_firsts);
    $display("FIGURE full_waves_per_16_cycles %0.2f", rate);
    $display("FIGURE least_full_waves_in_16_cycles %0d", least);
    if (rate < 15.0) fail($sformatf("%0.2f full waves per 16 cycles, at least 15 required", rate));
    if (least < 15) fail($sformatf("%0d full waves in some 16 consecutive cycles, at least 15 required", least));
    if (bound_firsts < 80) fail($sformatf("only %0d first waves checked against their bound", bound_firsts));

    // mark the measured stretch, which sign-off's power item takes as its window
    $display("FIGURE sustained_from_ns %0.3f", measure_first_ns);
    $display("FIGURE sustained_to_ns %0.3f", measure_last_ns);
  endtask

  // factor limits, culled, clamped and reserved patches
  task automatic run_factors();
    int factors [29] = '{0, 1, 2, 3, 63, 64, 65, 127, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17,
                       31, 32, 33, 0, 18, 19, 20};
    logic [31:0] data;
    foreach (factors[i]) offer_patch(factors[i], (i % 3 == 2) ? random_range(1, 30) : 0);
    offer_word(patch_word(64, 2097151 - 40, 16'hbeef, 0), 0);
    offer_word(patch_word(2, 2097151, 16'h0001, 0), 0);
    wait_drained(5000);
    check_status(STATUS_IDLE, 32'hffff_ffff, "before a reserved field");

    offer_word(patch_word(5, 1000, 16'h0abc, 20'habcde), 0);
    offer_patch(3, 0);
    wait_drained(2000);
    if (!reserved_error) fail("bench did not see the reserved field");
    check_status(32'h1 << STATUS_RESERVED_ERROR, 32'h1 << STATUS_RESERVED_ERROR, "after a reserved field");
    check_counters("factors");

    write_register(ADDRESS_CONTROL, 32'h3);
    step(6);
    check_status(STATUS_IDLE, 32'hffff_ffff, "after CLEAR");
    check_counters("after CLEAR");
    expect_register(ADDRESS_CONTROL, 32'h1, "after CLEAR");

    offer_word(patch_word(0, 77, 16'h0077, 20'h80000), 0);
    offer_word(patch_word(100, 5, 16'h0005, 0), 0);
    wait_drained(2000);
    check_status(32'h1 << STATUS_RESERVED_ERROR, 32'h1 << STATUS_RESERVED_ERROR, "after a culled reserved patch");
  endtask

  // hold a measured window to one lost wave slot per cycle with wave_ready low
  // Waves wait in staging from the first wave taken to the last, so a window of E cycles with L of them low on
  // wave_ready must carry exactly E - L waves. A stall that costs the link a second cycle leaves fewer.
  function automatic void check_stall_cost(string part);
    int window;
    int low;
    window = measure_last_edge - measure_first_edge + 1;
    low = window - measure_ready_at_last;
    $display("%s: %0d cycles from the first wave to the last, %0d with wave_ready low, %0d waves taken", part, window,
             low, measure_waves);
    if (measure_first_edge < 0) fail($sformatf("%s: no wave taken", part));
    else if (measure_waves != window - low)
      fail($sformatf("%s: %0d waves in %0d cycles with %0d low on wave_ready, so %0d cycles with wave_ready high carried no wave",
                     part, measure_waves, window, low, window - low - measure_waves));
  endfunction

  // back-pressure with waves waiting
  task automatic run_backpressure();
    real percent;
    ready_mode = READY_PATTERN;
    start_measure();
    for (int i = 0; i < 8; i++) offer_patch(random_range(16, 48), 0);
    wait_drained(8000);
    measure = 1'b0;
    percent = 100.0 * measure_waves / measure_ready_at_last;
    $display("ready one cycle in eight low: %0d waves in %0d ready cycles", measure_waves, measure_ready_at_last);
    $display("FIGURE backpressure_waves_per_ready_pct %0.1f", percent);
    check_stall_cost("ready one cycle in eight low");

    // fill staging with the link held, so that waves wait throughout the window
    ready_mode = READY_LOW;
    start_measure();
    for (int i = 0; i < 24; i++) offer_patch(random_range(1, 30), random_range(0, 3));
    wait_offers(400);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_drained(8000);
    measure = 1'b0;
    percent = 100.0 * measure_waves / measure_ready_at_last;
    $display("ready half the cycles at random: %0d waves in %0d ready cycles", measure_waves, measure_ready_at_last);
    $display("FIGURE backpressure_random_waves_per_ready_pct %0.1f", percent);
    check_stall_cost("ready half the cycles at random");

    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int i = 0; i < 20; i++) offer_patch(random_range(1, 20), random_range(0, 12));
    wait_drained(8000);
  endtask

  // arrivals at every phase against the dispatcher
  task automatic run_back_to_back();
    int firsts [4] = '{1, 4, 8, 17};
    for (int gap = 0; gap <= 12; gap++)
      foreach (firsts[i]) begin
        offer_patch(firsts[i], 0);
        offer_patch(random_range(1, 6), gap);
        if (gap % 2 == 0) offer_patch(random_range(1, 3), random_range(0, 2));
        wait_drained(2000);
      end
    $display("pairs from idle done");

    for (int i = 0; i < 160; i++) begin
      int factor;
      factor = random_range(1, 10);
      if (i % 9 == 0) factor = 17;
      if (i % 23 == 0) factor = 0;
      offer_patch(factor, (random_range(0, 3) == 0) ? random_range(0, 16) : 0);
    end
    wait_drained(8000);
    $display("random stream with the link ready done");

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int i = 0; i < 80; i++) offer_patch(random_range(1, 8), random_range(0, 6));
    wait_drained(8000);

    // drain a backlog of one-wave patches while more arrive, so that the
    // table is read every cycle as new words come in
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 23; i++) offer_patch(8, 0);
      for (int i = 0; i < 30; i++) offer_patch(random_range(1, 3), 0);
      step(200);
      ready_mode = (round == 2) ? READY_RANDOM : READY_HIGH;
      for (int i = 0; i < 60; i++) offer_patch(random_range(1, (round == 1) ? 4 : 3), (random_range(0, 3) == 0) ? round : 0);
      wait_drained(3000);
    end
    $display("one-wave backlogs done");

    // bursts on every cycle into the idle block with wave_ready held high, which refill the table on every cycle
    // until it is full: count the ready cycles without a wave while the next patch waits, by factor
    // The count depends on the parity of the burst's first edge against the dispatcher's, so each factor starts once
    // on an even and once on an odd edge, and its figure is the larger count.
    ready_mode = READY_HIGH;
    bound_count_only = 1'b1;
    for (int factor = 4; factor <= 16; factor++) begin
      int gaps [2];
      for (int start = 0; start < 2; start++) begin
        while (edge_count % 2 != start) step(1);
        bound_misses = 0;
        bound_check = 1'b1;
        for (int i = 0; i < 72; i++) offer_patch(factor, 0);
        wait_drained(4000);
        bound_check = 1'b0;
        gaps[start] = bound_misses;
      end
      $display("bursts of factor %0d: %0d and %0d gap cycles from an even and an odd start", factor, gaps[0], gaps[1]);
      $display("FIGURE burst_factor%0d_gap_cycles %0d", factor, (gaps[0] > gaps[1]) ? gaps[0] : gaps[1]);
      foreach (gaps[start])
        if (factor >= BURST_GAP_FREE_FACTOR && gaps[start] != 0)
          fail($sformatf("a burst of factor %0d left %0d ready cycles without a wave while a patch waited", factor,
                         gaps[start]));
    end
    bound_count_only = 1'b0;
  endtask

  // staging and table fill
  task automatic run_full();
    int refill_factors [7] = '{1, 2, 3, 4, 5, 6, 16};
    int cumulative;
    int fully_staged;
    int waves [$];
    logic [31:0] data;
    int lag;
    ready_mode = READY_LOW;
    for (int i = 0; i < 30; i++) offer_patch(8, 0);
    step(260);
    if (offers.size() > 0 || patch_valid) fail("patches still waiting with the table not full");
    check_status((32'h1 << STATUS_BUSY) | (32'h1 << STATUS_STAGING_FULL),
                 (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_STAGING_FULL) | (32'h1 << STATUS_STAGING_EMPTY) |
                 (32'h1 << STATUS_TABLE_FULL) | (32'h1 << STATUS_TABLE_EMPTY), "staging full");
    check_counter_in_flight(COUNTER_STALLS, "stalls while staging is full", lag);
    $display("STALLS read in flight, exact to the link %0d clk edges back", lag);

    for (int i = 0; i < 90; i++) offer_patch(random_range(6, 10), 0);
    step(200);
    if (!patch_valid || patch_ready) fail("patch_ready did not fall with the table full");
    check_status((32'h1 << STATUS_BUSY) | (32'h1 << STATUS_STAGING_FULL) | (32'h1 << STATUS_TABLE_FULL),
                 (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_STAGING_FULL) | (32'h1 << STATUS_STAGING_EMPTY) |
                 (32'h1 << STATUS_TABLE_FULL) | (32'h1 << STATUS_TABLE_EMPTY), "table full");

    // hold the table's share between the patches that fit in staging and the table size
    cumulative = 0;
    fully_staged = 0;
    foreach (expected[i]) begin
      cumulative += expected[i].waves;
      if (cumulative <= STAGING_CREDITS) fully_staged++;
    end
    $display("table full: %0d patches held, %0d of them wholly in staging, %0d offered and waiting",
             expected.size(), fully_staged, offers.size() + 1);
    if (expected.size() < fully_staged + TABLE_WORDS)
      fail($sformatf("only %0d patches held with %0d wholly staged: the table took fewer than %0d",
                     expected.size(), fully_staged, TABLE_WORDS));
    if (expected.size() > fully_staged + TABLE_WORDS + 3)
      fail($sformatf("%0d patches held with %0d wholly staged: more than the table holds", expected.size(), fully_staged));

    ready_mode = READY_HIGH;
    wait_drained(4000);
    check_idle("drained after full");

    // refill a full table on every cycle
    foreach (refill_factors[i]) refill_full_table(refill_factors[i]);
  endtask

  // Fill staging and the table with the link held low, then hold the link ready with a patch offered on every cycle,
  // so that the input refills the table whenever it has room. Once staging's backlog has gone (the first ready cycle
  // without a wave) the link carries what the dispatcher issues, which a window of 840 cycles counts.
  task automatic refill_full_table(int factor);
    int window;
    int settle;
    int start_waves;
    int carried;
    int least;
    window = 840;
    ready_mode = READY_LOW;
    for (int i = 0; i < 200 + (1500 + window) / wave_count(factor); i++) offer_patch(factor, 0);
    step(STAGING_CREDITS * 3 + TABLE_WORDS + 40);
    if (!patch_valid || patch_ready) fail($sformatf("factor %0d: patch_ready did not fall with the table full", factor));
    ready_mode = READY_HIGH;
    step(2);
    settle = 0;
    while (settle < 1500 && !(wave_ready && !wave_valid)) begin
      step(1);
      settle++;
    end
    start_waves = waves_checked;
    step(window);
    carried = waves_checked - start_waves;
    if (offers.size() == 0) fail($sformatf("factor %0d: offers ran out inside the window", factor));
    least = (wave_count(factor) >= 2) ? 1000 : 333;
    $display("full table refilled on every cycle, factor %0d (%0d waves a patch): %0d waves in %0d cycles", factor,
             wave_count(factor), carried, window);
    $display("FIGURE refill_factor%0d_waves_per_1000_cycles %0d", factor, (1000 * carried + window / 2) / window);
    if ((1000 * carried + window / 2) / window < least)
      fail($sformatf("factor %0d: %0d waves in %0d cycles with the table refilled on every cycle, at least %0d per 1,000",
                     factor, carried, window, least));
    offers.delete();
    wait_drained(4000);
  endtask

  // recurring bank conflict after staging has filled
  task automatic run_staging_conflict();
    int factors [2] = '{17, 16};
    string names [2] = '{"staging_conflict_full_waves_per_16_cycles", "staging_conflict_factor16_full_waves_per_16_cycles"};
    real rate;
    for (int part = 0; part < 2; part++) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 20; i++) offer_patch(factors[part], 0);
      step(220);
      check_status(32'h1 << STATUS_STAGING_FULL, 32'h1 << STATUS_STAGING_FULL, "before release");
      start_measure();
      ready_mode = READY_HIGH;
      step(330);
      measure = 1'b0;
      rate = full_waves_per_16();
      $display("factor %0d after release: %0d full waves of %0d over %0d cycles", factors[part], measure_full_waves,
               measure_waves, measure_last_edge - measure_first_edge + 1);
      if (expected.size() < 2) fail("patches ran out inside the measuring window");
      $display("FIGURE %s %0.2f", names[part], rate);
      if (rate < 15.0) fail($sformatf("%0.2f full waves per 16 cycles after staging filled, at least 15 required", rate));
      wait_drained(4000);
    end
  endtask

  // register map and AXI timing
  task automatic run_axi();
    logic [11:0] unmapped [6] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [9] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_CONFIG, ADDRESS_PATCHES, ADDRESS_CULLED,
                                   ADDRESS_CLAMPED, ADDRESS_TRIANGLES, ADDRESS_WAVES, ADDRESS_STALLS};
    logic [31:0] data;
    logic [31:0] saved [9];
    bit write_completed;
    bit read_completed;
    int address_edge;
    bit enable;

    // read every register from reset
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
    expect_register(ADDRESS_CONFIG, config_value, "CONFIG");
    check_idle("STATUS after reset");
    check_counters("after reset");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped");

    // vary the order of address and data
    axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 0, 3, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h1, "address before data");
    axi_write(ADDRESS_CONTROL, 32'h0, 4'hf, 3, 0, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h0, "data before address");
    axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 2, 2, 4, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h1, "together, late response");

    // byte strobes
    axi_write(ADDRESS_CONTROL, 32'h0, 4'he, 0, 0, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h1, "strobe 1110");
    axi_write(ADDRESS_CONTROL, 32'h0, 4'h0, 0, 0, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h1, "strobe 0000");
    axi_write(ADDRESS_CONTROL, 32'hffff_fffc, 4'hf, 0, 0, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h0, "ones above ENABLE and CLEAR");
    axi_write(ADDRESS_CONTROL, 32'hffff_ffff, 4'h1, 0, 0, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h1, "ENABLE and CLEAR");

    // traffic so that the counters hold values
    for (int i = 0; i < 12; i++) offer_patch((i == 3) ? 0 : random_range(1, 30), random_range(0, 4), (i == 5) ? 1 : 0);
    ready_mode = READY_RANDOM;
    wait_drained(4000);
    ready_mode = READY_HIGH;
    step(4);

    // writes to read-only and unmapped registers are ignored
    foreach (read_only[i]) read_register(read_only[i], saved[i]);
    foreach (read_only[i]) axi_write(read_only[i], ~saved[i], 4'hf, 0, 0, 0, write_completed);
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hffff_ffff, 4'hf, i % 3, (i + 1) % 3, 0, write_completed);
    foreach (read_only[i]) expect_register(read_only[i], saved[i], "read-only after a write");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped after a write");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after ignored writes");
    check_counters("after ignored writes");

    // data well ahead of its address and the reverse, with noise on the waiting channel
    axi_write(ADDRESS_CONTROL, 32'h0, 4'h1, 6, 0, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h0, "data six cycles before the address");
    axi_write(ADDRESS_CONTROL, 32'h1, 4'h1, 0, 6, 0, write_completed);
    expect_register(ADDRESS_CONTROL, 32'h1, "address six cycles before the data");
    axi_write(ADDRESS_CONTROL, 32'h3, 4'hf, 5, 0, 0, write_completed);
    step(6);
    check_counters("after a CLEAR with its data first");
    expect_register(ADDRESS_CONTROL, 32'h1, "after a CLEAR with its data first");
    for (int i = 0; i < 6; i++) offer_patch(random_range(1, 12), 0, (i == 2) ? 2 : 0);
    wait_drained(2000);
    axi_write(ADDRESS_CONTROL, 32'h3, 4'h1, 0, 5, 0, write_completed);
    step(6);
    check_counters("after a CLEAR with its address first");
    check_idle("after a CLEAR with its address first");

    // held responses keep the ready outputs low, as the monitor checks
    axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 0, 0, 6, write_completed);
    axi_read(ADDRESS_ID, 6, data, read_completed, address_edge);
    if (data !== ID_VALUE) fail("ID read with a late rready");

    // a write and a read of CONTROL at one edge: the read returns the old value
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = (trial == 0) ? 32'h1 : 32'h0;
      new_value = (trial == 0) ? 32'h0 : 32'h1;
      @(posedge axi_clk);
      @(negedge clk);
      fork
        axi_write(ADDRESS_CONTROL, new_value, 4'hf, 0, 0, 0, write_completed);
        begin
          @(posedge axi_clk);
          @(negedge clk);
          axi_read(ADDRESS_CONTROL, 0, data, read_completed, address_edge);
        end
      join
      if (address_edge != write_made_edge)
        fail($sformatf("read address at edge %0d did not meet the write made at edge %0d", address_edge, write_made_edge));
      if (data !== old_value)
        fail($sformatf("read at the write edge returned 0x%08h, expected the old value 0x%08h", data, old_value));
      expect_register(ADDRESS_CONTROL, new_value, "after the write at one edge");
    end

    // a counter read at the edge of a CLEAR returns the count before it
    read_register(ADDRESS_PATCHES, saved[0]);
    @(posedge axi_clk);
    @(negedge clk);
    fork
      axi_write(ADDRESS_CONTROL, 32'h3, 4'hf, 0, 0, 0, write_completed);
      begin
        @(posedge axi_clk);
        @(negedge clk);
        axi_read(ADDRESS_PATCHES, 0, data, read_completed, address_edge);
      end
    join
    if (address_edge != write_made_edge) fail("counter read did not meet the CLEAR write");
    if (data !== saved[0]) fail($sformatf("PATCHES read at the CLEAR edge returned %0d, expected %0d", data, saved[0]));
    step(6);
    check_counters("after CLEAR");

    // random accesses
    enable = 1'b1;
    for (int i = 0; i < 24; i++) begin
      logic [31:0] value;
      logic [3:0] strobe;
      value = random_word() & 32'hffff_fffd;
      strobe = 4'(random_word());
      axi_write(ADDRESS_CONTROL, value, strobe, random_range(0, 3), random_range(0, 3), random_range(0, 3), write_completed);
      if (strobe[0]) enable = value[0];
      axi_read(ADDRESS_CONTROL, random_range(0, 3), data, read_completed, address_edge);
      if (data !== 32'(enable)) fail($sformatf("CONTROL reads 0x%08h after random write, expected %0d", data, enable));
    end
    write_register(ADDRESS_CONTROL, 32'h1);

    // STATUS across the table's last read
    run_status_take();
  endtask

  // Three patches on consecutive edges from E into the idle block: the first (factor 6 to 14) bypasses into the
  // broadcast register, the second (factor 16) goes to the next-word register and the third is written to the table.
  // The take of the second word issues the read of the third, which is in flight for one cycle. The third word stays
  // in the table from edge E + 5 until the dispatcher takes it, 24 waves later.
  task automatic status_take_case(int index, inout int table_reads, inout int busy_reads);
    int factor;
    int last_factor;
    int waves;
    int lead;
    int accept_edge;
    int first_read_edge;
    int load_edge;
    int waited;
    int read_edges [5];
    logic [31:0] read_values [5];
    bit completed;
    factor = 6 + index % 9;
    last_factor = random_range(1, 64);
    waves = wave_count(factor);
    lead = 2 + index % 4;

    // place the first read's address on the axi_clk edge E + waves + lead
    align_phase(1'((waves + lead) % 2));
    accept_edge = edge_count + 1;
    offer_patch(factor, 0);
    offer_patch(16, 0);
    offer_patch(last_factor, 0);
    step(4);
    if (expected.size() != 3 || expected[0].accept_edge != accept_edge || expected[2].accept_edge != accept_edge + 2) begin
      fail($sformatf("patches of factors %0d, 16 and %0d not accepted on edges %0d to %0d", factor, last_factor,
                     accept_edge, accept_edge + 2));
      wait_drained(2000);
      return;
    end

    // read STATUS back to back across the take
    first_read_edge = accept_edge + waves + lead;
    while (edge_count < first_read_edge) step(1);
    foreach (read_edges[i]) begin
      axi_read(ADDRESS_STATUS, 0, read_values[i], completed, read_edges[i]);
      if (!completed) fail("STATUS read across the table's last read dropped");
    end
    if (read_edges[0] != first_read_edge)
      fail($sformatf("STATUS read at edge %0d, planned for %0d", read_edges[0], first_read_edge));

    // find the third word's take from the first patch's, every wave following on the next edge
    waited = 0;
    while (known_first_issue < accept_edge && waited < 200) begin
      step(1);
      waited++;
    end
    if (known_first_issue < accept_edge) fail($sformatf("no first wave of the factor %0d patch accepted at edge %0d", factor, accept_edge));
    load_edge = known_first_issue + waves + wave_count(16);

    // A read taken at edge A shows the state after edge A - 2.
    foreach (read_edges[i]) begin
      int state_edge;
      state_edge = read_edges[i] - 2;
      if (held_history[state_edge % HISTORY] > 0) begin
        busy_reads++;
        if (!read_values[i][STATUS_BUSY])
          fail($sformatf("STATUS read at edge %0d reads 0x%08h: BUSY clear with %0d patches held at edge %0d",
                         read_edges[i], read_values[i], held_history[state_edge % HISTORY], state_edge));
      end
      if (state_edge >= accept_edge + 5 && state_edge < load_edge) begin
        table_reads++;
        if (read_values[i][STATUS_TABLE_EMPTY])
          fail($sformatf("STATUS read at edge %0d reads 0x%08h: TABLE_EMPTY set with a word in the table from edge %0d to %0d (factors %0d, 16 and %0d accepted from edge %0d)",
                         read_edges[i], read_values[i], accept_edge + 5, load_edge - 1, factor, last_factor,
                         accept_edge));
      end
    end
    wait_drained(2000);
  endtask

  task automatic run_status_take();
    int cases;
    int table_reads;
    int busy_reads;
    cases = 64;
    table_reads = 0;
    busy_reads = 0;
    ready_mode = READY_HIGH;
    wait_drained(2000);
    for (int index = 0; index < cases; index++) begin
      status_take_case(index, table_reads, busy_reads);
      if (index % 16 == 15)
        $display("STATUS across the table's last read: %0d cases, %0d reads with a word in the table, %0d with a patch held",
                 index + 1, table_reads, busy_reads);
    end
    if (table_reads < 4 * cases)
      fail($sformatf("only %0d STATUS reads fell while a word was in the table, at least %0d planned", table_reads, 4 * cases));
    check_idle("after the table's last reads");
  endtask

  // mark the counters with an event at the last lost edge and the first counted edge of a CLEAR
  function automatic void note_clear_edges(int write_edge);
    int lost;
    for (int i = 0; i < COUNTERS; i++)
      if (i != COUNTER_TRIANGLES) begin
        lost = (i == COUNTER_WAVES || i == COUNTER_STALLS) ? write_edge - 1 : write_edge;
        if (count_history[lost % HISTORY][i] != count_history[(lost - 1) % HISTORY][i]) clear_lost_seen[i] = 1'b1;
        if (count_history[(lost + 1) % HISTORY][i] != count_history[lost % HISTORY][i]) clear_kept_seen[i] = 1'b1;
      end
    if (last_reserved_edge == write_edge) clear_lost_seen[COUNTERS] = 1'b1;
    if (last_reserved_edge == write_edge + 1) clear_kept_seen[COUNTERS] = 1'b1;
  endfunction

  // A factor-4 patch from idle, then a culled patch with a reserved field at the
  // offset from the CLEAR's edge. The CLEAR is made 8 edges after the axi_clk edge
  // that follows the alignment.
  task automatic clear_patch_trial(int offset);
    int aligned_edge;
    align_phase(1'b1);
    aligned_edge = edge_count;
    offer_patch(4, offset + 4);
    offer_patch(0, 2, 20'h00002);
    step(6);
    write_register(ADDRESS_CONTROL, 32'h3);
    step(2);
    if (clear_edge != aligned_edge + 8) fail($sformatf("CLEAR made at edge %0d, planned for %0d", clear_edge, aligned_edge + 8));
    note_clear_edges(clear_edge);
    $display("CLEAR at edge %0d, culled patch at %0d", clear_edge, last_reserved_edge);
    wait_drained(1000);
    check_counters($sformatf("CLEAR with a patch %0d edges from it", offset));
    check_idle("after CLEAR trial");
  endtask

  // A clamped patch at the offset from the CLEAR's edge, checked in flight and
  // then dropped by a core reset, because its 384 waves would take too long
  task automatic clear_clamped_trial(int offset);
    int aligned_edge;
    int lag;
    align_phase(1'b1);
    aligned_edge = edge_count;
    offer_patch(65 + random_range(0, 62), offset + 7);
    step(6);
    write_register(ADDRESS_CONTROL, 32'h3);
    step(2);
    if (clear_edge != aligned_edge + 8) fail($sformatf("CLEAR made at edge %0d, planned for %0d", clear_edge, aligned_edge + 8));
    note_clear_edges(clear_edge);
    step(4);
    check_counter_in_flight(COUNTER_PATCHES, "PATCHES after a CLEAR", lag);
    check_counter_in_flight(COUNTER_CLAMPED, "CLAMPED after a CLEAR", lag);
    $display("CLEAR at edge %0d, clamped patch %0d edges from it: PATCHES %0d, CLAMPED %0d", clear_edge, offset,
             expected_counter(COUNTER_PATCHES), expected_counter(COUNTER_CLAMPED));
    core_reset(4);
    wait_drained(200);
  endtask

  // A CLEAR while the link alternates a stall and a take at every edge, shifted by one edge in the second trial
  task automatic clear_link_trial(int shift);
    ready_mode = READY_LOW;
    offer_patch(12, 0);
    step(40);
    align_phase(1'b1);
    fork
      begin
        step(shift);
        ready_mode = READY_FOLLOW;
      end
      write_register(ADDRESS_CONTROL, 32'h1 | 32'h2);
    join
    step(2);
    note_clear_edges(clear_edge);
    ready_mode = READY_HIGH;
    wait_drained(1000);
    check_counters($sformatf("CLEAR with the link shifted by %0d", shift));
  endtask

  // counters against the bench, one-cycle events on both axi_clk phases
  task automatic run_counters();
    int attempts;
    int lag;
    int reads;

    // traffic, then exact counts
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int i = 0; i < 12; i++) offer_patch(random_range(0, 36), random_range(0, 5));
    wait_drained(4000);
    check_counters("after traffic");

    // culled and clamped patches accepted on each phase
    for (int phase = 0; phase < 2; phase++) begin
      align_phase(phase);
      offer_patch(0, 0);
      step(6);
      align_phase(phase);
      offer_patch(65 + phase, 0);
      wait_drained(1000);
    end
    if (!(culled_phase[0] && culled_phase[1])) fail("culled patches did not land on both axi_clk phases");
    if (!(clamped_phase[0] && clamped_phase[1])) fail("clamped patches did not land on both axi_clk phases");
    check_counters("single culled and clamped patches");

    // single stall cycles and single waves on each phase
    for (int p = 0; p < 2; p++) begin
      stall_phase[p] = 1'b0;
      take_phase[p] = 1'b0;
    end
    ready_mode = READY_FOLLOW;
    attempts = 0;
    while (!(stall_phase[0] && stall_phase[1] && take_phase[0] && take_phase[1]) && attempts < 8) begin
      align_phase(attempts % 2);
      if (attempts >= 4) step(1);
      offer_patch(1, 0);
      wait_drained(500);
      attempts++;
    end
    ready_mode = READY_HIGH;
    if (!(stall_phase[0] && stall_phase[1])) fail("single stall cycles did not land on both axi_clk phases");
    if (!(take_phase[0] && take_phase[1])) fail("single waves did not land on both axi_clk phases");
    $display("single events over %0d patches, stalls %0d", attempts, expected_counter(COUNTER_STALLS));
    check_counters("single stalls and waves");

    // exact reads with a patch accepted and a link event at every edge
    ready_mode = READY_FOLLOW;
    offer_patch(16, 0);
    offer_patch(17, 0);
    for (int i = 0; i < 40; i++) offer_patch((i % 8 == 3) ? 65 + i : 0, 0, (i % 5 == 2) ? 1 : 0);
    reads = 0;
    while (offers.size() > 0 || patch_valid) begin
      check_counter_in_flight(reads % 3, "patch counters in mid-traffic", lag);
      reads++;
    end
    for (int i = 0; i < 12; i++) check_counter_in_flight((i % 2 == 0) ? COUNTER_WAVES : COUNTER_STALLS, "link counters in mid-traffic", lag);
    $display("%0d patch counter reads and 12 link counter reads exact in mid-traffic", reads);

    // drop the clamped patches rather than wait for their waves
    core_reset(4);
    ready_mode = READY_HIGH;
    wait_drained(1000);
    check_counters("after reads in mid-traffic and a core reset");

    // a CLEAR among patches accepted, issued and taken on either side of it
    for (int offset = -1; offset <= 1; offset++) clear_patch_trial(offset);
    for (int offset = 0; offset <= 1; offset++) clear_clamped_trial(offset);
    for (int shift = 0; shift <= 1; shift++) clear_link_trial(shift);
    for (int i = 0; i <= COUNTERS; i++) begin
      string names [COUNTERS + 1] = '{"PATCHES", "CULLED", "CLAMPED", "TRIANGLES", "WAVES", "STALLS", "RESERVED_ERROR"};
      if (!clear_lost_seen[i] || !clear_kept_seen[i])
        fail($sformatf("CLEAR trials put no %s event at the %s edge", names[i], clear_lost_seen[i] ? "first counted" : "last lost"));
    end

    // a CLEAR while waves and stalls count at random
    ready_mode = READY_LOW;
    offer_patch(36, 0);
    step(160);
    check_status(32'h1 << STATUS_TABLE_EMPTY, (32'h1 << STATUS_TABLE_EMPTY) | (32'h1 << STATUS_TABLE_FULL), "all issued");
    check_counter_in_flight(COUNTER_STALLS, "stalls in mid-traffic", lag);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    step(30);
    write_register(ADDRESS_CONTROL, 32'h3);
    ready_mode = READY_HIGH;
    wait_drained(2000);
    check_counters("after CLEAR in mid-traffic");

    // RESERVED_ERROR set, cleared and set again
    offer_patch(2, 0, 20'h00010);
    wait_drained(500);
    check_status(32'h1 << STATUS_RESERVED_ERROR, 32'h1 << STATUS_RESERVED_ERROR, "reserved error set");
    write_register(ADDRESS_CONTROL, 32'h3);
    step(6);
    check_status(32'h0, 32'h1 << STATUS_RESERVED_ERROR, "reserved error cleared");
    offer_patch(1, 0, 20'h40000);
    wait_drained(500);
    check_status(32'h1 << STATUS_RESERVED_ERROR, 32'h1 << STATUS_RESERVED_ERROR, "reserved error set again");
  endtask

  // core reset alone
  task automatic run_reset_core();
    logic [31:0] data;
    bit completed;
    bit completed_enable;
    int address_edge;
    for (int round = 0; round < 10; round++) begin
      int traffic;
      traffic = random_range(8, 60);
      ready_mode = (round % 3 == 0) ? READY_RANDOM : READY_HIGH;
      ready_percent = 70;
      if (round == 4) ready_mode = READY_LOW;
      if (round == 2) offer_patch(3, 0, 20'h00100);
      for (int i = 0; i < 12; i++) offer_patch(random_range(0, 24), random_range(0, 4));
      if (round == 4) traffic = 250;
      step(traffic);
      if (round == 3) begin
        offers.delete();
        wait_offers(500);
      end
      align_phase(1'b0);

      // sweep the reset across an AXI transfer and both axi_clk phases
      fork
        begin
          if (round % 2 == 0) begin
            axi_read(ADDRESS_ID, round % 3, data, completed, address_edge);
            if (!completed || data !== ID_VALUE) fail("ID read across a core reset");
          end else begin
            axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, round % 3, 0, round % 4, completed);
            if (!completed) fail("CONTROL write across a core reset");
          end
        end
        begin
          if (round == 6) write_register(ADDRESS_CONTROL, 32'h0);
          step(round);
          core_reset(4);
        end
        begin
          // make a CONTROL write inside the reset
          if (round == 6) begin
            wait (rst_n == 1'b0);
            axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 0, 0, 0, completed_enable);
            if (!completed_enable) fail("CONTROL write inside a core reset dropped");
            step(4);
            if (write_made_edge > last_core_reset_edge || write_made_edge < last_core_reset_edge - 3)
              fail("CONTROL write was not made inside the core reset");
          end
        end
        begin
          // offer a patch in the last reset cycle, or the first or second after it
          if (round >= 7) begin
            wait (rst_n == 1'b0);
            repeat (round - 5) @(posedge clk);
            @(negedge clk);
            offers.delete();
            offer_patch(random_range(1, 20), 0);
          end
        end
      join
      $display("core reset %0d, %0d clk cycles into an AXI transfer: %0d patches dropped so far", round, round, patches_dropped);
      step(1);
      expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after a core reset");
      if (round == 3) begin
        step(3);
        check_idle("straight after a core reset");
        check_counters("straight after a core reset");
      end
      ready_mode = READY_HIGH;
      wait_drained(3000);
      if (round == 2) check_status(32'h0, 32'h1 << STATUS_RESERVED_ERROR, "RESERVED_ERROR after a core reset");
    end
  endtask

  // AXI reset alone, at each phase of a transfer
  task automatic run_reset_axi();
    logic [31:0] data;
    bit completed;
    int address_edge;
    int lag;
    offer_patch(2, 0, 20'h00001);
    for (int round = 0; round < 24; round++) begin
      int kind;
      int offset;
      kind = round % 4;
      offset = round / 4;
      for (int i = 0; i < 4; i++) offer_patch(random_range(1, 30), random_range(0, 3));
      ready_mode = (round % 5 == 0) ? READY_RANDOM : READY_HIGH;
      step(random_range(10, 40));
      fork
        begin
          case (kind)
            0: axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 0, 2, 3, completed);
            1: axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 2, 0, 3, completed);
            2: axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 0, 0, 4, completed);
            default: axi_read(ADDRESS_ID, 4, data, completed, address_edge);
          endcase
        end
        begin
          repeat (offset) @(posedge axi_clk);
          axi_reset(2);
          // an access in the first cycle after the reset
          if (round % 2 == 0) begin
            axi_read(ADDRESS_CONTROL, 0, data, completed, address_edge);
            if (!completed || data !== 32'h0) fail($sformatf("CONTROL reads 0x%08h in the first cycle after an AXI reset", data));
          end else begin
            axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, 0, 0, 0, completed);
            if (!completed) fail("write in the first cycle after an AXI reset dropped");
          end
        end
      join
      step(2);
      if (round % 6 == 3) begin
        check_counter_in_flight(COUNTER_PATCHES, "patches after an AXI reset", lag);
        check_counter_in_flight(COUNTER_WAVES, "waves after an AXI reset", lag);
      end
      read_register(ADDRESS_CONTROL, data);
      if (data !== 32'(shadow_enable)) fail($sformatf("CONTROL reads 0x%08h after an AXI reset, expected %0d", data, shadow_enable));
      step(random_range(0, 40));
      enable_core();
    end
    ready_mode = READY_HIGH;
    wait_drained(4000);
    check_status(32'h1 << STATUS_RESERVED_ERROR, 32'h1 << STATUS_RESERVED_ERROR, "RESERVED_ERROR kept by AXI resets");
  endtask

  // both resets, together and overlapping
  task automatic run_reset_both();
    logic [31:0] data;
    bit completed;
    int address_edge;
    for (int round = 0; round < 12; round++) begin
      int offset;
      offset = round - 6;
      ready_mode = (round % 3 == 1) ? READY_LOW : ((round % 3 == 2) ? READY_RANDOM : READY_HIGH);
      for (int i = 0; i < 10; i++) offer_patch(random_range(0, 30), random_range(0, 3));
      step(random_range(10, 150));
      fork
        begin
          if (offset > 0) step(offset);
          core_reset(4);
        end
        begin
          if (offset < 0) step(-offset);
          axi_reset(2);
        end
        begin
          if (round % 2 == 0) axi_read(ADDRESS_STATUS, round % 4, data, completed, address_edge);
          else axi_write(ADDRESS_CONTROL, 32'h1, 4'hf, round % 3, 0, 2, completed);
        end
      join
      $display("both resets, core reset %0d clk cycles after the AXI reset", offset);
      expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after both resets");
      if (round % 4 == 0) begin
        offers.delete();
        ready_mode = READY_HIGH;
        wait_drained_accepted();
        check_idle("after both resets");
        check_counters("after both resets");
      end
      enable_core();
      ready_mode = READY_HIGH;
      wait_drained(4000);
    end
  endtask

  // ENABLE falls in mid-patch
  task automatic run_enable();
    for (int round = 0; round < 6; round++) begin
      ready_mode = (round % 2 == 0) ? READY_HIGH : READY_RANDOM;
      ready_percent = 75;
      for (int i = 0; i < 16; i++) offer_patch(random_range(1, 20), (i % 4 == 0) ? random_range(0, 3) : 0);
      step(random_range(5, 80));
      write_register(ADDRESS_CONTROL, 32'h0);
      step(random_range(20, 200));
      if (patch_ready) fail("patch_ready high while disabled");
      if (round % 2 == 0) begin
        wait_drained_accepted();
        check_status(32'h0, 32'h1 << STATUS_BUSY, "disabled and drained");
      end
      enable_core();
      wait_drained(6000);
    end
  endtask

  // wait until every accepted patch has left, with patches still offered
  task automatic wait_drained_accepted();
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 6000) begin
      step(1);
      waited++;
    end
    if (expected.size() > 0) fail("accepted patches did not drain while disabled");
    step(8);
  endtask

  // core reset from a random power-up state
  // Patches of one, six and 13 triangles alternate, so that lanes 10 and 11 are empty in some waves and carry
  // records in others. A tile that kept a record from power-up shows it in an empty lane.
  task automatic run_powerup();
    int factors [10] = '{1, 2, 1, 3, 2, 1, 4, 3, 2, 1};
    $display("power-up word 0x%016h", power_up_word);
    if (power_up_word == '0) fail("the run started from all zeros, so it needs +verilator+rand+reset+2 for a random start");

    // check the state that the reset left
    check_idle("after the power-up reset");
    check_counters("after the power-up reset");

    // alternate the lanes, each patch from idle
    foreach (factors[i]) begin
      offer_patch(factors[i], 0);
      wait_drained(500);
    end
    $display("patches from idle done: %0d waves checked", waves_checked);

    // alternate them back to back, with the link ready at random
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int i = 0; i < 40; i++) offer_patch(random_range(1, 4), random_range(0, 2));
    wait_drained(2000);
    $display("patches back to back done: %0d waves checked", waves_checked);
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    start_run();
    if (test_name != "axi") enable_core();
    case (test_name)
      "workload": begin watchdog_edges = 12000; run_workload(); end
      "factors": begin watchdog_edges = 8000; run_factors(); end
      "backpressure": begin watchdog_edges = 12000; run_backpressure(); end
      "back_to_back": begin watchdog_edges = 40000; run_back_to_back(); end
      "full": begin watchdog_edges = 40000; run_full(); end
      "staging_conflict": begin watchdog_edges = 6000; run_staging_conflict(); end
      "axi": begin watchdog_edges = 24000; run_axi(); end
      "counters": begin watchdog_edges = 8000; run_counters(); end
      "reset_core": begin watchdog_edges = 10000; run_reset_core(); end
      "reset_axi": begin watchdog_edges = 10000; run_reset_axi(); end
      "reset_both": begin watchdog_edges = 10000; run_reset_both(); end
      "enable": begin watchdog_edges = 10000; run_enable(); end
      "powerup": begin watchdog_edges = 4000; run_powerup(); end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
