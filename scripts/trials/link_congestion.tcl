# Global-route a placed top for its congestion alone (not part of the flow; runs/26)
# The route uses the global-route stage's layers and reserves, stops after a few congestion iterations and writes
# the overflowing gcells to REPORTS/congestion.rpt, counted here by layer and by band of the die. STAGE_INPUT is a
# 3_place.odb.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 0 func
source flow/tess_top/route_layers.tcl
set reports $::env(REPORTS)
file mkdir $reports
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/congestion.rpt -verbose
