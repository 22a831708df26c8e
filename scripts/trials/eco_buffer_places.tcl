# Count an ECO database's hold and repair buffers by where they stand against the tiles (not part of the flow; runs/34)
read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tess_tile"} { lappend tiles [$inst getBBox] }
}
if {[llength $tiles] != 16} { error "eco_buffer_places: [llength $tiles] tiles, not 16" }

# Distance from a point to the nearest tile outline, in um
proc tile_distance {x y} {
    global tiles micron
    set best 1e9
    foreach box $tiles {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set best [expr {min($best, hypot($dx, $dy) / double($micron))}]
    }
    return $best
}

foreach kind {hold wire rebuffer} {
    set near 0
    set total 0
    foreach inst [$block getInsts] {
        if {![regexp "(^|/)${kind}\[0-9\]+$" [$inst getName]]} continue
        incr total
        lassign [$inst getLocation] x y
        if {[tile_distance $x $y] < 5.0} { incr near }
    }
    puts "buffers $kind: $total, $near within 5 um of a tile"
}
