# Top step ahead of the clock tree: drive each broadcast bit's tiles from a buffer above their column

# A net that reaches tiles in several columns (the table word above all) was buffered by repair_design from one
# point at the north row's top edge, and each buffer then drove the eight south-row pins along the channel between
# the rows. The 512 bits need about 512 horizontal tracks there, which the 12 um channel does not have, and global
# routing spilled onto the tiles' blocked layers (runs/12). The plan routes the table word to the south row on M7
# over the north-row tile of its own column. Each such net therefore gets one buffer a column, placed in the north
# band right above the column's pins, which drives that column's north-row pin and, on M7 over the tile, its
# south-row pin. Only the trunk from the source to the column buffers runs east and west, in the north band.
# Detailed placement after the tree legalizes the buffers.

source flow/clone.tcl

proc distribute_by_tile_column {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    if {$master eq "NULL"} { stop "no BUFx4f_ASAP7_75t_L" }

    # Columns of the array from the tiles' boxes, and the height just above the north row and its halo
    set columns {}
    set north_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tess_tile"} continue
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
        set north_top [expr {max($north_top, [$box yMax])}]
    }
    set edges [lsort -integer [dict keys $columns]]
    set row [expr {round(0.27 * $micron)}]
    set base_y [expr {$north_top + round(1.5 * $micron)}]

    set distributed 0
    set kinds {}
    # Sources first, since the walk below destroys buffer-driven nets
    set sources {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        if {[string match BUF* [[$driver getMaster] getName]]} continue
        lappend sources $net
    }
    foreach net $sources {
        lassign [sinks_through_buffers $net] leaves passed

        # Group the tile pins by column; anything else stays on the source net
        set groups [dict create]
        set others {}
        foreach leaf $leaves {
            lassign $leaf iterm parity
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tess_tile" || $parity} {
                lappend others $leaf
                continue
            }
            set x [[$inst getBBox] xMin]
            dict lappend groups [lsearch -exact $edges $x] $iterm
        }
        if {[dict size $groups] < 2 || [llength $others] > 2} continue
        foreach leaf $others {
            if {[lindex $leaf 1]} { stop "[$net getName] reaches a non-tile sink inverted" }
        }

        # Take the old buffers off and connect the other sinks straight to the source
        foreach leaf $leaves { [lindex $leaf 0] disconnect }
        set driven {}
        foreach inst $passed {
            lappend driven [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
        }
        foreach old_net $driven {
            if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        foreach leaf $others { [lindex $leaf 0] connect $net }

        # One buffer a column, above the mean of its pins
        set name [string map {\\ {} [ _ ] {} / _} [$net getName]]
        dict for {column members} $groups {
            # The buffer and its net take different names: a netlist may not give an instance and a net one name,
            # and a SPEF reader takes such a net's nodes for the instance's pins.
            set buffer [odb::dbInst_create $block $master "${name}_column_${column}_buffer"]
            set column_net [odb::dbNet_create $block "${name}_column_$column"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $column_net
            set sum 0
            foreach iterm $members {
                set box [$iterm getBBox]
                incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
                $iterm connect $column_net
            }
            # Stack the buffers of neighbouring bits in a few rows, so that legalization moves them little
            set y [expr {$base_y + ($distributed % 6) * $row}]
            $buffer setLocation [expr {$sum / [llength $members]}] $y
            $buffer setPlacementStatus PLACED
        }
        incr distributed
        foreach iterm [dict get $groups [lindex [dict keys $groups] 0]] {
            dict incr kinds [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
        }
    }
    puts "distributed $distributed nets by tile column: $kinds"
    return $distributed
}
