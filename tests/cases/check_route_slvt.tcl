# Bad input for check_route: SLVT cells swapped in past the 32% share

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Count the cells as check_route does
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
}
set slvt [llength [lsearch -all -inline -glob [lmap inst $cells { [$inst getMaster] getName }] *_ASAP7_75t_SL]]

# Swap LVT and RVT cells for their SLVT twins until 40% of the cells are SLVT
# The flavours share footprints, so the layout and its parasitics stay valid.
set target [expr {int(0.40 * [llength $cells])}]
foreach inst $cells {
    if {$slvt >= $target} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_route_slvt.tcl)"
