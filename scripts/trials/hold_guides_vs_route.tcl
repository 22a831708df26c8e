# Hold of the worst tile inputs on the ECO's guides or on a routed extraction (not part of the flow; runs/34)
# TRIAL_ODB is a database of the ECO stage saved before its reroute (scripts/trials/eco_hold_variants.sh), timed on its
# guides, or on the extraction that the stage reads (TRIAL_SPEF); or a routed database with TRIAL_SPEF, its extraction.
source flow/late.tcl
load_late_stage $::env(TRIAL_ODB) 1
source flow/tess_top/route_layers.tcl
if {[info exists ::env(TRIAL_SPEF)]} {
    set title routed
    read_spef -corner slow $::env(TRIAL_SPEF)
    read_spef -corner fast $::env(TRIAL_SPEF)
} else {
    set title guides
    estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
report_stage_slack "$title, flow"
foreach pin {u_tile_11/in_valid u_tile_9/in_triangle[5] u_tile_9/in_table[393]} {
    puts "== $title: $pin"
    report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded -digits 1
}
