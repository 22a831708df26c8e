# Make the threshold-voltage swaps that flow/tess_top/eco_vt.tcl chose, on the ECO's routed database
# A plain swapMaster keeps every wire; the stage stops if a swapped cell's net has lost its wire, if a master is not
# the one the choice started from, or if the footprint differs.

source flow/setup.tcl
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set file [open $::env(ECO_VT_SWAPS)]
set nets {}
set swapped 0
while {[gets $file line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name" }
    set old [$inst getMaster]
    if {[$old getName] ne $from} { stop "$name is [$old getName], not $from" }
    set new [$db findMaster $to]
    if {$new eq "NULL"} { stop "no master $to" }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        stop "$to has another footprint than $from"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    if {![$inst swapMaster $new]} { stop "swapMaster of $name to $to failed" }
    incr swapped
}
close $file
set nets [lsort -unique $nets]
foreach net $nets {
    if {[$net getWire] eq "NULL"} { stop "net [$net getName] has no wire after the swaps" }
}
puts "eco_vt_apply: $swapped cells swapped, [llength $nets] nets keep their wires"
save_stage $::env(STAGE_OUTPUT)
