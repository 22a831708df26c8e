# Clock leaf split for the top's ECO stage (flow/tess_top/eco.tcl)

source flow/clone.tcl
source flow/tess_top/clock.tcl

# Give a clock leaf's far registers a copy of the leaf's buffer beside them
# Run 23's and run 24's clock slew missed 60 ps at TT on 8 dispatch lane registers (97.5 ps), each on a leaf net whose
# buffer stands 80 to 115 um from them (u_dispatch/lane_triangle[29] on clknet_3_2__leaf_clock_register_tap_43_out,
# its BUFx12f at x 374.8 um and the registers at x 489.5 um; runs/25). The registers farther than the limit from their
# leaf buffer move to a copy of it, placed at their centre and driven from the same net, so that they keep about
# their arrival: the long wire moves ahead of the copy, where the tree's upper buffer drives it. Registers on both
# sides of the buffer get a copy a side; where every load of the net is far and on one side, the buffer itself moves to
# their centre. Prints each split and move. On run 23's routed database with the guides' parasitics, a limit of 30 um
# split 22 leaves and took the worst register clock slew at SS from 136.1 to 41.6 ps, and lane_triangle[29]'s arrival
# from 945.1 to 926.7 ps, nearer the registers' mean (scripts/trials/clock_leaf_split.tcl, runs/25).
proc split_far_clock_leaves {limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set splits 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"
                && [[[$iterm getInst] getMaster] isSequential]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength $sinks] == 0} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        lassign [$buffer getLocation] bx by
        set sides [dict create]
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $bx) + abs($y - $by) > $limit} {
                dict lappend sides [expr {$x > $bx ? "east" : "west"}] $iterm
            }
        }
        set source [[$buffer findITerm A] getNet]
        set loads [llength [lsearch -all -not [$net getITerms] $driver]]
        dict for {side far} $sides {
            if {[llength $far] == $loads} {
                # Every load is far and on this side: move the buffer itself
                place_at_centre $buffer $far
                lassign [$buffer getLocation] cx cy
                puts [format "eco: %s: all %d registers %.1f um %s, moved %s to %.1f, %.1f" [$net getName] \
                    [llength $far] [expr {abs($cx - $bx) / double($dbu)}] $side [$buffer getName] \
                    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
                incr splits
                continue
            }
            set name "[$buffer getName]_far_$side"
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set leaf [odb::dbNet_create $block "${name}_out"]
            $leaf setSigType CLOCK
            [$copy findITerm A] connect $source
            [$copy findITerm Y] connect $leaf
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $leaf
            }
            place_at_centre $copy $far
            lassign [$copy getLocation] cx cy
            puts [format "eco: %s: %d of %d registers %.1f um %s, to %s at %.1f, %.1f" [$net getName] [llength $far] \
                [llength $sinks] [expr {abs($cx - $bx) / double($dbu)}] $side $name [expr {$cx / double($dbu)}] \
                [expr {$cy / double($dbu)}]]
            incr splits
        }
    }
    puts "eco: split or moved $splits clock leaves"
}

# Move each link_ready register's clock toward the middle of its input and output slack
# link_ready samples wave_ready beside its pin and is clocked ahead of the registers by an offset that placement
# chooses (flow/tess_top/link.tcl); what the route then gives is read here. Trial r12's global-route stage read
# wave_ready into link_ready at -21.4 ps at SS, while the register's outputs had slack to spare, so each register whose
# input misses gets delay buffers at its clock pin (flow/tess_top/clock.tcl), as many as half the difference between
# its output and input slack holds, and no more than its hold slack (D and SI, both corners) takes with each buffer
# counted at its slow-corner delay. Reads the timing that is loaded (func mode, propagated clocks) and prints each
# register's slacks; returns register names and buffer counts for add_link_ready_delays, which adds them once the
# incremental route is open.
proc link_ready_delays {step_ps hold_margin_ps} {
    set delays {}
    foreach register [link_ready_registers] {
        set name [$register getName]
        # A search frees the paths of the one before, so each slack is read at once
        set input [eco_worst_slack max -to [get_pins $name/D]]
        set output [eco_worst_slack max -from [get_pins $name/CLK]]
        if {$input eq "" || $output eq ""} { stop "eco: no timing paths through $name" }
        set hold {}
        foreach pin {D SI} {
            set slack [eco_worst_slack min -to [get_pins $name/$pin]]
            if {$slack ne ""} { lappend hold $slack }
        }
        if {![llength $hold]} { stop "eco: no hold paths into $name" }
        set hold [tcl::mathfunc::min {*}$hold]
        set count 0
        if {$input < 0} {
            set count [expr {int(floor(($output - $input) / 2.0 / $step_ps))}]
            set count [expr {min($count, int(floor(($hold - $hold_margin_ps) / $step_ps)))}]
            set count [expr {max($count, 0)}]
        }
        lappend delays $name $count
        puts [format "eco: %s input %.1f ps, output %.1f ps, hold %.1f ps: %d clock delay buffers" $name $input $output \
            $hold $count]
    }
    return $delays
}

# The worst slack in ps of the paths that find_timing_paths finds with the given options, or "" if none
proc eco_worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc add_link_ready_delays {delays} {
    foreach {name count} $delays {
        if {$count > 0} { delay_clock_pin [[ord::get_db_block] findInst $name] CLK $count }
    }
}
