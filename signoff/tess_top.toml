# Arcosolium-TESS top: implementation
include = "signoff/tess_top.limits.toml"
design = "design.json"

[files]
synth = "build/tess_top/results/1_synth.v"
odb = "build/tess_top/results/6_final.odb"
gds = "build/tess_top/results/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/tess_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tess_top.shift.sdc"]

# SRAM macro of the patch table and staging banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# hardened tile partition
[[macro]]
name = "tess_tile"
lef = "build/tess_tile/views/tess_tile.lef"
gds = "build/tess_tile/results/6_final.gds"
lib = { slow = "build/tess_tile/views/tess_tile_slow.lib", fast = "build/tess_tile/views/tess_tile_fast.lib", typical = "build/tess_tile/views/tess_tile_typical.lib" }

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis; the RTL ties scan_out low"
