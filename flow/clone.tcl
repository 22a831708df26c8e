# Register cloning by column

# Return the sinks that a net reaches through buffers and inverters, each with the parity of the inverters on its way,
# and the buffers and inverters passed
proc sinks_through_buffers {net} {
    set leaves {}
    set passed {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current parity]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend passed $inst
                lappend pending [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master]}]
            } else {
                lappend leaves [list $iterm $parity]
            }
        }
    }
    return [list $leaves $passed]
}

# Place an instance at the centre of the instances of some pins
proc place_at_centre {inst iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
}

# Copy a flop's chain position, so that the restitch takes the clone into the chain beside it
proc copy_scan_position {from to} {
    foreach name {scan_chain scan_position} {
        set property [odb::dbIntProperty_find $from $name]
        if {$property ne "NULL"} { odb::dbIntProperty_create $to $name [$property getValue] }
    }
}

# Clone each flop whose name matches the expression into one copy for each column of the die that its sinks occupy
# With axis y the die is cut into bands from south to north instead.
# The buffers and inverters that synthesis and placement put on the flop's net are removed. Sinks that took the
# inverted value get it from an inverter beside their copy. The original keeps only its scan successor, and every copy
# is placed at the centre of its sinks, so that each drives a short local net. A master, where given, replaces the
# flop's own in the copies.
proc clone_by_column {pattern columns {axis x} {master ""}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    if {$axis eq "x"} {
        set left [$die xMin]
        set width [expr {double([$die dx])}]
    } else {
        set left [$die yMin]
        set width [expr {double([$die dy])}]
    }
    set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
    set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] $pattern]
    foreach name $flops {
        set flop [$block findInst $name]
        set net [[$flop findITerm QN] getNet]
        lassign [sinks_through_buffers $net] leaves passed

        # Group the sinks by column and parity, scan inputs staying with the original
        set groups [dict create]
        foreach leaf $leaves {
            lassign $leaf iterm parity
            if {[[$iterm getMTerm] getName] eq "SI" && !$parity} {
                dict lappend groups keep $iterm
                continue
            }
            set position [lindex [[$iterm getInst] getLocation] [expr {$axis eq "x" ? 0 : 1}]]
            set column [expr {min($columns - 1, int(($position - $left) * $columns / $width))}]
            dict lappend groups "$column $parity" $iterm
        }

        # Detach the sinks and remove the old tree
        foreach leaf $leaves { [lindex $leaf 0] disconnect }
        foreach inst $passed {
            set driven [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$driven ne "NULL" && [llength [$driven getITerms]] == 0 && [llength [$driven getBTerms]] == 0} {
                odb::dbNet_destroy $driven
            }
        }

        # Give every group a copy of its own, with an inverter where the sinks took the inverted value
        set base [string map {\\ {} [ _ ] {}} [regsub {\$.*} $name {}]]
        set copies 0
        dict for {key members} $groups {
            if {$key eq "keep"} {
                foreach iterm $members { $iterm connect $net }
                continue
            }
            lassign $key column parity
            set suffix [expr {$parity ? "${column}_inverted" : $column}]
            set copy_master [expr {$master eq "" ? [$flop getMaster] : [[ord::get_db] findMaster $master]}]
            set clone [odb::dbInst_create $block $copy_master "${base}_clone_$suffix"]
            foreach pin {CLK D SE SI} {
                set source [[$flop findITerm $pin] getNet]
                if {$source ne "NULL"} { [$clone findITerm $pin] connect $source }
            }
            set clone_net [odb::dbNet_create $block "[$net getName]_clone_$suffix"]
            [$clone findITerm QN] connect $clone_net
            place_at_centre $clone $members
            copy_scan_position $flop $clone
            incr copies
            if {$parity} {
                set flip [odb::dbInst_create $block $inverter "${base}_clone_${column}_inverter"]
                [$flip findITerm A] connect $clone_net
                set clone_net [odb::dbNet_create $block "[$net getName]_clone_${column}_inverter"]
                [$flip findITerm Y] connect $clone_net
                place_at_centre $flip $members
            }
            foreach iterm $members { $iterm connect $clone_net }
        }
        puts "cloned $name into $copies copies by column"
    }
}

# Move each matching output port's private fan-in cone next to its pin
# A cell is private when its output reaches at most the given number of sinks. The walk stops at flops, blocks and
# shared cells, and goes at most depth cells back. Detailed placement legalizes the moved cells later.
proc pull_cones_to_ports {pattern depth fanout} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
        set y [expr {[$box yMin] <= [$core yMin] ? [$core yMin] + 2 * $row : [$core yMax] - 4 * $row}]
        set frontier [list [$bterm getNet]]
        for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
            set next {}
            foreach net $frontier {
                set driver [net_driver $net]
                if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
                if {[llength [$net getITerms]] > $fanout + 1} continue
                $driver setLocation $x [expr {$y + $level * $row}]
                incr moved
                if {[[$driver getMaster] isSequential]} continue
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
                }
            }
            set frontier $next
        }
    }
    puts "moved $moved cells under their ports"
}
