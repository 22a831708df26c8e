# Measure a tree database's clock arrivals with placement parasitics and with those of a two-iteration global route
# (not part of the flow; runs/16). Environment as for scripts/trials/frame_trial.tcl, with STAGE_INPUT a tree database.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/frame.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_frame_arrivals "placement parasitics"
report_stage_slack "placement parasitics"
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
pin_access
global_route -congestion_iterations 2 -allow_congestion -verbose
estimate_parasitics -global_routing
report_frame_arrivals "global-route parasitics"
report_stage_slack "global route, flow"
read_constraints 1 func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_slack "global route, func"
report_checks -path_delay min -digits 1 -format full_clock_expanded > $::env(REPORTS)/hold.txt
report_checks -path_delay max -digits 1 -format full_clock_expanded > $::env(REPORTS)/setup.txt
