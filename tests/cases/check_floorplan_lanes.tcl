# Bad input for check_floorplan: wave lane 0's pins moved 20 um east, into lane 1's slot

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Move each pin of lane 0 by one lane slot, keeping its layer, size and edge
set moved 0
for {set bit 0} {$bit < 128} {incr bit} {
    set bterm [$block findBTerm "wave_data\[$bit\]"]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x_low [expr {[$box xMin] + 20 * $micron}]
            set x_high [expr {[$box xMax] + 20 * $micron}]
            set y_low [$box yMin]
            set y_high [$box yMax]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
            incr moved
        }
    }
}
puts "moved $moved pin boxes of wave_data\[0\] to wave_data\[127\] east by 20 um"

write_db $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) from $::env(STAGE_INPUT) (tests/cases/check_floorplan_lanes.tcl)"
