# Tile abstract and timing views

source flow/late.tcl

# Write the timing model without the driving cell, which write_timing_model would count into every arc
# scan_en stays free, so that the model keeps the scan arcs that the top's shift mode times.
set ::tess_timing_model 1
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
read_db $::env(STAGE_INPUT)
foreach library [corner_libraries $corner] { read_liberty $library }
read_constraints 1
read_spef $::env(SPEF)
set views $::env(VIEWS)
file mkdir $views

# Put a line on a view saying what wrote it
proc mark_generated {path form} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts $channel [format $form "written by flow/views.tcl (make views-tile) from the routed tile"]
    puts -nonewline $channel $text
    close $channel
}

# Write one corner's Liberty
set name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
mark_generated $views/${design}_$name.lib "/* %s */"
puts "wrote $views/${design}_$name.lib"

# Write the abstract once, from the slow session
# Every layer that the tile uses is blocked whole, so the top routes over it on M7 alone.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    mark_generated $views/$design.lef "# %s"
    puts "wrote $views/$design.lef"
}
