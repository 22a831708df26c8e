# Scan chain helpers

# Name the chains of each clock
# The top keeps its AXI flops on chains of their own, because a chain never mixes clocks.
proc chains_of_design {design} {
    if {$design eq "tess_top"} {
        return {clk {0 1 2 3 4 5} axi_clk {6 7}}
    }
    return {clk {0 1 2 3}}
}

# Return a port's net, creating one for an unconnected port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Return the net on an instance pin, creating one for an unconnected output
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Return the instance that drives a net, or NULL for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Follow a net back through buffers to the net that feeds them
proc through_buffers {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { break }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Remove the tie cells and buffers that no longer drive anything
proc remove_idle_driver {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { return }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            return
        }
        if {![string match BUF* $master]} { return }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Return the net that feeds chain k ahead of this level's own flops
# A chain that passes through other blocks first starts from the block output that drives its scan output port.
# A port tied low, through buffers or not, starts the chain at its scan input instead.
proc chain_head {index} {
    set net [through_buffers [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]]
    if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
            return $net
        }
    }
    return [port_net "scan_in\[$index\]"]
}

# Return chain k's own flops in shift order, as recorded on them at stitching
proc chain_members {index} {
    set positions {}
    foreach inst [[ord::get_db_block] getInsts] {
        set chain [odb::dbIntProperty_find $inst scan_chain]
        if {$chain eq "NULL" || [$chain getValue] != $index} continue
        lappend positions [list $inst [[odb::dbIntProperty_find $inst scan_position] getValue]]
    }
    return [lmap entry [lsort -integer -index 1 $positions] { lindex $entry 0 }]
}

# Record a flop's chain and position
proc record_position {flop index position} {
    foreach {name value} [list scan_chain $index scan_position $position] {
        set property [odb::dbIntProperty_find $flop $name]
        if {$property eq "NULL"} {
            odb::dbIntProperty_create $flop $name $value
        } else {
            $property setValue $value
        }
    }
}

# Stitch flops in order from a head net to the scan output port of chain k
proc stitch_chain {index head flops} {
    set block [ord::get_db_block]
    set previous $head
    set position 0
    foreach flop $flops {
        record_position $flop $index $position
        incr position
        set iterm [$flop findITerm SI]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $previous
        set previous [pin_net $flop QN]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old eq $previous} { return }
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_idle_driver $old
    }
    $bterm connect $previous
}

# Split flops into groups along one axis and order each group as a serpentine
# With axis x the groups are columns from west to east, each run from north to south. With axis y they are
# bands from north to south, each run from west to east.
proc order_by_location {flops groups axis {band 5.0}} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set located {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend located [list $flop [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
    if {$axis eq "x"} {
        set split_key 1
        set run_key 2
        set located [lsort -real -index 1 $located]
    } else {
        set split_key 2
        set run_key 1
        set located [lsort -real -decreasing -index 2 $located]
    }
    set count [llength $located]
    set result {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set keyed {}
        foreach entry [lrange $located $first $last] {
            set across [lindex $entry $split_key]
            set along [lindex $entry $run_key]
            if {$axis eq "x"} {
                set row [expr {int(-$along / $band)}]
            } else {
                set row [expr {int($along / $band)}]
            }
            set order [expr {$row % 2 ? -$across : $across}]
            lappend keyed [list [lindex $entry 0] $row $order]
        }
        set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
        lappend result [lmap entry $keyed { lindex $entry 0 }]
    }
    return $result
}
