# Bad input for flat_timing: a copy of an SDC with faster clocks

lassign $argv source factor target
set channel [open $source]
set text [read $channel]
close $channel

# Scale every clock period
set count 0
set lines {}
foreach line [split $text "\n"] {
    if {[regexp {^(create_clock .*-period )([0-9.]+)(.*)$} $line -> head period tail]} {
        set line "$head[format %g [expr {$period * $factor}]]$tail"
        incr count
    }
    lappend lines $line
}
if {!$count} {
    puts "ERROR: $source creates no clock"
    exit 1
}

set channel [open $target w]
puts $channel "# Written by tests/cases/check_flat_period.tcl from $source, clock periods times $factor"
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "wrote $target with $count clock periods times $factor"
