# Bad input for check_floorplan: the east tile column moved 2.16 um further east

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the column of tiles furthest east
set east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tess_tile"} { set east [expr {max($east, [[$inst getBBox] xMin])}] }
}

# Move each of its tiles by five sites, which widens the channel to its west
set step [expr {5 * round(0.432 * $micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tess_tile" || [[$inst getBBox] xMin] != $east} continue
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName] east by [expr {$step / double($micron)}] um"
}

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_floorplan_channel.tcl)"
