// AXI4-Lite slave and control register
module tess_axi_slave
  import tess_pkg::*;
(
  input  logic        axi_clk,
  input  logic        reset_n,

  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,

  output logic        enable,
  output logic        clear_request,

  input  logic [8:0]  status,
  input  logic [31:0] patches,
  input  logic [31:0] culled,
  input  logic [31:0] clamped,
  input  logic [31:0] triangles,
  input  logic [31:0] waves,
  input  logic [31:0] stalls
);

  localparam logic [31:0] IDENTIFIER = 32'h5445_5301;
  localparam logic [9:0] CONTROL_INDEX = 10'h001;

  logic       address_held;
  logic       address_control;
  logic       data_held;
  logic [1:0] data_bits;
  logic       data_strobe;

  logic       address_take;
  logic       data_take;
  logic       write_go;
  logic       address_held_next;
  logic       data_held_next;
  logic       bvalid_next;
  logic       read_take;
  logic       rvalid_next;
  logic [31:0] read_value;
  logic [31:0] configuration;

  // hold the write address and data until both are present
  assign address_take = awvalid & awready;
  assign data_take = wvalid & wready;
  assign write_go = address_held & data_held;
  assign address_held_next = (address_held & ~write_go) | address_take;
  assign data_held_next = (data_held & ~write_go) | data_take;
  assign bvalid_next = write_go | (bvalid & ~bready);

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      bvalid <= bvalid_next;
      awready <= ~address_held_next & ~bvalid_next;
      wready <= ~data_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      address_control <= awaddr[11:2] == CONTROL_INDEX;
    end
    if (data_take) begin
      data_bits <= wdata[1:0];
      data_strobe <= wstrb[0];
    end
  end

  // write CONTROL, CLEAR lasting one AXI cycle
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_go & address_control & data_strobe & data_bits[1];
      if (write_go & address_control & data_strobe) begin
        enable <= data_bits[0];
      end
    end
  end

  // sample the addressed register at the edge that takes the read address
  assign read_take = arvalid & arready;
  assign rvalid_next = read_take | (rvalid & ~rready);
  assign configuration = {19'd0, 5'(TILE_LATENCY), 3'd0, 5'(TILES)};

  always_comb begin
    case (araddr[11:2])
      10'h000: read_value = IDENTIFIER;
      10'h001: read_value = {31'd0, enable};
      10'h002: read_value = {23'd0, status};
      10'h003: read_value = configuration;
      10'h004: read_value = patches;
      10'h005: read_value = culled;
      10'h006: read_value = clamped;
      10'h007: read_value = triangles;
      10'h008: read_value = waves;
      10'h009: read_value = stalls;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      rvalid <= 1'b0;
      arready <= 1'b0;
    end else begin
      rvalid <= rvalid_next;
      arready <= ~rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      rdata <= read_value;
    end
  end

endmodule
