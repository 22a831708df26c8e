// Top four-state testbench
`timescale 1ns / 1ps

module xcheck_top_tb;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int FACTOR = 5;
  localparam int WAVES = 3;
  localparam int TIMEOUT_CYCLES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic patch_valid = 1'b0;
  logic patch_ready;
  logic [63:0] patch_data = '0;
  logic wave_valid;
  logic wave_ready = 1'b1;
  logic [2047:0] wave_data;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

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
    .s_axi_awprot(3'b000),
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
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Toggle both clocks in one process, so that each rising edge of axi_clk falls in the time step of a rising clk
  // edge without a race between them.
  initial begin
    forever begin
      #0.469;
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  int errors = 0;
  int waves = 0;
  int cycles = 0;
  bit core_checking = 1'b0;
  bit axi_checking = 1'b0;

  task automatic unknown(string name, string value);
    errors++;
    if (errors <= 10) $display("%t: %s is %s", $realtime, name, value);
  endtask

  // Check the control outputs at every falling clk edge once their own reset has ended
  always @(negedge clk) begin
    cycles++;
    if (core_checking) begin
      if ($isunknown(patch_ready)) unknown("patch_ready", $sformatf("%b", patch_ready));
      if ($isunknown(wave_valid)) unknown("wave_valid", $sformatf("%b", wave_valid));
    end
    if (axi_checking) begin
      if ($isunknown(s_axi_awready)) unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready)) unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
    end
  end

  // count the waves taken
  always @(posedge clk) begin
    if (core_checking && wave_valid === 1'b1 && wave_ready) waves++;
  end

  // stop a run that hangs
  always @(negedge clk) begin
    if (cycles > TIMEOUT_CYCLES) begin
      $display("stimulus did not finish within %0d clk cycles", TIMEOUT_CYCLES);
      $display("XCHECK FAIL (%0d errors)", errors + 1);
      $finish;
    end
  end

  // Write a register: address and data together, then the response
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (!address_done || !data_done) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    $display("%t: wrote 0x%h to 0x%h, bresp %b", $realtime, data, address, s_axi_bresp);
  endtask

  // Read a register
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    $display("%t: read 0x%h from 0x%h, rresp %b", $realtime, data, address, s_axi_rresp);
  endtask

  logic [31:0] patches;

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // hold both resets for their minimum lengths, which end together
    $display("core reset for %0d clk cycles, AXI reset for %0d axi_clk cycles", CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_checking = 1'b1;
    axi_checking = 1'b1;

    // enable the block
    axi_write(12'h004, 32'h0000_0001);

    // offer one patch
    @(negedge clk);
    patch_data = 64'(FACTOR) << 37 | 64'(16) << 16 | 64'h0001;
    patch_valid = 1'b1;
    do @(posedge clk); while (patch_ready !== 1'b1);
    @(negedge clk);
    patch_valid = 1'b0;
    patch_data = '0;
    $display("%t: patch of factor %0d accepted", $realtime, FACTOR);

    // take its waves, then read PATCHES
    while (waves < WAVES) @(negedge clk);
    $display("%t: %0d waves taken", $realtime, waves);
    axi_read(12'h010, patches);
    if (patches !== 32'd1) begin
      $display("PATCHES reads 0x%h, expected 1", patches);
      errors++;
    end
    repeat (8) @(negedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL (%0d errors)", errors);
    end
    $finish;
  end
endmodule
