# Measure a global-route stage's database again with a full global route of its own (not part of the flow; runs/21)
# The router's routes do not survive in the database, so the stage's settings are read again and the design routed
# before the clock arrivals and both modes' slacks are read with global-route parasitics. STAGE_INPUT is 5_1_grt.odb.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/frame.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
source flow/tess_top/global_route.tcl
pin_access
global_route -congestion_iterations 100 -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_frame_arrivals "global-route parasitics"
report_stage_slack "global route, flow"
read_constraints 1 func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_slack "global route, func"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $::env(REPORTS)/setup.txt
report_checks -path_delay max -from [get_ports wave_ready] -digits 1 -format full_clock_expanded > $::env(REPORTS)/wave_ready.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $::env(REPORTS)/hold.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/electrical.txt
