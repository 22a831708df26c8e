# Arcosolium-TESS tile: implementation
include = "signoff/tess_tile.limits.toml"
design = "designs/tess_tile.json"

[files]
synth = "build/tess_tile/results/asap7/tess_tile/base/1_2_yosys.v"
odb = "build/tess_tile/db/6_final.odb"
gds = "build/tess_tile/results/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/tess_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tess_tile.shift.sdc"]

# partition budgets against the top's broadcast and staging registers
[[timing.port]]
name = "in_*"
input_ns = [0.020, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"
output_ns = [-0.020, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan ports, 20% of the period in either mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.020, 0.188]
output_ns = [0.0, 0.188]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.020, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clock driver
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis; the RTL ties scan_out low"
