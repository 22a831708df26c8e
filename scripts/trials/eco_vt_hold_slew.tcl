# Trial: hold and slew repair by flavour swaps on the routed top (not part of the flow; runs/31). Run at commit 56d0eca
# after flow/tess_top/eco_vt.tcl's setup swaps, in the same session: append this file to a copy of eco_vt.tcl ahead of
# its "Nothing may have been added" check, with STAGE_INPUT the 5_2_vt.odb of run 31 and ECO_VT_SPEF its extraction.
# Hold slows the data cells behind each hold endpoint by one flavour where setup through them keeps 10 ps; slew
# speeds up the driver of each pin over its limit where hold through it stays met. On run 31 the first hold swap
# (u_dispatch/lane_valid[11], SDFHx1 L to R) took that path from -14.5 to -5.9 ps with 469.3 ps of setup left, and
# the session then stopped with signal 6 (an index check in OpenSTA's graph after replace_cell), so neither repair
# ran to its end and the flow does not use it. Saves nothing.
# The kit's flavours of one footprint, fastest first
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
# Worst slack of the paths through a pin, in ps (a large figure where none passes)
proc slack_through {pin min_max} {
    set ends [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return 1e6 }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc output_pin {inst_name} {
    return [get_pins -quiet -filter "direction == output" $inst_name/*]
}
proc swap_cell {inst_name master} {
    replace_cell [get_cells $inst_name] [lib_cell_named $master]
}

# Hold: slow the data path's cells down by one flavour, where setup through them keeps a margin
# The hold misses left by the route are a few ps each, on paths of a register and an inverter or buffer into a tile
# (run 31). Each candidate is the endpoint's driver and the cells behind it through single-input cells, up to the
# launching register. A swap stays only where the hold slack through the cell improves and the setup slack through it
# stays at 10 ps or more; the flow mode times the functional and the shift paths at once.
proc hold_candidates {endpoint_pin} {
    set candidates {}
    set pin $endpoint_pin
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -filter "direction == output" -of_objects $net]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[flavour_of $master] eq {}} break
        lappend candidates $name
        set inputs [get_pins -quiet -filter "direction == input" $name/*]
        if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $master]} break
        if {[llength $inputs] != 1} break
        set pin $inputs
    }
    return $candidates
}
proc repair_hold_by_flavour {passes} {
    read_constraints 1 flow
    set_propagated_clock [all_clocks]
    set done {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
        if {[llength $ends] == 0} break
        set changed 0
        foreach end $ends {
            set endpoint [get_full_name [[$end path] pin]]
            foreach name [hold_candidates [get_pins $endpoint]] {
                if {[dict exists $done $name]} continue
                dict set done $name 1
                set pin [output_pin $name]
                set master [get_property [get_cells $name] ref_name]
                set slower [next_flavour $master 1]
                if {$slower eq {}} continue
                set hold_before [slack_through $pin min]
                swap_cell $name $slower
                set hold_after [slack_through $pin min]
                set setup_after [slack_through $pin max]
                if {$hold_after <= $hold_before || $setup_after < 10.0} {
                    swap_cell $name $master
                    puts [format "eco_vt hold: %s kept %s (hold %.1f -> %.1f ps, setup %.1f ps)" \
                        $name $master $hold_before $hold_after $setup_after]
                } else {
                    puts [format "eco_vt hold: %s %s -> %s (hold %.1f -> %.1f ps, setup %.1f ps)" \
                        $name $master $slower $hold_before $hold_after $setup_after]
                    incr changed
                }
            }
        }
        report_stage_slack "hold pass $pass, flow"
        if {$changed == 0} break
    }
}
repair_hold_by_flavour 3

# Slew: speed the driver of each pin over its limit up by one flavour, where hold through it stays met
proc slew_violator_pins {} {
    with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
proc repair_slew_by_flavour {passes} {
    read_constraints 1 flow
    set_propagated_clock [all_clocks]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changed 0
        set drivers {}
        foreach pin_name [slew_violator_pins] {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            if {[get_property $pin direction] ne "output"} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                set pin [get_pins -quiet -filter "direction == output" -of_objects $net]
                if {[llength $pin] != 1} continue
            }
            dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
        }
        foreach name [dict keys $drivers] {
            set master [get_property [get_cells $name] ref_name]
            set faster [next_flavour $master -1]
            if {$faster eq {}} continue
            set pin [output_pin $name]
            swap_cell $name $faster
            set hold_after [slack_through $pin min]
            if {$hold_after < 0.0} {
                swap_cell $name $master
                puts [format "eco_vt slew: %s kept %s (hold %.1f ps)" $name $master $hold_after]
            } else {
                puts [format "eco_vt slew: %s %s -> %s" $name $master $faster]
                incr changed
            }
        }
        puts [format "slew pass %d: %d slew violators" $pass [sta::max_slew_violation_count]]
        if {$changed == 0} break
    }
}
repair_slew_by_flavour 3
timing_in_mode func "hold and slew swapped"
puts [format "hold and slew swapped: %d slew and %d capacitance violators" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
timing_in_mode flow "hold and slew swapped"

