# Count how the routed guides in the database reach the tiles (not part of the flow; runs/21); sourced by
# scripts/trials/tile_crossings.tcl after it reads a database, and by diagnostics that route in the same session
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tess_tile"} { lappend tiles $inst }
}
if {![llength $tiles]} { error "no tiles in $::env(STAGE_INPUT)" }
set crossing [dict create]
foreach tile $tiles { dict set crossing [$tile getName] 0 }
set guided 0
foreach net [$block getNets] {
    set hits [dict create]
    set guides [$net getGuides]
    if {[llength $guides]} { incr guided }
    foreach guide $guides {
        if {[[$guide getLayer] getName] ne "M7"} continue
        set box [$guide getBox]
        foreach tile $tiles {
            set tile_box [$tile getBBox]
            if {[$box xMin] >= [$tile_box xMin] && [$box xMax] <= [$tile_box xMax] &&
                [$box yMin] < [$tile_box yMax] - 5 * $micron && [$box yMax] > [$tile_box yMin] + 5 * $micron} {
                dict set hits [$tile getName] 1
            }
        }
    }
    foreach name [dict keys $hits] { dict incr crossing $name }
}
if {!$guided} { error "no net has a routing guide: not a global-route database" }
foreach tile [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles] {
    set tile_box [$tile getBBox]
    set pins 0
    set beside 0
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        incr pins
        set found 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set west [expr {[$box xMax] <= [$tile_box xMin] && [$box xMax] > [$tile_box xMin] - 13 * $micron}]
            set east [expr {[$box xMin] >= [$tile_box xMax] && [$box xMin] < [$tile_box xMax] + 13 * $micron}]
            # only guides level with the tile array
            if {($west || $east) && [$box yMin] > [$tile_box yMin] - 120 * $micron && [$box yMax] < [$tile_box yMax] + 120 * $micron} {
                set found 1
                break
            }
        }
        incr beside $found
    }
    puts [format "%-10s at %6.1f %6.1f um: %4d nets cross it on M7; %4d signal pins, %4d of them on nets in a column channel" \
        [$tile getName] [expr {[$tile_box xMin] / double($micron)}] [expr {[$tile_box yMin] / double($micron)}] \
        [dict get $crossing [$tile getName]] $pins $beside]
}
