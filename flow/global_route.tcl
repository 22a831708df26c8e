# Global route

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Reserve a quarter of each routing layer's tracks for detailed routing, as the platform does
set top_layer [expr {$design eq "tess_top" ? "M7" : "M6"}]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.5

# Let the top's signals over the tiles onto M7 in global routing
# The global router gives the top routing layer its lower neighbour's macro obstruction when a macro's obstructions
# end right under it (extendObstructions), so with M7 as the top layer it left M7 over the tiles, whose abstract
# blocks M1 to M6, with no capacity, and the array overflowed (runs/14). Naming M8 as the top layer, with all of its
# capacity taken away, keeps M7 open over the tiles and still routes no signal above M7. The detailed router reads
# the M2 to M7 range again from limit_routing_layers.
if {$design eq "tess_top"} {
    set_routing_layers -signal M2-M8 -clock M4-M8
    set_global_routing_layer_adjustment M8 1.0
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair with global-route parasitics
estimate_parasitics -global_routing
report_stage_slack "global route"
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 10 -max_utilization 85

# Legalize the repair and route its nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

check_placement

estimate_parasitics -global_routing
report_stage_slack "repaired at global route"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/5_1_worst_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/5_1_worst_hold.txt
global_connect

save_stage $::env(STAGE_OUTPUT)
