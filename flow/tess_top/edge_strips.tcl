# The M6 strip along each tile's east edge, which the tile abstract's M6 obstruction leaves open
# Read by the global-route stage (flow/tess_top/global_route.tcl), which closes the strips before the top's first
# global route, and by the ECO and the wire repair (flow/tess_top/eco.tcl, flow/tess_top/eco_wire.tcl), which check
# that they are still closed before they route.
#
# The abstract (views/tess_tile.lef) blocks M6 from x 0 to 45.023 um of its 45.954 um width and has no M6 signal pin,
# so a 0.931 um strip of M6 stays open along each tile's east edge. The strip leads nowhere: M6 runs east-west, so a
# wire in it can only end there, shorted to or too near the obstruction (the markers of runs 25, 28 and 30). A guide
# that crosses the strip on M6 can't be routed inside the guide once the strip is closed (runs/34). An obstruction
# made before the first global route keeps every guide and every wire of both routers out of the strips.

# The strips of one layer as boxes in database units, one list {tile x0 y0 x1 y1} a strip
proc tile_edge_strips {layer_name} {
    set block [ord::get_db_block]
    set strips {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "tess_tile"} continue
        if {[$inst getOrient] ne "R0"} { stop "tile [$inst getName] is not placed R0" }
        set covered_left {}
        set covered_right {}
        foreach obs [$master getObstructions] {
            if {[$obs getTechLayer] eq "NULL" || [[$obs getTechLayer] getName] ne $layer_name} continue
            lappend covered_left [$obs xMin]
            lappend covered_right [$obs xMax]
        }
        if {[llength $covered_left] != 1} { stop "tile abstract has [llength $covered_left] $layer_name obstructions, not one" }
        set box [$inst getBBox]
        set origin_x [lindex [$inst getOrigin] 0]
        set obs_left [expr {$origin_x + [lindex $covered_left 0]}]
        set obs_right [expr {$origin_x + [lindex $covered_right 0]}]
        if {$obs_left > [$box xMin]} {
            lappend strips [list [$inst getName] [$box xMin] [$box yMin] $obs_left [$box yMax]]
        }
        if {$obs_right < [$box xMax]} {
            lappend strips [list [$inst getName] $obs_right [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $strips] == 0} { stop "no $layer_name strip found along any tile's edge" }
    return $strips
}

# Put a block obstruction over each strip
proc block_tile_edge_strips {layer_name} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $layer_name]
    set strips [tile_edge_strips $layer_name]
    foreach strip $strips {
        lassign $strip tile x0 y0 x1 y1
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
    puts "edge strips: [llength $strips] $layer_name obstructions over the tiles' open edge strips"
}

# Stop unless each strip lies under a block obstruction of its layer
proc check_tile_edge_strips {layer_name} {
    set block [ord::get_db_block]
    set strips [tile_edge_strips $layer_name]
    set boxes {}
    foreach obs [$block getObstructions] {
        set box [$obs getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach strip $strips {
        lassign $strip tile x0 y0 x1 y1
        set closed 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} { set closed 1; break }
        }
        if {!$closed} { stop "the $layer_name strip along $tile's edge has no obstruction" }
    }
    puts "edge strips: [llength $strips] $layer_name strips closed"
}
