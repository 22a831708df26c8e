# Floorplan and scan check

source flow/setup.tcl
source flow/chains.tcl
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Start a group of checks
proc section {title} {
    set ::section_start $::failures
    puts "checking $title"
}

# Report a group that found nothing wrong
proc pass {message} {
    if {$::failures == $::section_start} { puts "pass: $message" }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return the edge that a port's pin lies on
proc pin_edge {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return none }
    set pins [$bterm getBPins]
    if {![llength $pins]} { return none }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set die [$block getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# Hold a group of ports to one edge
proc check_side {pattern edge} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        incr count
        set found [pin_edge $name]
        if {$found ne $edge} { fail "port $name is on the $found edge, not $edge" }
    }
    if {!$count} { fail "no port matches $pattern" }
    return $count
}

# Return a pin's centre in um
proc pin_centre {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

puts "reading $::env(STAGE_INPUT)"
load_stage $::env(STAGE_INPUT) SS signoff
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set tech [ord::get_db_tech]

# Outline
section "the outline"
if {$design eq "tess_tile"} {
    set aspect [expr {$core_height / $core_width}]
    if {abs($aspect - 2.5) > 0.025} {
        fail [format "core aspect 1:%.3f, not 1:2.5 within 1%%" $aspect]
    }
    pass [format "core aspect 1:%.3f (1:2.5, tolerance 1%%)" $aspect]
    set synthesised [odb::dbDoubleProperty_find $block synthesised_area]
    if {$synthesised eq "NULL"} {
        fail "the database does not record its synthesised area"
    } else {
        set utilization [expr {[$synthesised getValue] / ($core_width * $core_height)}]
        if {abs($utilization - 0.58) > 0.01} {
            fail [format "starting utilization %.1f%%, not 58%% within 1 point" [expr {100 * $utilization}]]
        }
        pass [format "starting utilization %.1f%% (58%%, tolerance 1 point)" [expr {100 * $utilization}]]
    }
} else {
    set aspect [expr {[microns [$die dx]] / [microns [$die dy]]}]
    if {abs($aspect - 1.6) > 0.016} {
        fail [format "die aspect %.3f:1, not 1.6:1 within 1%%" $aspect]
    }
    pass [format "die aspect %.3f:1 (1.6:1, tolerance 1%%)" $aspect]

    # Measure the channels between neighbouring tiles, along each row and between the rows
    section "tile channels"
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tess_tile"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    }
    set channels {}
    set row_keys [lsort -integer [dict keys $rows]]
    foreach key $row_keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            lappend channels [list [microns [expr {[lindex $east 0] - [lindex $west 1]}]] "[lindex $west 4] to [lindex $east 4]"]
        }
    }
    foreach south_key [lrange $row_keys 0 end-1] north_key [lrange $row_keys 1 end] {
        set south_row [dict get $rows $south_key]
        foreach north [dict get $rows $north_key] {
            foreach south $south_row {
                if {[lindex $south 0] >= [lindex $north 1] || [lindex $north 0] >= [lindex $south 1]} continue
                lappend channels [list [microns [expr {[lindex $north 2] - [lindex $south 3]}]] "[lindex $south 4] to [lindex $north 4]"]
            }
        }
    }
    set tile_count [llength [concat {*}[dict values $rows]]]
    if {$tile_count != 16} { fail "the top holds $tile_count tiles, not 16" }
    foreach channel $channels {
        lassign $channel width between
        if {$width > 12.0 + 1e-6} { fail [format "the channel from %s is %.3f um wide, over 12 um" $between $width] }
        if {$width < 0} { fail "tiles $between overlap" }
    }
    if {[llength $channels]} {
        set widths [lmap channel $channels { lindex $channel 0 }]
        pass [format "%d tiles in %d rows, %d channels of %.3f to %.3f um (at most 12 um)" $tile_count [llength $row_keys] \
            [llength $channels] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]
    }
}

# Pin sides
section "pin sides"
if {$design eq "tess_tile"} {
    set count [check_side in_* north]
    incr count [check_side rst_n north]
    incr count [check_side scan_en north]
    incr count [check_side scan_in* north]
    incr count [check_side out_* south]
    incr count [check_side scan_out* south]
    incr count [check_side clk west]
    lassign [pin_centre clk] x y
    set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
    if {abs($y - $middle) > 0.05 * [microns [$die dy]]} {
        fail [format "clk is at %.2f um, not at mid-height (%.2f um) within 5%% of the height" $y $middle]
    }
    pass "$count ports on their edges, clk at mid-height"
} else {
    set count 0
    foreach pattern {patch_* s_axi_* clk axi_clk axi_rst_n} { incr count [check_side $pattern north] }
    foreach pattern {wave_* rst_n} { incr count [check_side $pattern south] }
    foreach pattern {scan_in\\[[0-5]\\]} { incr count [check_side $pattern north] }
    foreach pattern {scan_in\\[[67]\\] scan_en} { incr count [check_side $pattern west] }
    foreach pattern {scan_out*} { incr count [check_side $pattern east] }

    # Hold each wave lane to its 20 um slot about the die's centre, in lane order (plan, Floorplan)
    set die [$block getDieArea]
    set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
    set link_slot 20.0
    set previous -1
    for {set lane 0} {$lane < 16} {incr lane} {
        set slot_low [expr {$centre + ($lane - 8) * $link_slot}]
        set slot_high [expr {$slot_low + $link_slot}]
        for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
            lassign [pin_centre "wave_data\[$bit\]"] x y
            if {$x < $previous} { fail "wave_data\[$bit\] is out of lane order" }
            if {$x < $slot_low || $x > $slot_high} {
                fail [format "wave_data\[%d\] at x %.2f um is outside lane %d's slot, %.2f to %.2f um" $bit $x $lane \
                    $slot_low $slot_high]
            }
            set previous $x
        }
    }
    pass "$count ports on their edges, wave lanes in order in their 20 um slots about the centre"
}

