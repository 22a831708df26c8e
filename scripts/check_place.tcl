# Placement checks for CI

source flow/setup.tcl
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Record every object query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::unchecked_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND [lindex $args end]"
        }
        return $found
    }]
}

# Read the placed design in the functional mode
puts "reading $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)
read_corner_libraries SS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
read_sdc constraints/$design.func.sdc

# Check that every constraint matches an object, in both modes
# The shift SDC is read in a second pass over the same queries. Its clocks replace the functional ones.
puts "checking constraints for unmatched objects"
set functional_unmatched $unmatched
set unmatched {}
read_sdc constraints/$design.shift.sdc
foreach query [concat $functional_unmatched $unmatched] {
    fail "constraint matches nothing: $query"
}

# Check for unconstrained endpoints in both modes
# Each mode's SDC holds scan_en constant, the functional one at the port and the shift one at the scan flops' SE pins,
# so both constants are taken back before a mode is read.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "direction == input && name == SE"]
foreach mode {func shift} {
    puts "checking for unconstrained endpoints ($mode)"
    unset_case_analysis [get_ports scan_en]
    if {[llength $scan_enables] > 0} {
        unset_case_analysis $scan_enables
    }
    read_sdc constraints/$design.$mode.sdc
    set report [file join [file dirname $::env(STAGE_INPUT)] check_setup_$mode.txt]
    check_setup -verbose > $report
    set lines [split [string trim [read [set channel [open $report]]]] "\n"]
    close $channel
    foreach line [lsearch -all -inline -regexp $lines {^Warning}] {
        fail "check_setup ($mode): $line"
    }
}

# Check legal placement
puts "checking placement"
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
}

# Check macros: inside the die, on the manufacturing grid, clear of each other
puts "checking macros"
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
puts "  [llength $macros] macros"

# Check that every supply pin is on its net and that each grid is whole
puts "checking supplies"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "CHECK FAIL: $failures problems in $::env(STAGE_INPUT)"
    exit 1
}
puts "CHECK PASS: constraints, endpoints, placement, macros and supplies of $::env(STAGE_INPUT)"
