# Top steps ahead of the clock tree

# Rename the nets from the tiles to the top's flops that kept a scan output's name
# Stitching moves each scan_out port onto the chain's last flop, and the net that it leaves behind keeps the port's
# name, so write_verilog would give the port a second driver.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^scan_out\[([0-9]+)\]$} $name -> chain]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] eq $net} continue
    $net rename "scan_segment_$chain"
    puts "renamed net $name to scan_segment_$chain"
}

# Take the SRAMs' clock pins off their nets, so that the tree builder does not put them on its macro tree
# The builder clocked SRAMs well ahead of the registers that drive them. Each SRAM is hung on the register
# tree after it is built instead.
proc detach_sram_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $inst $net]
        $iterm disconnect
    }
    puts "detached [llength $detached] SRAM clock pins"
    return $detached
}

# Return the input net and the location of each tree buffer that drives registers of a clock net's tree
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            foreach load [$output getITerms] {
                if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isSequential]} {
                    lappend leaves [list $net [$inst getLocation]]
                    break
                }
            }
        }
    }
    return $leaves
}

# Hang each SRAM on a buffer of its own, fed from the input net of the nearest leaf buffer of its old clock net's tree
# The leaf buffer's input switches one buffer ahead of the registers around it, which taps the SRAM's clock early
# as its hold on the write data asks. The SRAM's own buffer stands at its clock pin, so that no long unbuffered
# wire reaches the pin.
proc hang_srams {detached} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set leaves_of {}
    foreach entry $detached {
        lassign $entry inst net
        set name [$net getName]
        if {![dict exists $leaves_of $name]} { dict set leaves_of $name [leaf_buffers $net] }
        set leaves [dict get $leaves_of $name]
        if {![llength $leaves]} { stop "no leaf buffer on the tree of $name for [$inst getName]" }
        set pin_box [[$inst findITerm clk] getBBox]
        set pin_x [$pin_box xMin]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf leaf_net location
            lassign $location lx ly
            set distance [expr {abs($lx - $pin_x) + abs($ly - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        set base [string map {/ _} [regsub {/u_macro$} [$inst getName] {}]]
        set buffer [odb::dbInst_create $block $master "${base}_clock_buffer"]
        set pin_net [odb::dbNet_create $block "${base}_clock"]
        $pin_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $pin_net
        [$inst findITerm clk] connect $pin_net
        set box [$inst getBBox]
        if {$pin_x <= ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMin] - round(2.0 * $micron)}]
        } else {
            set x [expr {[$box xMax] + round(1.0 * $micron)}]
        }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "SRAM %s clocked by %s from %s, %.1f um from its leaf buffer" [$inst getName] \
            [$buffer getName] [$best getName] [expr {$best_distance / double($micron)}]]
    }
}

# Delay axi_clk at its root until its registers' mean arrival meets that of clk
# The two clocks are related, with aligned edges at the pins, and the core tree is several hundred picoseconds deep
# while the AXI slave's is two buffers. The delay is a chain of buffers beside the pin, one measured first.
proc balance_axi_clock {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set port [$block findBTerm axi_clk]
    set x [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] xMin]
    set y [expr {[[$block getCoreArea] yMax] - round(2.0 * $micron)}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [mean_clock_arrival clk slow]
    set start [mean_clock_arrival axi_clk slow]
    puts [format "mean arrival: clk %.1f ps, axi_clk %.1f ps" $target $start]

    set count 0
    set step 0.0
    set wanted 1
    while {$count < $wanted} {
        set root [$port getNet]
        set buffer [odb::dbInst_create $block $master "axi_clock_delay_$count"]
        set tree [odb::dbNet_create $block "axi_clock_delay_$count"]
        $tree setSigType CLOCK
        foreach iterm [$root getITerms] {
            $iterm disconnect
            $iterm connect $tree
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $tree
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
        if {$count == 1} {
            estimate_parasitics -placement
            set step [expr {[mean_clock_arrival axi_clk slow] - $start}]
            if {$step <= 0} { stop "a delay buffer on axi_clk added no delay" }
            set wanted [expr {max(1, round(($target - $start) / $step))}]
        }
    }
    estimate_parasitics -placement
    puts [format "axi_clk delayed by %d buffers of %.1f ps: mean arrival %.1f ps against clk %.1f ps" $count $step \
        [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]
}

# Finish the top's tree: hang the SRAMs on it and bring axi_clk to clk's arrival
proc attach_sram_clocks {detached} {
    hang_srams $detached
    balance_axi_clock
}
