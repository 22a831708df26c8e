# Bad input for check_floorplan: one standard cell moved into the middle of the first tile, inside its keep-out

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set tile NULL
set cell NULL
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$tile eq "NULL" && [$master getName] eq "tess_tile"} { set tile $inst }
    if {$cell eq "NULL" && ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { set cell $inst }
}
set box [$tile getBBox]
$cell setPlacementStatus PLACED
$cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "moved [$cell getName] into the middle of [$tile getName]"

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_floorplan_keepout.tcl)"
