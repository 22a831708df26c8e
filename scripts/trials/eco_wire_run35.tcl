# Kept from commit 2859aae, where make ran it as flow/tess_top/eco_wire.tcl on run 34's ECO database (runs/35).
# The committed flow closes the edge strips before the first global route and has a wire repair of its own, so its
# layout does not need this script; make and CI do not call it. It runs at commit 2859aae, with that commit's flow.
#
# Top wire repair on the ECO's routed database: new guides and a route for the nets that the ECO's reroute left
# with router markers
#
# The ECO (flow/tess_top/eco.tcl) closes the open M6 strip along each tile's east edge only after its global route,
# so that the detailed router alone reads the obstruction. A guide that crosses the strip on M6 can then not be
# routed as planned. record[401] runs from u_tile_12's out_record[17] on M6 along the channel between the tile rows,
# down M7 over u_tile_13's east edge (gcell column x 514.14 to 514.71 um) and east on M6 across the strip to its
# wire buffer in the channel beside the tile. The router had no legal way down inside that guide and left one via
# stack inside u_tile_13's M4 to M6 obstructions: three markers, and the short to the tile's VDD that sign-off's LVS
# finds (runs/31, runs/34).
#
# This stage moves each such guide's M7 column to its buffer's gcell column, out of the tile, takes the net's wire
# off and lets the detailed router route it again with every other wire in place. It stops if a net's guides are
# not the ones it was written for, so it changes nothing on another route.

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set tech [$block getTech]
set reports $::env(REPORTS)
file mkdir $reports

# The net, its guides as routed (layer, via layer, box in database units, whether it covers a pin) and the guides
# to route it with
set repairs {
    {record\[401\]}
}
set old_guides {
    {M5 M5 477090 222870 477660 227430 1}
    {M5 M6 477090 222870 477660 223440 0}
    {M6 M6 477090 222870 514710 223440 0}
    {M6 M7 514140 222870 514710 223440 0}
    {M7 M7 514140 161880 514710 223440 0}
    {M6 M7 514140 161880 514710 162450 0}
    {M6 M6 514140 161880 516990 162450 0}
    {M5 M6 516420 161880 516990 162450 0}
    {M4 M5 516420 161880 516990 162450 0}
    {M3 M4 516420 161880 516990 162450 0}
    {M2 M3 516420 161880 516990 162450 0}
    {M1 M2 516420 161880 516990 162450 1}
}
# The M6 run along the channel goes on to the buffer's column, and M7 comes down there, clear of u_tile_13
set new_guides {
    {M5 M5 477090 222870 477660 227430 1}
    {M5 M6 477090 222870 477660 223440 0}
    {M6 M6 477090 222870 516990 223440 0}
    {M6 M7 516420 222870 516990 223440 0}
    {M7 M7 516420 161880 516990 223440 0}
    {M6 M7 516420 161880 516990 162450 0}
    {M5 M6 516420 161880 516990 162450 0}
    {M4 M5 516420 161880 516990 162450 0}
    {M3 M4 516420 161880 516990 162450 0}
    {M2 M3 516420 161880 516990 162450 0}
    {M1 M2 516420 161880 516990 162450 1}
}

proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    return [lsort $guides]
}

foreach name $repairs {
    set net [$block findNet $name]
    if {$net eq "NULL"} { stop "no net $name" }
    if {[guide_list $net] ne [lsort $old_guides]} {
        stop "the guides of $name are not the ones this repair was written for: [guide_list $net]"
    }
    if {[$net getWire] eq "NULL"} { stop "$name has no wire" }
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide $new_guides {
        lassign $guide layer_name via_name x0 y0 x1 y1 to_term
        set layer [$tech findLayer $layer_name]
        set via_layer [$tech findLayer $via_name]
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set made [odb::dbGuide_create $net $layer $via_layer $box 0]
        if {$made eq "NULL"} { stop "no guide made on $layer_name for $name" }
        $made setIsConnectedToTerm $to_term
    }
    puts "eco_wire: $name unwired, [llength $new_guides] guides written"
}

# Route the nets without wires; every other wire stays as the input's router left it
limit_routing_layers
set_thread_count 8
detailed_route -output_drc $reports/5_2_wire_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_2_wire_antennas.txt
if {![design_is_routed]} { stop "the design has unrouted nets after the wire repair" }
foreach name $repairs {
    if {[[$block findNet $name] getWire] eq "NULL"} { stop "$name has no wire after the repair" }
}
save_stage $::env(STAGE_OUTPUT)
