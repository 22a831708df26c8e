# Trial, not part of the flow (runs/21): a clock trim with global-route parasitics for the top's global-route stage
# Sourced after a global route, trim_clock adds delay buffers with the resizer's insert_buffer. On run 21's route the
# process stopped with signal 8 inside dpl::Opendp::pointOffMacro at the first round's insertions, with and without
# -location (this copy has none), so the flow has no trim yet.

source flow/tess_top/clock.tcl

# Return the register clock pins under a clock net, through the tree builder's buffers
proc clock_net_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
            lappend pins $iterm
        } elseif {[string match BUF* $master]} {
            lappend pins {*}[clock_net_registers [[$inst findITerm Y] getNet]]
        } else {
            stop "clock net [$net getName] reaches [$inst getName] ($master)"
        }
    }
    return $pins
}

# Put count delay buffers in front of a pin with the resizer's insert_buffer, beside the pin
# The resizer marks the nets that it changes, so that its own repairs route them again with the global router.
proc insert_clock_delay {inst pin count} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set box [[$inst findITerm $pin] getBBox]
    set inst_box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$x - [$inst_box xMin] < [$inst_box xMax] - $x ? [$inst_box xMin] - 2000 : [$inst_box xMax] + 1000}]
    set base [string map {/ _} [regsub {/u_macro$} [$inst getName] {}]]
    for {set step 0} {$step < $count} {incr step} {
        # insert_buffer takes the names as stems and appends a number of its own; the net's stem differs from the
        # buffer's, since a netlist may not give an instance and a net one name
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$pin] \
           \
            -buffer_name ${base}_clock_trim_ -net_name ${base}_clock_trim_net_]
        set buffer [$block findInst [get_full_name $buffer]]
        if {$buffer eq "NULL"} { stop "insert_buffer added no delay buffer in front of [$inst getName]/$pin" }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
}

# Trim the register groups, the frame and axi_clk with global-route parasitics
# The tree stage balances with placement estimates. With global-route parasitics the groups spread by about 100 ps
# (runs/20, runs/21), so the global-route stage measures them again and adds delay buffers where a group, a macro
# pin or axi_clk arrives early. Delay is only added, never taken away. The target is the latest group's arrival at the
# first measurement and stays fixed, since a target that follows the latest group after each round crept up by 60,
# 11, 13 and 13 ps in four rounds (runs/21). The buffers go in through the resizer, whose repair then routes their
# nets; an incremental route of the trim's own (runs/21) left the parasitics in a state that repair_design refused
# (EST-0104).
proc trim_clock {} {
    set_propagated_clock [all_clocks]
    set groups {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in {tess_tile fakeram7_64x256}} { lappend macros $inst }
        if {![regexp {^clock_register_tap_[0-9]+$} [$inst getName]]} continue
        set pins [clock_net_registers [[$inst findITerm Y] getNet]]
        if {![llength $pins]} { stop "[$inst getName] clocks no register" }
        lappend groups [list $inst $pins]
    }
    if {![llength $groups]} { stop "no register taps to trim" }
    set insertion [tile_insertion]
    set step 25.0
    estimate_parasitics -global_routing
    set means [lmap group $groups { group_arrival [lindex $group 1] }]
    set target [tcl::mathfunc::max {*}$means]
    set ranked [lsort -real -decreasing -index 1 [lmap group $groups mean $means { list [[lindex $group 0] getName] $mean }]]
    puts "clock trim: latest groups [lmap entry [lrange $ranked 0 7] { format {%s %.1f} {*}$entry }]"
    for {set round 0} {$round < 2} {incr round} {
        set axi_count [expr {round(($target - [mean_clock_arrival axi_clk slow]) / $step)}]
        puts [format "clock trim round %d: register groups %.1f to %.1f ps against %.1f ps, mean %.1f ps" \
            $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target [mean_clock_arrival clk slow]]
        set added 0
        foreach group $groups mean $means {
            set count [expr {round(($target - $mean) / $step)}]
            if {$count <= 0} continue
            insert_clock_delay [lindex $group 0] A $count
            incr added $count
        }
        # The macros and axi_clk meet the target, the registers' mean once the groups are trimmed
        foreach inst $macros {
            set goal [expr {[[$inst getMaster] getName] eq "tess_tile" ? $target - $insertion : $target - 50.0}]
            set count [expr {round(($goal - [clock_arrival [$inst getName]/clk clk]) / $step)}]
            if {$count <= 0} continue
            insert_clock_delay $inst clk $count
            incr added $count
        }
        # axi_clk's port drives the first of its root delay buffers alone; the new ones go in front of it
        if {$axi_count > 0} {
            set loads [[[[ord::get_db_block] findBTerm axi_clk] getNet] getITerms]
            if {[llength $loads] != 1} { stop "axi_clk's port drives [llength $loads] pins, not its root delay buffer alone" }
            insert_clock_delay [[lindex $loads 0] getInst] [[[lindex $loads 0] getMTerm] getName] $axi_count
            incr added $axi_count
        }
        puts "clock trim round $round: $added delay buffers"
        if {!$added} break
        estimate_parasitics -global_routing
        set means [lmap group $groups { group_arrival [lindex $group 1] }]
    }
    puts [format "clock trim: register group means %.1f to %.1f ps against %.1f ps, mean %.1f ps, axi_clk mean %.1f ps" \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target [mean_clock_arrival clk slow] \
        [mean_clock_arrival axi_clk slow]]
    report_frame_arrivals "clock trimmed"
}
