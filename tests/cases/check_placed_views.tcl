# Placed stand-ins for the final netlist and SPEF

source flow/setup.tcl
set views $::env(VIEWS)
file mkdir $views

puts "reading $::env(STAGE_INPUT)"
load_stage $::env(STAGE_INPUT) SS signoff

# Estimate clock nets as well, so that every loaded net is annotated
# Ideal clocks are skipped by the estimate. The stand-ins are timed with ideal clocks all the same.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $views/$design.spef
puts "wrote $views/$design.spef (placement estimate of $::env(STAGE_INPUT), by tests/cases/check_placed_views.tcl)"

# Write the netlist under a line naming its source
write_verilog $views/$design.v.new
set input [open $views/$design.v.new]
set output [open $views/$design.v w]
puts $output "// Netlist of $::env(STAGE_INPUT), written by tests/cases/check_placed_views.tcl"
fcopy $input $output
close $input
close $output
file delete $views/$design.v.new
puts "wrote $views/$design.v (netlist of $::env(STAGE_INPUT), by tests/cases/check_placed_views.tcl)"
