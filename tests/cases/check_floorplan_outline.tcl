# Bad input for check_floorplan: a tile core cut to 90% of its width

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set core [$block getCoreArea]
set width [expr {[$core dx] * 9 / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
puts [format "core now %.3f x %.3f um" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_floorplan_outline.tcl)"
