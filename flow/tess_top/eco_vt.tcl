# Top timing ECO on the routed database by threshold-voltage swaps alone
# A swap between the kit's flavours keeps a cell's footprint and pins, so the routed wires stay as they are and the
# stage needs no route. The stage stops if any instance is added, removed or moved.

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1 func
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Read the extraction of the ECO's database, made in a session of its own (flow/tess_top/eco_extract.tcl)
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

timing_in_mode func "eco, extracted"
puts [format "eco, extracted: %d slew and %d capacitance violators" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
timing_in_mode flow "eco, extracted"

# The global router's callback marks each swapped cell's nets for rerouting, and without an incremental route open
# it crashed repair_timing (signal 11 in grt::GlobalRouter::addDirtyNet). The route is opened and never closed: the
# detailed routes stay as they are.
global_route -start_incremental
read_constraints 1 func
set_propagated_clock [all_clocks]
# A margin of 5 ps: the trial without one on run 31's ECO database swapped 15 cells and read +1.0 ps
repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose
timing_in_mode func "setup swapped"
timing_in_mode flow "setup swapped"

# Nothing may have been added, removed or moved
if {[placement_record] ne $placed} { stop "the swaps added, removed or moved an instance" }

# Write the swaps for flow/tess_top/eco_vt_apply.tcl, which makes them on the ECO's database in a session of its own
# This session's database is not saved: with the incremental route open, the swaps took the wires off every net of
# a swapped cell, and sign-off's LVS found 42 nets open (run 31). A plain swapMaster keeps them.
set swaps [open $::env(ECO_VT_SWAPS) w]
set swapped 0
foreach {name master} [master_record] {
    if {[dict get $masters $name] ne $master} {
        puts "eco_vt: $name [dict get $masters $name] -> $master"
        puts $swaps [list $name [dict get $masters $name] $master]
        incr swapped
    }
}
close $swaps
puts "eco_vt: $swapped cells swapped, written to $::env(ECO_VT_SWAPS)"
