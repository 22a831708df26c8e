# Guide boxes that put M6 inside a tile's outline, and new guides for named nets as the wire repair makes them (not
# part of the flow; runs/39)
#
# Over a tile, the abstract's M6 obstruction and the closed edge strip (flow/tess_top/edge_strips.tcl) leave M6 little
# or no room, yet the global router may pass a via stack through M6 there. Run 39's detailed route left three shorts
# where broadcast_416_column_6's guide drops from M7 through M6 in the gcell column over u_tile_12's east edge. The
# listing is coarse: the boxes are whole gcells, and the detailed router routed all the others. STAGE_INPUT is a
# database with guides (5_1_grt, 5_2_route). With NETS set, those nets lose their wire and guides and are globally
# routed again alone with the wire repair's settings (flow/tess_top/eco_wire.tcl), and their new guides are listed;
# nothing is saved.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/edge_strips.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_tile_edge_strips M6

# The tiles' outlines, as {x0 y0 x1 y1}
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tess_tile"} continue
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $outlines] != 16} { stop "found [llength $outlines] tiles, not 16" }

# The M6 guide boxes of one net that lie wholly inside a tile's outline
proc m6_boxes_in_tiles {net} {
    global outlines
    set found {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "M6"} continue
        set b [$guide getBox]
        foreach outline $outlines {
            lassign $outline x0 y0 x1 y1
            if {[$b xMin] >= $x0 && [$b xMax] <= $x1 && [$b yMin] >= $y0 && [$b yMax] <= $y1} {
                lappend found [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
                break
            }
        }
    }
    return $found
}
proc um {v} { global dbu; return [format %.3f [expr {$v / double($dbu)}]] }

set count 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getGuides]] == 0} continue
    incr guided
    foreach box [m6_boxes_in_tiles $net] {
        incr count
        puts "m6 in tile: [$net getName] [join [lmap v $box {um $v}] { }]"
    }
}
puts "m6_guides_in_tiles: $count M6 guide boxes inside a tile's outline, over $guided nets with guides"

if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
    foreach name $::env(NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} { stop "no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    }
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.5
    source flow/tess_top/route_layers.tcl
    global_route -verbose
    foreach name $::env(NETS) {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            set b [$guide getBox]
            puts "new guide: $name [[$guide getLayer] getName] [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]"
        }
        puts "rerouted alone: $name has [llength [m6_boxes_in_tiles $net]] M6 guide boxes inside a tile's outline"
    }
}
