# Arcosolium-TESS top: implementation
include = "signoff/tess_top.limits.toml"
design = "design.json"
# The top is read flat with its 16 tiles (about 370,000 cells): every tool's time-out is four times its default.
patience = 4

# corner of the power item and the drop, typical unless -D power_corner=SS is given
[vars]
power_corner = "TT"

# The layout starts from the RTL without the table status mend, which its ECO adds as gates, so the final netlist is
# proved against a synthesis of the committed RTL (make synth-top-rtl).
[files]
synth = "build/tess_top_rtl/results/asap7/tess_top/base/1_2_yosys.v"
odb = "build/tess_top/db/6_final.odb"
gds = "build/tess_top/results/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/tess_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tess_top.shift.sdc"]

# resets and clocks
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# wave_ready's registers, clocked ahead of the registers' mean (flow/tess_top/link.tcl)
[[timing.offset]]
name = ["u_output_queue/link_ready*"]
reason = "link_ready and link_ready_n sample wave_ready beside its pin and select every wave_data bit across the 320 um link, so they are clocked about 165 ps ahead of the registers' mean: their input path is one buffer long, and their outputs need the time for the select's wire"

# interfaces in scan shift, at their functional budgets
[[timing.port]]
name = "patch_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "wave_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan ports, 20% of the period in either mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# power-up run
# It stands here because design.json's bench already has the twelve runs that sign-off allows. Verilator's options
# in its plusargs start every register from a random state, where the bench's own runs start from zeros.
[[extra_bench]]
top = "tess_top_tb"
files = ["tb/tess_model_pkg.sv", "tb/tess_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=powerup +seed=13 +verilator+rand+reset+2 +verilator+seed+13"]

# power on the sustained stretch of the workload run, with the link ready and factors 16 to 64
# The bench prints the window's ends as figures. Reset, the idle probes, the drain and the closing register reads
# stay out, because they would dilute the steady-state activity.
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
corner = "$power_corner"

# SRAM macro of the patch table and staging banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# hardened tile partition
[[macro]]
name = "tess_tile"
lef = "views/tess_tile.lef"
gds = "build/tess_tile/results/6_final.gds"
lib = { slow = "views/tess_tile_slow.lib", fast = "views/tess_tile_fast.lib", typical = "views/tess_tile_typical.lib" }

# signals and clocks up to M7; M8 and M9 carry the supply mesh
[routing]
top_layer = "M7"

# hand-off views written by make views-top and committed by make update-views-top
[[rebuilt]]
committed = "views/tess_top.lef"
built = "build/tess_top/views/tess_top.lef"

[[rebuilt]]
committed = "views/tess_top_*.lib"
built = "build/tess_top/views/tess_top_*.lib"

[[rebuilt]]
committed = "views/tess_top.*.sdc"
built = "build/tess_top/views/tess_top.*.sdc"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis; the RTL ties scan_out low"

# AXI4-Lite inputs that the register map leaves unread (doc/interface.rst, Ports and Register map)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are word-aligned, so address bits 1:0 are unread; awprot and arprot are ignored by the interface; the only writable register, CONTROL, has bits 1:0 (ENABLE, CLEAR), so write data bits 31:2 and the strobes of bytes 3:1 select nothing"

# AXI4-Lite responses that are constant by the interface
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every access gets an OKAY response (doc/interface.rst, Ports and Register map), so bresp and rresp are tied to 0"
