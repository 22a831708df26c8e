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

# table word fields that the tile does not read
[[allow]]
what = "unread_input"
names = ["in_table[423]", "in_table[424]", "in_table[425]", "in_table[426]", "in_table[427]", "in_table[428]", "in_table[429]", "in_table[430]", "in_table[431]", "in_table[432]", "in_table[433]", "in_table[434]", "in_table[435]", "in_table[436]", "in_table[437]", "in_table[438]", "in_table[460]", "in_table[461]", "in_table[462]", "in_table[463]", "in_table[464]", "in_table[465]", "in_table[466]", "in_table[467]", "in_table[468]", "in_table[469]", "in_table[470]", "in_table[471]", "in_table[472]", "in_table[473]", "in_table[474]", "in_table[475]", "in_table[476]", "in_table[477]", "in_table[478]", "in_table[479]", "in_table[480]", "in_table[481]", "in_table[482]", "in_table[483]", "in_table[484]", "in_table[485]", "in_table[486]", "in_table[487]", "in_table[488]", "in_table[489]", "in_table[490]", "in_table[491]", "in_table[492]", "in_table[493]", "in_table[494]", "in_table[495]", "in_table[496]", "in_table[497]", "in_table[498]", "in_table[499]", "in_table[500]", "in_table[501]", "in_table[502]", "in_table[503]", "in_table[504]", "in_table[505]", "in_table[506]", "in_table[507]", "in_table[508]", "in_table[509]", "in_table[510]", "in_table[511]"]
reason = "bits 438:423 of the table word carry the patch ID, which nothing in the design reads, and bits 511:460 are zero by the table word's format; the top ties both fields low at the tiles' in_table ports"

# signals and clocks up to M6
[routing]
top_layer = "M6"

# committed hand-off views, which the top is built with
[[rebuilt]]
committed = "views/tess_tile.lef"
built = "build/tess_tile/views/tess_tile.lef"

[[rebuilt]]
committed = "views/tess_tile_*.lib"
built = "build/tess_tile/views/tess_tile_*.lib"
