# Wave link ready registers

# link_ready and link_ready_n sample wave_ready beside its pin and select every wave_data bit across the link. They
# are clocked ahead of the registers' mean, so that the slack of their one-buffer input path goes to their outputs,
# whose selects cross up to 160 um of the link. Sign-off lists them as registers clocked apart for pin timing.
set link_ready_offset 165.0

proc link_ready_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_output_queue/link_ready* [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { stop "no link_ready register in the design" }
    return $found
}

# Take the registers' clock pins off clk, so that no register tap takes them
proc detach_link_ready {} {
    set ::link_ready_pins {}
    foreach inst [link_ready_registers] {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        lappend ::link_ready_pins $iterm
    }
}

# Clock each register from the nearest register clock buffer that is early enough, then delay it to its target
# A source at least 50 ps ahead of the target leaves room for the wire and one delay buffer.
proc attach_link_ready {} {
    estimate_parasitics -placement
    set target [expr {[register_mean_arrival clk] - $::link_ready_offset}]
    set sources {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_register_} [$inst getName]]} continue
        set arrival [estimated_clock_arrival [$inst getName]/Y clk]
        if {$arrival <= $target - 50.0} { lappend sources [concat [iterm_xy [$inst findITerm Y]] [list $inst $arrival]] }
    }
    if {![llength $sources]} { stop "no register clock buffer reaches [format %.1f $target] ps early enough" }
    set targets {}
    foreach iterm $::link_ready_pins {
        lassign [iterm_xy $iterm] x y
        set best {}
        foreach source $sources {
            lassign $source source_x source_y
            set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [concat [list $distance] $source] }
        }
        lassign $best distance source_x source_y inst arrival
        $iterm connect [[$inst findITerm Y] getNet]
        set name [[$iterm getInst] getName]
        puts [format "link_ready: %s clocked from %s (%.1f ps), %.1f um away, target %.1f ps" $name [$inst getName] \
            $arrival [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] $target]
        lappend targets "$name,CLK" $target
    }
    meet_arrivals $targets clk
}

