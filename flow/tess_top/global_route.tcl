# The top's global-route settings, read by flow/global_route.tcl after the shared ones

# Let the top's signals over the tiles onto M7 in global routing
# The global router gives the top routing layer its lower neighbour's macro obstruction when a macro's obstructions
# end right under it (extendObstructions), so with M7 as the top layer it left M7 over the tiles, whose abstract
# blocks M1 to M6, with no capacity, and the array overflowed (runs/14). Naming M8 as the top layer, with all of its
# capacity taken away, keeps M7 open over the tiles and still routes no signal above M7. The detailed router reads
# the M2 to M7 range again from limit_routing_layers.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# Leave the top's repair to the next build of its tree
# With global-route parasitics the tree database's clock pins arrive up to several hundred picoseconds away from the
# arrivals that the tree step balanced with placement estimates, so hold fails on every input of the late SRAMs
# (8,080 endpoints, worst -328.6 ps at u_stage_a_0/u_macro/ce_in), and setup repair chases the flow mode's scan_en
# paths (-623.9 ps) and the same clock error. After the repair that was tried, 386 slew buffers and 83 setup
# buffers, the incremental global route ended with congestion after 50 minutes (runs/15). The routed database
# goes to sign-off unrepaired, which lists every miss as it stands, until the tree is built again.
set repair_steps {}

# Stop global routing after ten congestion iterations and leave what overflow is left to the detailed router
# With the floorplan of 4adf2b7 the top's global route had not converged after 29 of its 100 iterations and 70
# minutes, the later iterations taking four minutes each. Two iterations of the same tree database leave an
# overflow of 3,539 in 2,392 congested gcells; 2,231 of those lie inside the tiles' outlines, 2,052 of them where the
# layer has no capacity at all, mostly single wires of the table word's column nets, clock nets and their delay
# chains. The detailed router has to take such wires round through the channels (runs/16).
set congestion_iterations 10
set congestion_options {-allow_congestion}

# Take the clock tree's non-default rules off before global routing
# When its iterations end with overflow, the global router drops the rule of one clock net and starts its iterations
# again, and at the top it went on net by net: four rounds of ten iterations, about five minutes each, had dropped
# the rules of clknet_1_0_3_clk_regs, clknet_0_clk, clknet_0_clk_regs and net45333, with 32 of the tree's 36 ruled nets
# left (runs/16). The clock nets are therefore routed at the default width and spacing.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr ruled
}
puts "took the non-default rule off $ruled nets"
