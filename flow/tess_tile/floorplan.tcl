# Tess tile floorplan

source flow/setup.tcl
source flow/pins.tcl
load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Size the core from the synthesised cell area
set utilization 0.58
set aspect 2.5
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set site_width 0.054
set row_height 0.270
set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height / 2) * 2 * $row_height}]
puts [format "synthesised cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

# Leave four rows between the core and every edge for the pins' escape
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
limit_routing_layers

# Record the synthesised area for the floorplan check
odb::dbDoubleProperty_create $block synthesised_area $cell_area

# Place the table word, lane inputs and scan inputs on the north edge
# The table word is split around the triangle number, which the ring search compares against every prefix sum.
set scan_chains [llength [get_ports {scan_in[*]}]]
set north {}
for {set bit 0} {$bit < 256} {incr bit} { lappend north "in_table\[$bit\]" }
lappend north rst_n scan_en in_valid
for {set bit 0} {$bit < 13} {incr bit} { lappend north "in_triangle\[$bit\]" }
for {set bit 256} {$bit < 512} {incr bit} { lappend north "in_table\[$bit\]" }
set north [interleave_scan_pins $north scan_in $scan_chains]
place_edge_pins north $north M5

# Place the record and scan outputs on the south edge
set south {}
for {set bit 0} {$bit < 128} {incr bit} { lappend south "out_record\[$bit\]" }
lappend south out_valid
set south [interleave_scan_pins $south scan_out $scan_chains]
place_edge_pins south $south M5

# Place the clock at mid-height on the west edge
place_edge_pins west {clk} M4

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        stop "port [$bterm getName] has no place"
    }
}

save_stage $::env(STAGE_OUTPUT)
