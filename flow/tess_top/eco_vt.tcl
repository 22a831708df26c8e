# Top timing ECO on the routed database by threshold-voltage swaps alone
# A swap between the kit's flavours (SL, L, R) of one cell keeps its size, footprint and pins, so the routed wires
# stay as they are and the stage needs no route. The stage stops if any instance is added, removed or moved.
#
# The swaps are chosen here one at a time and kept only where they help: setup by faster flavours on the slow
# corner's failing paths, hold by slower flavours on the fast corner's failing paths and a faster clock buffer
# ahead of a tile whose inputs miss hold, and slew by faster drivers. Resizer's own vt_swap move was used up to
# run 34: on run 34's database two of its 16 swaps changed a cell's size as well (INVx2 to INVx3, AND3x1 to AND3x2),
# since the kit's Liberty gives every size one footprint, and such a swap moves pins under the routed wires.
# Registers are swapped only to repair hold, as the launching register of a failing path.

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1 func
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Read the extraction of the input database, made in a session of its own (flow/tess_top/eco_extract.tcl)
# Extracted in this session, the saved database lost the router's patches, and sign-off's LVS found 42 nets open on
# M1 (run 31), as run 24's ECO had found before its save was moved ahead of the extraction.
if {![info exists ::env(ECO_VT_SPEF)] || ![file exists $::env(ECO_VT_SPEF)]} {
    stop "no extraction of the ECO's database in ECO_VT_SPEF"
}
read_spef -corner slow $::env(ECO_VT_SPEF)
read_spef -corner fast $::env(ECO_VT_SPEF)

proc timing_in_mode {mode title} {
    read_constraints 1 $mode
    set_propagated_clock [all_clocks]
    report_stage_slack "$title, $mode"
}

# Record every instance's place and master
proc placement_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend record [list [$inst getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $record]
}
proc master_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [[$inst getMaster] getName]
    }
    return $record
}
set placed [placement_record]
set masters [master_record]

# Margins, in ps: setup is repaired up to setup_margin, and a swap must leave keep_setup of setup through the cell
# or hold_floor of hold through it
set setup_margin 5.0
set hold_margin 1.0
set keep_setup 10.0
set hold_floor 0.0

