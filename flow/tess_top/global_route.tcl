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

# With the rules off, the full 100 iterations converge: a side route of run 16's tree database reached no overflow
# after 26 iterations in 29 min 41 s of global routing (runs/16). A cap of ten iterations with -allow_congestion
# left 2,718 overflow inside the tiles, and the detailed route of that stalled at
# 164 violations (runs/16), so the level keeps the shared 100 iterations and allows no overflow.
