# Bad input for check_route: a register that drives 30 sinks

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Take the first s02 register by name
set names {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match s02_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set register [$block findInst [lindex [lsort $names] 0]]
set net [[$register findITerm QN] getNet]
set sinks 0
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
}

# Move the inputs of output port buffers onto its net until it has 30 sinks
# Port buffers are taken because no stage register's D input depends on them.
foreach inst [$block getInsts] {
    if {$sinks >= 30} break
    if {![string match output* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    incr sinks
}
puts "[$register getName]/QN now drives $sinks sinks"

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_route_fanout.tcl)"
