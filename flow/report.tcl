# Placed timing and area report

source flow/setup.tcl
load_stage $::env(STAGE_INPUT) SS signoff
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement

# Write the full reports
report_worst_slack -max -digits 1 > $reports/3_worst_slack.txt
report_worst_slack -min -digits 1 >> $reports/3_worst_slack.txt
report_tns -digits 1 >> $reports/3_worst_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/3_worst_paths.txt
report_check_types -violators > $reports/3_check_types.txt
check_setup -verbose > $reports/3_check_setup.txt

# Count cells by kind and flavour
set counts [dict create cells 0 area 0.0 macro_area 0.0 flops 0 scan_flops 0 clock_gates 0 macros 0 taps 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match DFF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]

# Find the worst setup slack of each pipeline stage, named sNN_ in the register names
set stage_slack {}
foreach register [all_registers -edge_triggered -cells] {
    if {![regexp {(?:^|/)(s[0-9][0-9])_} [get_full_name $register] -> stage]} continue
    set slack [get_property [lindex [get_pins -of_objects $register -filter "direction==input && name==D"] 0] slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {![dict exists $stage_slack $stage] || $slack < [dict get $stage_slack $stage]} {
        dict set stage_slack $stage $slack
    }
}

# List the worst ten endpoints
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write the summary
set summary [open $reports/3_summary.txt w]
puts $summary "$design placed at the slow corner (SS, 0.63 V, 100 C), ideal clocks, placement parasitics"
puts $summary "pulse-width checks on clock pins wait for the tree: the unbuffered clock nets' slew is not the design's"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cells %d (flops %d, scan flops %d, clock gates %d), taps %d, macros %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates] \
    [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2 (%.3f x %.3f um)" \
    [dict get $counts area] [dict get $counts macro_area] $core_area [expr {[$core dx] / double($micron)}] \
    [expr {[$core dy] / double($micron)}]]
puts $summary [format "utilization %.1f%% of the core, %.1f%% of the core outside macros" \
    [expr {100 * ([dict get $counts area] + [dict get $counts macro_area]) / $core_area}] \
    [expr {100 * [dict get $counts area] / ($core_area - [dict get $counts macro_area])}]]
set cells [dict get $counts cells]
puts $summary [format "flavours LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts LVT] / $cells}] [expr {100.0 * [dict get $counts RVT] / $cells}] \
    [expr {100.0 * [dict get $counts SLVT] / $cells}]]
if {[dict size $stage_slack]} {
    puts $summary "worst setup slack by stage (ps):"
    foreach stage [lsort [dict keys $stage_slack]] {
        puts $summary [format "  %s %8.1f" $stage [dict get $stage_slack $stage]]
    }
}
puts $summary "worst endpoints (slack ps, start -> end):"
foreach line $worst { puts $summary "  $line" }
close $summary
puts [exec cat $reports/3_summary.txt]
