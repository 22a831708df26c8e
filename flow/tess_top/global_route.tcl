# The top's global-route settings, read by flow/global_route.tcl after the shared ones

# The top's layers, reserves and clock rules for global routing (flow/tess_top/route_layers.tcl, which the tree stage
# reads too when it routes the tree to measure it)
source flow/tess_top/route_layers.tcl

# Repair slew, capacitance, setup and hold with global-route parasitics at both corners
# Setup is repaired in func mode, because the flow mode's free scan_en (188 ps into every scan flop's enable) is
# timed by neither sign-off mode and repair spent itself on those paths (runs/18). Hold is repaired in the flow mode,
# which times the shift paths through the scan inputs as well as the functional ones.
# Setup is repaired twice. Run 21's repair read -183.1 ps in func mode when it ended, and the same database read
# -310.8 ps from the guides that it kept after legalization and the incremental route: the nets of the buffers
# that repair adds are estimated unrouted, and legalization moves those buffers. The first round is therefore
# legalized and routed, and setup repaired again on those routes, before hold.
proc repair_at_global_route {} {
    repair_design
    read_constraints 1 func
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_stage_slack "global route, func"
    repair_timing -setup -repair_tns 100 -max_utilization 85
    report_stage_slack "setup repaired, func"
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_stage_slack "legalized and routed, func"
    repair_timing -setup -repair_tns 100 -max_utilization 85
    report_stage_slack "setup repaired again, func"
    read_constraints 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin 10 -max_utilization 85
    report_stage_slack "repaired, flow"
    # Slew once more, after the setup and hold repairs: trial r12's stage left 187 pins over the limit on its guides,
    # worst 877.9 ps at u_dispatch/lane_triangle[64]/D behind a BUFx24 296 um away, where the setup repairs had
    # removed 46 buffers (runs/28)
    repair_design
    report_stage_slack "slew repaired again, flow"
}

# Close the M6 strip along each tile's east edge before the first global route, so that no guide, and no wire of
# the detailed routes that follow, ends in it (flow/tess_top/edge_strips.tcl)
source flow/tess_top/edge_strips.tcl
block_tile_edge_strips M6
