# Read a saved global-route database back and report the clock arrivals of the registers and the frame, and the
# worst slack in flow and func mode, with global-route parasitics (not part of the flow; runs/18).
# Environment as for scripts/trials/frame_trial.tcl, with STAGE_INPUT a 5_1_grt.odb; reports go to REPORTS.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/frame.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_frame_arrivals "global-route parasitics"
report_stage_slack "global route, flow"
read_constraints 1 func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_slack "global route, func"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORTS)/grt_func_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORTS)/grt_func_hold.txt
