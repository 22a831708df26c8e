# Bad input for check_route: a clone taken out of its scan chain

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Take the first cloned register by name
set names {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *_clone_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    puts "ERROR: $::env(STAGE_INPUT) holds no clone"
    exit 1
}
set clone [$block findInst [lindex [lsort $names] 0]]

# Join the clone's chain neighbours directly, past any buffers
set before [[$clone findITerm SI] getNet]
set after {}
set pending [list [[$clone findITerm QN] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend after $iterm
        }
    }
}
foreach iterm $after {
    $iterm disconnect
    $iterm connect $before
}

# Tie the clone's scan input low
set tie NULL
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie [[$inst findITerm L] getNet]
        break
    }
}
[$clone findITerm SI] disconnect
[$clone findITerm SI] connect $tie
puts "[$clone getName] left out of its chain: [llength $after] scan inputs moved to [$before getName], SI on [$tie getName]"

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_route_clone.tcl)"