# Macros: orientation and keep-outs
section "macros"
# One pass over the instances keeps the standard cells' locations, because the routed top holds about six million
# filler cells and a pass for each macro took longer than the run.
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells [list [$inst getName] {*}[$inst getLocation]]
    }
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$master eq "tess_tile" && $orient ne "R0"} { fail "tile $name is in $orient, not R0" }
    if {$master eq "fakeram7_64x256" && $orient ni {R0 MY MX R180}} { fail "SRAM $name is in illegal orientation $orient" }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "macro $name has no placement halo"
        continue
    }
    set box [$inst getBBox]
    set low_x [expr {[$box xMin] - [$halo xMin]}]
    set low_y [expr {[$box yMin] - [$halo yMin]}]
    set high_x [expr {[$box xMax] + [$halo xMax]}]
    set high_y [expr {[$box yMax] + [$halo yMax]}]
    foreach cell $cells {
        lassign $cell cell_name x y
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
            fail "cell $cell_name sits in the keep-out of $name"
            break
        }
    }
}
if {[llength $macros]} {
    pass "[llength $macros] macros in legal orientation, keep-outs clear"
} else {
    pass "no macros at this level"
}

# Routing layers
section "routing layers"
set signal_top [expr {$design eq "tess_top" ? "M7" : "M6"}]
set supply_top [expr {$design eq "tess_top" ? "M9" : "M6"}]
set limit [[$tech findLayer $signal_top] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $limit} {
    fail "the flow routes signals up to level [$block getMaxRoutingLayer], not $signal_top"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$is_supply && [$layer getName] ne $supply_top} {
                fail "supply pin [$bterm getName] is on [$layer getName], not $supply_top"
            }
            if {!$is_supply && [$layer getRoutingLevel] > $limit} {
                fail "pin [$bterm getName] is on [$layer getName], above $signal_top"
            }
        }
    }
}

# Read every signal wire's layers, since a stage can route above the setting that it was given
# Run 24's ECO left 1,107 um of signal wire on M8 while the block's setting still read M7.
set decoder [odb::dbWireDecoder]
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set wired 0
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op ni $wire_ops} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $limit} {
            lappend high "[$net getName] on [$layer getName]"
            break
        }
    }
}
foreach item [lrange $high 0 9] { fail "signal wire of $item, above $signal_top" }
if {[llength $high] > 10} { fail "[expr {[llength $high] - 10}] more nets with wire above $signal_top" }
puts "read the wires of $wired signal nets"
pass "signals up to $signal_top, supply pins on $supply_top"

# Scan: every flop a scan flop, on scan_en, in a chain of one clock
section "scan"
set scan_enable [[$block findBTerm scan_en] getNet]
set members {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { fail "[$inst getName] is a $master, not a scan flop" }
    if {![string match SDFH* $master]} continue
    if {[through_buffers [[$inst findITerm SE] getNet]] ne $scan_enable} { fail "[$inst getName] has SE off scan_en" }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { fail "[$inst getName] has SI unconnected" }
    dict set members [$inst getName] none
}
set chained 0
set lengths {}
dict for {clock ports} [chains_of_design $design] {
    set clock_lengths {}
    set clocked {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set clocked [[sta::sta_to_db_inst $register] getName] 1
    }
    foreach index $ports {
        set flops [chain_members $index]
        if {![llength $flops]} {
            fail "chain $index has no flops"
            continue
        }
        lappend lengths [llength $flops]
        lappend clock_lengths [llength $flops]
        set previous [through_buffers [[[lindex $flops 0] findITerm SI] getNet]]
        set head_driver [net_driver $previous]
        set from_port [lsearch -exact [lmap bterm [$previous getBTerms] { $bterm getName }] "scan_in\[$index\]"]
        if {$from_port < 0 && ($head_driver eq "NULL" || ![[$head_driver getMaster] isBlock])} {
            fail "chain $index starts neither at scan_in\[$index\] nor at a block's scan output"
        }
        foreach flop $flops {
            set name [$flop getName]
            if {![dict exists $clocked $name]} { fail "$name in chain $index is not clocked by $clock" }
            if {[through_buffers [[$flop findITerm SI] getNet]] ne $previous} { fail "chain $index is broken at $name" }
            set previous [[$flop findITerm QN] getNet]
            dict set members $name $index
            incr chained
        }
        if {[through_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $previous} {
            fail "chain $index does not end on scan_out\[$index\]"
        }
    }
    if {[llength $clock_lengths] && [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 1} {
        fail "the $clock chains are unbalanced ($clock_lengths)"
    }
}
dict for {name chain} $members {
    if {$chain eq "none"} { fail "scan flop $name is in no chain" }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
pass "[dict size $members] scan flops, $chained in chains of $shortest to $longest"

if {$failures} {
    puts "CHECK FAIL: $failures problems in $::env(STAGE_INPUT)"
    exit 1
}
puts "CHECK PASS: floorplan and scan targets of $::env(STAGE_INPUT)"