# The kit's flavours of one cell, fastest first
set flavours {SL L R}
proc flavour_of {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} { return {} }
    return [list $base $flavour]
}
proc lib_cell_named {name} {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} { return {} }
    return [lindex $cells 0]
}
# The master one flavour slower (step 1) or faster (step -1), or nothing
proc next_flavour {master step} {
    global flavours
    set parts [flavour_of $master]
    if {$parts eq {}} { return {} }
    lassign $parts base flavour
    set index [expr {[lsearch $flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} { return {} }
    set name $base[lindex $flavours $index]
    if {[lib_cell_named $name] eq {}} { return {} }
    return $name
}
# Combinational cells of the kit only: no register, latch, clock gate, macro or physical cell
proc swappable {inst} {
    set master [get_property $inst ref_name]
    if {[flavour_of $master] eq {}} { return 0 }
    if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $master]} { return 0 }
    return 1
}
# Worst slack of the paths through or to a pin, in ps (a large figure where none is timed)
proc slack_through {pin min_max} {
    set ends [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return 1e6 }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc slack_to {pin min_max} {
    set ends [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return 1e6 }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc timing_point {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    return $pin
}
proc worst {min_max} { return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] }
proc output_pins {inst} { return [get_pins -quiet -filter "direction == output" -of_objects $inst] }

set swaps_made {}
proc swap {inst master} {
    global swaps_made
    replace_cell $inst [lib_cell_named $master]
    dict set swaps_made [get_full_name $inst] $master
}
# The failing paths' endpoints, each with the names of the swappable cells that drive its path's pins, from its
# start to its end, and its launching register where it has one. Read before any swap: a swap rebuilds the cell's timing arcs, and a path found before it then
# points at edges that are gone (OpenSTA stopped with signal 6 in its edge table when the paths were read after).
proc failing_paths {min_max margin} {
    set paths {}
    foreach end [find_timing_paths -path_delay $min_max -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {
        set path [$end path]
        set cells {}
        # A path's pins run from its endpoint back to its start. With propagated clocks they go on through the
        # launch clock's tree, so the data end at the launching register's clock pin or at a port: a clock buffer's
        # flavour moves every path of its branch.
        set register {}
        set pins [$path pins]
        foreach pin $pins {
            if {$pin ne [lindex $pins 0] && [llength [get_ports -quiet [get_full_name $pin]]] > 0} break
            if {[get_property $pin is_register_clock]} {
                set register [get_full_name [get_cells -of_objects $pin]]
                break
            }
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq "" || ![swappable $inst]} continue
            set cells [linsert $cells 0 [get_full_name $inst]]
        }
        lappend paths [list [get_full_name [$path pin]] $cells $register]
    }
    return $paths
}

# Setup: a faster flavour for each cell on a failing path, kept where the endpoint gains and hold through the cell
# stays at hold_floor or at its figure before
proc repair_setup {passes} {
    global setup_margin hold_floor
    set tried {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set paths [failing_paths max $setup_margin]
        if {[llength $paths] == 0} break
        set kept 0
        foreach path $paths {
            lassign $path endpoint_name names register
            set endpoint [timing_point $endpoint_name]
            foreach name $names {
                set inst [get_cells $name]
                set master [get_property $inst ref_name]
                set faster [next_flavour $master -1]
                if {$faster eq {} || [dict exists $tried $name/$faster]} continue
                dict set tried $name/$faster 1
                set before [slack_to $endpoint max]
                if {$before >= $setup_margin} break
                set pins [output_pins $inst]
                set hold_before [slack_through $pins min]
                swap $inst $faster
                set inst [get_cells $name]
                set after [slack_to $endpoint max]
                set hold_after [slack_through [output_pins $inst] min]
                if {$after > $before + 0.05 && $hold_after >= min($hold_floor, $hold_before)} {
                    puts [format "eco_vt setup: %s %s -> %s (endpoint %.1f -> %.1f ps, hold %.1f ps)" \
                        $name $master $faster $before $after $hold_after]
                    incr kept
                } else {
                    swap $inst $master
                }
            }
        }
        report_stage_slack "setup pass $pass"
        if {$kept == 0} break
    }
}

# Hold: a slower flavour for each cell on a failing path, kept where the endpoint gains and setup through the cell
# keeps keep_setup; then the launching register one flavour slower; then the clock: a faster flavour for the buffers
# ahead of the capturing register's or tile's clock pin, or a slower one for those ahead of the launching register's.
# A clock buffer's flavour moves every path of its branch, so a clock swap is kept only where the endpoint gains and
# neither corner's worst or total negative slack falls (setup's worst down to setup_margin).
proc clock_chain {clock_pin_name depth} {
    set cells {}
    set pin [get_pins -quiet $clock_pin_name]
    for {set level 0} {$level < $depth && $pin ne ""} {incr level} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -filter "direction == output" -of_objects $net]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![swappable $cell]} break
        lappend cells [get_full_name $cell]
        set inputs [get_pins -quiet -filter "direction == input" -of_objects $cell]
        if {[llength $inputs] != 1} break
        set pin $inputs
    }
    return $cells
}
proc clock_pin_of {inst_name} {
    set inst [get_cells $inst_name]
    if {[get_property $inst ref_name] eq "tess_tile"} { return [get_full_name $inst]/clk }
    foreach pin [get_pins -quiet -filter "direction == input" -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return [get_full_name $pin] }
    }
    return {}
}
proc totals {} {
    return [list [worst max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [worst min] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
proc try_clock_swap {name step endpoint what} {
    global setup_margin tried
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set other [next_flavour $master $step]
    if {$other eq {} || [dict exists $tried $name/$other]} { return 0 }
    dict set tried $name/$other 1
    set before [slack_to $endpoint min]
    lassign [totals] setup_wns setup_tns hold_wns hold_tns
    swap $inst $other
    set after [slack_to $endpoint min]
    lassign [totals] setup_wns_after setup_tns_after hold_wns_after hold_tns_after
    if {$after > $before + 0.05 && $hold_wns_after >= $hold_wns && $hold_tns_after >= $hold_tns - 0.05 \
        && $setup_wns_after >= min($setup_wns, $setup_margin) && $setup_tns_after >= $setup_tns - 0.05} {
        puts [format "eco_vt hold: %s %s -> %s, %s (endpoint %.1f -> %.1f ps; setup %.1f, hold %.1f ps)" \
            $name $master $other $what $before $after $setup_wns_after $hold_wns_after]
        return 1
    }
    swap [get_cells $name] $master
    return 0
}
proc repair_hold {passes} {
    global hold_margin keep_setup tried
    set tried {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set paths [failing_paths min $hold_margin]
        if {[llength $paths] == 0} break
        set kept 0
        foreach path $paths {
            lassign $path endpoint_name names register
            set endpoint [timing_point $endpoint_name]
            foreach name $names {
                set inst [get_cells $name]
                set master [get_property $inst ref_name]
                set slower [next_flavour $master 1]
                if {$slower eq {} || [dict exists $tried $name/$slower]} continue
                dict set tried $name/$slower 1
                set before [slack_to $endpoint min]
                if {$before >= $hold_margin} break
                swap $inst $slower
                set inst [get_cells $name]
                set after [slack_to $endpoint min]
                set setup_after [slack_through [output_pins $inst] max]
                if {$after > $before + 0.05 && $setup_after >= $keep_setup} {
                    puts [format "eco_vt hold: %s %s -> %s (endpoint %.1f -> %.1f ps, setup %.1f ps)" \
                        $name $master $slower $before $after $setup_after]
                    incr kept
                } else {
                    swap $inst $master
                }
            }
            # The launching register, one flavour slower, where setup from it and into it keeps keep_setup
            set before [slack_to $endpoint min]
            if {$before >= $hold_margin} continue
            set master [expr {$register eq {} ? {} : [get_property [get_cells $register] ref_name]}]
            set slower [expr {$master eq {} ? {} : [next_flavour $master 1]}]
            if {$slower ne {} && ![dict exists $tried $register/$slower]} {
                dict set tried $register/$slower 1
                set into_before 1e6
                foreach input [get_pins -quiet -filter "direction == input" $register/*] {
                    set into_before [expr {min($into_before, [slack_to $input max])}]
                }
                swap [get_cells $register] $slower
                set after [slack_to $endpoint min]
                set setup_after [slack_through [output_pins [get_cells $register]] max]
                set into_after 1e6
                foreach input [get_pins -quiet -filter "direction == input" $register/*] {
                    set into_after [expr {min($into_after, [slack_to $input max])}]
                }
                if {$after > $before + 0.05 && $setup_after >= $keep_setup \
                    && $into_after >= min($keep_setup, $into_before)} {
                    puts [format "eco_vt hold: %s %s -> %s, the launching register (endpoint %.1f -> %.1f ps, setup %.1f ps from it, %.1f ps into it)" \
                        $register $master $slower $before $after $setup_after $into_after]
                    incr kept
                } else {
                    puts [format "eco_vt hold: %s kept %s, the launching register (endpoint %.1f -> %.1f ps, setup %.1f ps from it, %.1f -> %.1f ps into it)" \
                        $register $master $before $after $setup_after $into_before $into_after]
                    swap [get_cells $register] $master
                }
            }
            # The clock: the capture side faster, then the launch side slower
            set capture [clock_pin_of [get_full_name [get_cells -of_objects $endpoint]]]
            if {$capture ne {}} {
                foreach name [clock_chain $capture 4] {
                    if {[slack_to $endpoint min] >= $hold_margin} break
                    incr kept [try_clock_swap $name -1 $endpoint "the capture clock"]
                }
            }
            if {$register ne {}} {
                foreach name [clock_chain [clock_pin_of $register] 4] {
                    if {[slack_to $endpoint min] >= $hold_margin} break
                    incr kept [try_clock_swap $name 1 $endpoint "the launch clock"]
                }
            }
        }
        report_stage_slack "hold pass $pass"
        if {$kept == 0} break
    }
}

# Slew: a faster flavour for the driver of each pin over its limit, kept where that pin's slew falls and hold
# through the driver stays at hold_floor or at its figure before
proc slew_violator_pins {} {
    with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
proc pin_slew {pin} {
    return [get_property $pin slew_max]
}
proc repair_slew {passes} {
    global hold_floor
    set tried {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set pins [slew_violator_pins]
        if {[llength $pins] == 0} break
        set kept 0
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set driver [get_pins -quiet -filter "direction == output" -of_objects $net]
            if {[llength $driver] != 1} continue
            set inst [get_cells -of_objects $driver]
            if {![swappable $inst]} continue
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            set faster [next_flavour $master -1]
            if {$faster eq {} || [dict exists $tried $name/$faster]} continue
            dict set tried $name/$faster 1
            set before [pin_slew $pin]
            set hold_before [slack_through $driver min]
            swap $inst $faster
            set inst [get_cells $name]
            set pin [get_pins $pin_name]
            set after [pin_slew $pin]
            set hold_after [slack_through [output_pins $inst] min]
            if {$after < $before - 0.05 && $hold_after >= min($hold_floor, $hold_before)} {
                puts [format "eco_vt slew: %s %s -> %s (%s %.1f -> %.1f ps, hold %.1f ps)" \
                    $name $master $faster $pin_name $before $after $hold_after]
                incr kept
            } else {
                swap $inst $master
            }
        }
        puts [format "slew pass %d: %d slew violators" $pass [sta::max_slew_violation_count]]
        if {$kept == 0} break
    }
}

timing_in_mode func "eco, extracted"
puts [format "eco, extracted: %d slew and %d capacitance violators" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_setup 4
# Hold and slew are repaired in the functional mode too, whose setup figures the clock swaps must keep; the shift
# mode's hold is read at the end
repair_hold 4
repair_slew 3
repair_setup 2
report_stage_slack "swapped, func"
puts [format "swapped: %d slew and %d capacitance violators" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
timing_in_mode flow "swapped"

# Nothing may have been added, removed or moved
if {[placement_record] ne $placed} { stop "the swaps added, removed or moved an instance" }

# Write the swaps for flow/tess_top/eco_vt_apply.tcl, which makes them on the input database in a session of its own
set swaps [open $::env(ECO_VT_SWAPS) w]
set swapped 0
foreach {name master} [master_record] {
    set from [dict get $masters $name]
    if {$from eq $master} continue
    if {[lindex [flavour_of $from] 0] ne [lindex [flavour_of $master] 0]} { stop "$name: $from -> $master is not a swap" }
    puts "eco_vt: $name $from -> $master"
    puts $swaps [list $name $from $master]
    incr swapped
}
close $swaps
puts "eco_vt: $swapped cells swapped, written to $::env(ECO_VT_SWAPS)"
