# Bad input for check_route: stage s07 slowed down to RVT

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Collect the logic between the s06 registers and the D inputs of the s07 registers
set pending {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match s07_* [$inst getName]]} {
        lappend pending [[$inst findITerm D] getNet]
    }
}
set cone [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TIE)} $master] || [dict exists $cone $inst]} continue
        dict set cone $inst 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
    }
}

# Swap the cone's LVT and SLVT cells for their RVT twins, which share their footprints
set swapped 0
foreach inst [dict keys $cone] {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}R]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "s07 fan-in: [dict size $cone] cells, $swapped swapped for RVT"

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_route_spread.tcl)"
