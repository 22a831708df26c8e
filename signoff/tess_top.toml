# Arcosolium-TESS top: implementation
include = "signoff/tess_top.limits.toml"
design = "design.json"
# The top is read flat with its 16 tiles (about 370,000 cells): every tool's time-out is four times its default.
patience = 4

[files]
synth = "build/tess_top/results/asap7/tess_top/base/1_2_yosys.v"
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

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis; the RTL ties scan_out low"
