# Trial of the ECO's register move on a global-route stage's database with the guides' parasitics (not part of the
# flow; runs/28). STAGE_INPUT is a 5_1_grt.odb. Saves nothing.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/route_layers.tcl
source flow/tess_top/eco_place.tcl
read_constraints 1 func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_slack "guides, func"
report_checks -path_delay max -through [get_pins u_reset/south_reset_n\$_DFF_P_/QN] -digits 1 -format full_clock_expanded
global_route -start_incremental
move_register_to_loads {u_reset/south_reset_n$_DFF_P_}
estimate_parasitics -placement
repair_design
detailed_placement
global_route -end_incremental
eco_destroy_empty_nets
check_placement
estimate_parasitics -global_routing
report_stage_slack "moved, guides, func"
report_checks -path_delay max -through [get_pins u_reset/south_reset_n\$_DFF_P_/QN] -digits 1 -format full_clock_expanded
report_checks -path_delay max -to [get_pins u_reset/south_reset_n\$_DFF_P_/D] -digits 1
report_checks -path_delay min -through [get_pins u_reset/south_reset_n\$_DFF_P_/QN] -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -digits 1 -format end
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_slack "moved, guides, flow"