proc link_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a new buffer or inverter at a point, driving a new net of its own name
proc link_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm Y] connect [odb::dbNet_create $block "${name}_out"]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Merge each wave_data bit's select into one AOI22 and unbuffer the multiplexer nets
# Synthesis maps the select as an AND2 into an AOI21 and puts a BUFx2 on the kept multiplexer nets, which cost about
# 40 ps on link_ready's path and 41 ps on the head copies' (runs/26). AOI21(A1, A2, AND2(B1, B2)) is
# AOI22(A1, A2, B1, B2), and the new gate keeps the AOI21's name and threshold voltage.
proc merge_link_selects {} {
    set block [ord::get_db_block]
    set unbuffered 0
    foreach net [$block getNets] {
        if {![regexp {^u_output_queue/(taken|shown)_data_n\\?\[} [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set buffer [$driver getInst]
        set source [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $source
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr unbuffered
    }
    set merged 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match u_output_queue/* [$inst getName]] || ![regexp {^AOI21x1_(ASAP7_75t_\w+)$} $master -> flavor]} continue
        set product [[$inst findITerm B] getNet]
        set and [$product getFirstOutput]
        if {$and eq "NULL" || ![string match AND2* [[[$and getInst] getMaster] getName]]} continue
        if {[llength [$product getITerms]] != 2 || [llength [$product getBTerms]]} continue
        set nets [list [[$inst findITerm A1] getNet] [[$inst findITerm A2] getNet] \
            [[[$and getInst] findITerm A] getNet] [[[$and getInst] findITerm B] getNet]]
        if {![llength [lsearch -all -regexp [lmap net $nets { $net getName }] {_data_n\\?\[}]]} continue
        set output [[$inst findITerm Y] getNet]
        set name [$inst getName]
        set location [$inst getLocation]
        odb::dbInst_destroy [$and getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $product
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster AOI22x1_$flavor] $name]
        foreach pin {A1 A2 B1 B2} net $nets { [$gate findITerm $pin] connect $net }
        [$gate findITerm Y] connect $output
        $gate setLocation {*}$location
        $gate setPlacementStatus PLACED
        incr merged
    }
    puts "link selects: $merged merged into AOI22, $unbuffered multiplexer nets unbuffered"

    # Expect one merge for each wave_data bit
    set bits [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^wave_data\[}]]
    if {$merged != $bits} { stop "merged $merged link selects for $bits wave_data bits" }
}

# Drive each link_ready register's sinks from a designed tree
# The buffers that synthesis put on the nets are removed. link_ready and link_ready_n, both SDFHx4, stand at the
# wave_ready pin, and from each a trunk of BUFx16f repeaters every 60 um runs east and west along the queue rows.
# Each repeater feeds four taps, one for each quarter of its segment, and a tap feeds a leaf buffer under every
# 1.8 um column of sinks, so that the trunk carries no sink load and no buffer drives more than the flow's fanout
# limit of 24. With two taps a segment, repair split a tap's 33 leaves behind a BUFx3 of 182 ps (runs/26). With 40 um segments, one tap a segment and 3.6 um
# leaves, the far bit arrived 520 ps after the register's clock at placement (runs/26). Sinks that took the
# inverted value hang on inverting leaves. Each register's scan successor stays on its output.
proc distribute_link_ready {} {
    merge_link_selects
    spread_link_cones
    set ::link_ready_tree {}
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    set pin_box [[lindex [[$block findBTerm wave_ready] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set index 0
    foreach register [link_ready_registers] {
        regexp {link_ready\w*?(?=\$|$)} [$register getName] base
        distribute_register $register $base [expr {$pin_x + (2 * $index - 1) * 1000}] \
            [expr {[$core yMin] + (6 + 2 * $index) * $row}]
        incr index
    }
}

# Spread each wave_data bit's cone over the band between the south edge and the staging SRAMs
# pull_cones_to_ports (flow/clone.tcl) puts each bit's cone within a few rows of its pin, which served while the link
# spanned 692 um. Over the 320 um link the legalizer then packed the queue at 80% into the bottom 10 um and 55% into
# the next 10 um, with the band above nearly empty (trial r12's placement, 20 um bins: 0.65 to 0.72 with about
# 5,300 pins each, against 0.24 in run 25), and its detailed route began with 53,905 violations and held 19,548
# after four iterations, against 21,226 and 74 for run 25's top (runs/28). Each bit's cone is one output buffer, one
# AOI22 select, two OA222 and six entry registers. The gates stay in the rows by the pin, the select one row band
# above the buffer and the OA222 above it, and the registers go to slots over the band from about 8 to 33 um above
# the core's edge, staggered so that neighbouring bits, 0.16 um apart, share no slot: at about 2.7 um2 a bit the
# band then sits near the placement's target density (0.49).
proc spread_link_cones {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    set register_low 30
    set register_step 4
    set register_slots 23
    set bits {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^wave_data\\?\[} [$bterm getName]]} continue
        set box [$bterm getBBox]
        if {[$box yMin] > [$core yMin]} { stop "spread_link_cones: [$bterm getName] is not on the south edge" }
        lappend bits [list [$box xMin] $bterm]
    }
    set moved 0
    set index 0
    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit pin_x bterm
        set x [expr {max([$core xMin], min([$core xMax] - 2000, $pin_x))}]
        set frontier [list [$bterm getNet]]
        set gates 0
        set registers 0
        for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
            set next {}
            foreach net $frontier {
                set driver [net_driver $net]
                if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
                if {[llength [$net getITerms]] > 4} continue
                if {[[$driver getMaster] isSequential]} {
                    set slot [expr {(6 * $index + $registers) % $register_slots}]
                    set y [expr {$register_low + $slot * $register_step}]
                    incr registers
                } else {
                    set y [expr {2 + 4 * $gates}]
                    incr gates
                    foreach iterm [$driver getITerms] {
                        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
                    }
                }
                $driver setLocation $x [expr {[$core yMin] + $y * $row}]
                incr moved
            }
            set frontier $next
        }
        incr index
    }
    puts "spread_link_cones: $moved cells of [llength $bits] wave_data cones spread"
}

proc distribute_register {register base pin_x trunk_y} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [expr {round(0.27 * $micron)}]
    set quarter [expr {15 * $micron}]
    set column_width [expr {1.8 * $micron}]
    $register swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
    set net [[$register findITerm QN] getNet]
    lassign [sinks_through_buffers $net] leaves passed

    # Detach the sinks and remove synthesis's buffers
    foreach leaf $leaves { [lindex $leaf 0] disconnect }
    foreach inst $passed {
        set driven [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$driven ne "NULL" && [llength [$driven getITerms]] == 0 && [llength [$driven getBTerms]] == 0} {
            odb::dbNet_destroy $driven
        }
    }

    # Place the register and the trunk's root at the pin
    $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] [expr {[$core yMin] + 2 * $row}]
    $register setPlacementStatus PLACED
    set root [link_buffer ${base}_root BUFx16f_ASAP7_75t_L $pin_x [expr {[$core yMin] + 4 * $row}]]
    [$root findITerm A] connect $net
    lappend ::link_ready_tree [$net getName]

    # Group the sinks by column and parity under leaf buffers
    set groups [dict create]
    foreach leaf $leaves {
        lassign $leaf iterm parity
        if {[[$iterm getMTerm] getName] eq "SI" && !$parity} {
            $iterm connect $net
            continue
        }
        lassign [link_xy $iterm] x y
        dict lappend groups "[expr {int(($x - [$core xMin]) / $column_width)}] $parity" $iterm
    }
    set quarters [dict create]
    set count 0
    dict for {key members} $groups {
        lassign $key column parity
        set xs [lmap iterm $members { lindex [link_xy $iterm] 0 }]
        set ys [lmap iterm $members { lindex [link_xy $iterm] 1 }]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set master [expr {$parity ? "INVx6_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
        set leaf [link_buffer ${base}_leaf_$count $master $x $y]
        foreach iterm $members { $iterm connect [[$leaf findITerm Y] getNet] }
        set side [expr {$x < $pin_x ? "west" : "east"}]
        dict lappend quarters "$side [expr {abs($x - $pin_x) / $quarter}]" [$leaf findITerm A]
        incr count
    }
    puts "$base: [llength $leaves] sinks under $count leaf buffers, [llength $passed] buffers removed"

    # Run the trunk each way, a repeater a segment and a tap a quarter segment
    # The nets from the root to the leaves are kept from repair at once, the register's own net after the restitch.
    set fixed {}
    foreach side {west east} {
        set sign [expr {$side eq "west" ? -1 : 1}]
        set last -1
        dict for {key inputs} $quarters {
            if {[lindex $key 0] eq $side} { set last [expr {max($last, [lindex $key 1] / 4)}] }
        }
        set source [[$root findITerm Y] getNet]
        lappend fixed $source
        for {set index 0} {$index <= $last} {incr index} {
            set x [expr {$pin_x + $sign * (4 * $index * $quarter + $quarter / 2)}]
            set repeater [link_buffer ${base}_${side}_$index BUFx16f_ASAP7_75t_L $x $trunk_y]
            [$repeater findITerm A] connect $source
            set source [[$repeater findITerm Y] getNet]
            foreach part {0 1 2 3} {
                set key "$side [expr {4 * $index + $part}]"
                if {![dict exists $quarters $key]} continue
                set tap [link_buffer ${base}_${side}_${index}_tap_$part BUFx12f_ASAP7_75t_L \
                    [expr {$pin_x + $sign * ((4 * $index + $part) * $quarter + $quarter / 2)}] [expr {$trunk_y + $row}]]
                [$tap findITerm A] connect $source
                foreach input [dict get $quarters $key] { $input connect [[$tap findITerm Y] getNet] }
                lappend fixed [[$tap findITerm Y] getNet]
            }
            lappend fixed $source
        }
        puts "$base: [expr {$last + 1}] repeaters $side"
    }
    foreach net [lsort -unique $fixed] { $net setDoNotTouch 1 }
}

# Keep later repairs off the registers' own nets
# Hold repair then delays the near leaves instead of the root, where the tree stage had put two hold buffers (72 ps)
# in front of every bit (runs/26). The chains are restitched first, since a scan successor hangs on these nets.
proc fix_link_ready_trees {} {
    set block [ord::get_db_block]
    foreach name $::link_ready_tree {
        set net [$block findNet $name]
        if {$net eq "NULL"} { stop "link_ready tree net $name is gone after repair" }
        $net setDoNotTouch 1
    }
    puts "link_ready: [llength $::link_ready_tree] register nets kept from repair"
}
