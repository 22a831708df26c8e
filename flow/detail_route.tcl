# Detailed route

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Route on eight threads at the top, whose routing takes most of its run
if {$design eq "tess_top"} { set_thread_count 8 }
set route_args [list -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Check antennas
# The kit's LEFs carry no antenna areas and it has no diode cell, so there is nothing to repair.
check_antennas -report_file $reports/5_2_antennas.txt

if {![design_is_routed]} { stop "the design has unrouted nets" }
save_stage $::env(STAGE_OUTPUT)
