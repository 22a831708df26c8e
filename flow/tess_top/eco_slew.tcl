# Top slew repair on the routed database: a buffer halfway along each net whose extracted wire leaves a pin over
# the slew limit, and a route of the changed nets with every other wire in place
#
# The ECO's repair_design reads these nets on its Steiner estimate, which is shorter than the routed wire, so it
# leaves them as met: run 34's reroute read 18 pins over the 320 ps limit at SS, wire-buffer inputs along the
# broadcast and lane column trees and the dispatch lane registers' SE pins, and flavour swaps of their drivers took
# only 5 (runs/34). Here each such net gets one buffer between its driver and the pins that miss, placed at the
# midpoint of the driver and those pins and legalized with every other cell locked; the pins that miss move to the
# buffer's output. The incremental global route gives the changed nets their guides, and the detailed router routes
# the nets without wires.

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1 func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

if {![info exists ::env(ECO_SLEW_SPEF)] || ![file exists $::env(ECO_SLEW_SPEF)]} {
    stop "no extraction of the input database in ECO_SLEW_SPEF"
}
read_spef -corner slow $::env(ECO_SLEW_SPEF)
read_spef -corner fast $::env(ECO_SLEW_SPEF)
read_constraints 1 func
set_propagated_clock [all_clocks]
report_stage_slack "routed, extracted, func"
puts [format "routed, extracted: %d slew and %d capacitance violators" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# The pins over their slew limit, from OpenSTA's report of violators
proc slew_violator_pins {} {
    with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
    set pins {}
    set lines 0
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend pins $pin
            puts [format "eco_slew: %s %.1f ps against %.1f" $pin $slew $limit]
        }
    }
    return [lsort -unique $pins]
}
set violators [slew_violator_pins]
if {[llength $violators] != [sta::max_slew_violation_count]} {
    stop "read [llength $violators] slew violators from the report, OpenSTA counts [sta::max_slew_violation_count]"
}

# Group the pins that miss by net, as database objects
if {[info commands sta::sta_to_db_pin] eq ""} { stop "no sta::sta_to_db_pin in this OpenROAD" }
set groups {}
foreach pin_name $violators {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { stop "slew violator $pin_name is not an instance pin" }
    if {[get_property $pin direction] ne "input"} { stop "slew violator $pin_name is not an input" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { stop "no database pin for $pin_name" }
    dict lappend groups [$iterm getNet] $iterm
}

# Keep every cell where it stands while the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$buffer_master eq "NULL"} { stop "no BUFx12f_ASAP7_75t_L" }
set made {}
set changed_nets {}
set index 0
dict for {net iterms} $groups {
    set net_name [$net getName]
    if {[llength [$net getBTerms]]} { stop "$net_name is a port's net" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { stop "$net_name has no driver" }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads $iterm
    }
    set x [expr {round(($driver_x + $sum_x / [llength $loads]) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / [llength $loads]) / 2.0)}]
    set name "slew_buffer_$index"
    incr index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    if {$buffer eq "NULL"} { stop "could not make $name" }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    lappend made [list $buffer $x $y]
    lappend changed_nets $net $output
    puts [format "eco_slew: %s on %s, %d pins moved, wanted at %.2f, %.2f um" $name $net_name [llength $loads] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect

# Legalize the buffers alone
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach entry $made {
    lassign $entry buffer x y
    lassign [$buffer getLocation] placed_x placed_y
    puts [format "eco_slew: %s placed at %.2f, %.2f um, %.2f um from where it was wanted" [$buffer getName] \
        [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}
check_placement
global_route -end_incremental -congestion_report_file $reports/5_2_slew_congestion.rpt

# Take the wires off the changed nets and route them; every other wire stays
set unwired 0
foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco_slew: [llength $made] buffers, took the wires off $unwired nets"
limit_routing_layers
set_thread_count 8
detailed_route -output_drc $reports/5_2_slew_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_2_slew_antennas.txt
if {![design_is_routed]} { stop "the design has unrouted nets after the slew repair" }
save_stage $::env(STAGE_OUTPUT)
