# Pin placement helpers

# Spread scan ports through an edge's list, chain k at (k + 1/2) / chains of its length
proc interleave_scan_pins {names port chains} {
    set result {}
    set count [llength $names]
    set next 0
    for {set index 0} {$index < $count} {incr index} {
        if {$next < $chains && $index >= int(($next + 0.5) * $count / $chains)} {
            lappend result "$port\[$next\]"
            incr next
        }
        lappend result [lindex $names $index]
    }
    for {} {$next < $chains} {incr next} { lappend result "$port\[$next\]" }
    return $result
}

# Place pins in order along one edge, evenly between start and end (um along the edge, default the whole edge
# less a corner clearance), on the tracks of one layer
proc place_edge_pins {edge names layer_name {start ""} {end ""}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / double($micron)}]
    set length [expr {4 * [$layer getPitch] / double($micron)}]
    set clearance 2.0

    if {$edge in {north south}} {
        set tracks [$grid getGridX]
        set low [expr {[$die xMin] / double($micron)}]
        set high [expr {[$die xMax] / double($micron)}]
        set size [list $width $length]
    } else {
        set tracks [$grid getGridY]
        set low [expr {[$die yMin] / double($micron)}]
        set high [expr {[$die yMax] / double($micron)}]
        set size [list $length $width]
    }
    if {$start eq ""} { set start [expr {$low + $clearance}] }
    if {$end eq ""} { set end [expr {$high - $clearance}] }

    set count [llength $names]
    set step [expr {($end - $start) / double($count)}]
    set used {}
    set index 0
    foreach name $names {
        set wanted [expr {round(($start + ($index + 0.5) * $step) * $micron)}]
        set track [nearest_track $tracks $wanted]
        if {[dict exists $used $track]} {
            error "pins $name and [dict get $used $track] meet on one $layer_name track of the $edge edge"
        }
        dict set used $track $name
        set position [expr {$track / double($micron)}]
        switch $edge {
            north { set location [list $position [expr {[$die yMax] / double($micron)}]] }
            south { set location [list $position [expr {[$die yMin] / double($micron)}]] }
            west { set location [list [expr {[$die xMin] / double($micron)}] $position] }
            east { set location [list [expr {[$die xMax] / double($micron)}] $position] }
        }
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "placed $count pins on the $edge edge ($layer_name)"
}

# Find the track nearest a coordinate in a sorted track list
proc nearest_track {tracks wanted} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] <= $wanted} { set low $middle } else { set high $middle }
    }
    set below [lindex $tracks $low]
    set above [lindex $tracks $high]
    return [expr {abs($wanted - $below) <= abs($above - $wanted) ? $below : $above}]
}
