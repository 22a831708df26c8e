# Trial: which of the top ECO's edits moves func-mode hold (not part of the flow; runs/30). STAGE_INPUT is the
# routed 5_2_route.odb and ECO_SPEF its extraction (flow/tess_top/eco_extract.tcl). Applies the ECO stage's edits in
# its order, without its incremental global route, and prints func-mode setup and hold at both corners and the
# worst hold path's ends after each. Nets that an edit makes have no extracted parasitics and are timed without wire.
# Saves nothing.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/route_layers.tcl
source flow/tess_top/eco_clock.tcl
source flow/tess_top/eco_place.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
read_constraints 1 func
set_propagated_clock [all_clocks]

proc hold_step {title} {
    report_stage_slack $title
    set paths [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1]
    foreach path $paths {
        puts [format "  %s: hold %.1f ps, %s -> %s" $title [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

hold_step "routed"
split_far_clock_leaves 30
hold_step "leaves split"
move_register_to_loads {u_reset/south_reset_n$_DFF_P_}
hold_step "register moved"
repair_design
hold_step "slew repaired"
repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_buffer_removal
hold_step "setup repaired"
