# Top timing ECO after detailed route

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/route_layers.tcl
source flow/tess_top/eco_clock.tcl
source flow/tess_top/eco_place.tcl
source flow/tess_top/eco_patch.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# The M6 strips along the tiles' east edges are closed from the global-route stage on (flow/tess_top/edge_strips.tcl),
# so that every guide and wire keeps out of them; the incremental global routes and the reroute below need them too
source flow/tess_top/edge_strips.tcl
check_tile_edge_strips M6

# Report the routed top with extracted parasitics in both modes
proc report_extracted {title} {
    global platform reports
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/eco_$title.spef
    read_spef -corner slow $reports/eco_$title.spef
    read_spef -corner fast $reports/eco_$title.spef
    foreach mode {flow func} {
        read_constraints 1 $mode
        set_propagated_clock [all_clocks]
        report_stage_slack "$title, extracted, $mode"
    }
    puts [format "%s, extracted: %d slew and %d capacitance violators" $title \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -digits 1 -corner slow \
        > $reports/eco_${title}_setup.txt
    report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -digits 1 -corner fast \
        > $reports/eco_${title}_hold.txt
    report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_${title}_electrical.txt
    file delete $reports/eco_$title.spef
}

# Time the routed top with its extracted parasitics
# Run 23's routed top read 182 slew violators at the slow corner in sign-off, where the guides' parasitics showed 36,
# so the repair reads the routed database's own SPEF (flow/tess_top/eco_extract.tcl). Nets that the repair makes
# have no extracted parasitics and are timed as if without wire, so a second repair below reads placement parasitics.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
read_constraints 1 func
set_propagated_clock [all_clocks]
report_stage_slack "routed, extracted, func"
puts [format "routed, extracted: %d slew and %d capacitance violators" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# The link_ready registers' clock delays, measured here in func mode and added once the incremental route is open
# (flow/tess_top/eco_clock.tcl)
set link_ready_delays [link_ready_delays 25.0 10.0]
read_constraints 1
set_propagated_clock [all_clocks]
report_stage_slack "routed, extracted, flow"
read_constraints 1 func
set_propagated_clock [all_clocks]

# Move, repair slew, capacitance, setup and hold
# The global-route stage repairs setup twice. What it left on trial r12 (runs/28) was the south reset register's
# output, which placement had put 240 um from its loads (flow/tess_top/eco_place.tcl), the wave link's input and a few
# paths behind long nets; the register moves, link_ready's clock is delayed where its input misses, and setup is
# repaired once more in func mode, whose constraints the sign-off times (the flow mode's free scan_en is timed by
# neither sign-off mode, runs/18).
# Hold is repaired in the flow mode, which times the shift paths as well as the functional ones.
# Buffers are not removed, so that the repair only adds to the routed design.
# The incremental global route opens before the repair, so that every net the repair makes gets its guides. On the
# routed tile, hold buffers repaired outside it stopped the detailed router with a connectivity error after its
# first pass.
global_route -start_incremental
patch_table_status
split_far_clock_leaves 30
move_register_to_loads {u_reset/south_reset_n$_DFF_P_}
split_scan_load {u_reset/south_reset_n$_DFF_P_}
add_link_ready_delays $link_ready_delays

# Repair slew to 80% of the limit
# Run 31's reroute read 69 slew misses at SS, up to 30% over the limit, on nets that the estimates before it had
# passed.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_buffer_removal
report_stage_slack "setup repaired, func"
read_constraints 1
set_propagated_clock [all_clocks]
report_stage_slack "setup repaired, flow"

repair_timing -hold -hold_margin 10 -max_utilization 85 -skip_buffer_removal
report_stage_slack "repaired, flow"

# Legalize the new cells and route their guides
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
eco_destroy_empty_nets
check_placement

# Repair slew again on placement parasitics, which give the repair's own nets their wire
# Run 24's repair read the SPEF, in which the nets that it had made have no parasitics, so it timed them without wire:
# its hold buffers and wire buffers then left 76 slew misses at SS once routed (worst 448.7 ps at a hold buffer's
# output). Hold is not repaired again here, since the estimates read hold worse than the SPEF. The guides' parasitics
# served on the routed database alone (scripts/trials/eco_grt_slew.tcl: 54 slew misses, 11 after one repair), but
# after this stage's repair and legalization the second repair stopped on them with RSZ-0074, a guide that no longer
# reached a moved pin (u_table/_2343_), and routing the guides before legalizing left the global router in its maze
# stage for over ten minutes (runs/25). The placement estimate needs no guides.
# The repair is left out where the estimate finds more misses than the SPEF did (182), because it would then rebuild
# nets that the route serves.
estimate_parasitics -placement
set estimated [sta::max_slew_violation_count]
puts [format "repaired, placement parasitics: %d slew and %d capacitance violators" $estimated \
    [sta::max_capacitance_violation_count]]
if {$estimated <= 182} {
    global_route -start_incremental
    repair_design -slew_margin 20
    report_stage_slack "repaired again on placement parasitics, flow"
    puts [format "repaired again on placement parasitics: %d slew violators" [sta::max_slew_violation_count]]
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion_2.rpt
    check_placement
} else {
    puts "eco: the second slew repair is left out, the estimate finds $estimated misses"
}

# Take every signal wire off and route again from the guides
# An incremental detailed route, with only the changed nets unwired, stopped eight minutes in with DRT-1231 on a pin
# whose net the repair had not touched (u_output_queue/head_2_clone_50/SI). The guides of the untouched nets are the
# ones that the first route followed.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr unwired
}
puts "eco: [llength [$block getInsts]] instances, took the wires off $unwired nets"

# Route the design on the route stage's layers
limit_routing_layers
set_thread_count 8
detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_2_eco_antennas.txt
if {![design_is_routed]} { stop "the design has unrouted nets after the ECO" }

# Save before the extraction, which drops the router's patches from the database
# Saved after it, run 24's database kept none of the 96,363 patches of run 23's, and sign-off's LVS found 9 of its
# shapes missing from the GDS.
save_stage $::env(STAGE_OUTPUT)
report_extracted eco
