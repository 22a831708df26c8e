# Read the wave link's paths on a placed top or its tree (not part of the flow; runs/26)
# Clocks are ideal at placement, so link_ready is given the tree stage's early arrival as a latency. After the tree
# (BUILT=1, a 4_cts.odb) the clocks are propagated and the derates apply. Prints the worst paths from link_ready and
# from the head-pointer copies to wave_data, wave_ready into link_ready, and the worst setup and hold endpoints.
# STAGE_INPUT is a 3_place.odb or a 4_cts.odb.
source flow/late.tcl
set built [expr {[info exists ::env(BUILT)] && $::env(BUILT)}]
load_late_stage $::env(STAGE_INPUT) $built func
source flow/tess_top/link.tcl
if {$built} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_stage_slack "tree func, propagated clocks"
} else {
    set_clock_latency [expr {-$link_ready_offset}] [get_pins u_output_queue/link_ready*/CLK]
    estimate_parasitics -placement
    report_stage_slack "placed func, link_ready [expr {-$link_ready_offset}] ps"
}

puts "=== link_ready to the link"
report_checks -from [get_pins u_output_queue/link_ready*/CLK] -to [get_ports {wave_data[*] wave_valid}] \
    -path_delay max -digits 1 -fields {fanout cap slew} -corner slow
puts "=== head-pointer copies to the link"
report_checks -from [get_pins -hierarchical *head*clone*/CLK] -to [get_ports {wave_data[*]}] -path_delay max \
    -digits 1 -fields {fanout cap slew} -corner slow
puts "=== wave_ready in"
report_checks -from [get_ports wave_ready] -path_delay max -digits 1 -corner slow
puts "=== worst endpoints"
report_checks -path_delay max -digits 1 -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -digits 1 -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
