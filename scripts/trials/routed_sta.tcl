# Time a routed top with a SPEF of its own in func mode (not part of the flow; runs/28)
# Prints the worst setup and hold endpoints and writes the slew violators to REPORTS. STAGE_INPUT is a 5_2_route.odb,
# SPEF its extraction (the ECO stage's results/5_2_route.spef).
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1 func
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set_propagated_clock [all_clocks]
report_stage_slack "routed, extracted, func"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -digits 1 -format end -corner slow
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -slack_max 0 -digits 1 -corner slow
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -slack_max 0 -digits 1 -format end
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS)/routed_slew.txt
