# Trial of the top's designed clock frame on the placed database (not part of the flow; runs/16)
# Run from the project root with DESIGN, SDC, STAGE_INPUT (3_place.odb), REPORTS, TRIAL_OUT and BLOCK_LIBERTY_SS/FF set.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 0
set block [ord::get_db_block]
source flow/tess_top/clock.tcl
source flow/tess_top/frame.tcl
set detached [detach_macro_clocks]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
set roots [build_frame]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_frame_arrivals "frame before balancing"
balance_frame $roots
detailed_placement
read_constraints 1
estimate_parasitics -placement
report_frame_arrivals "placement parasitics"
report_stage_slack "after the frame"
write_db $::env(TRIAL_OUT)/4_frame.odb
# Global-route parasitics: scripts/trials/measure_clock.tcl on the saved 4_frame.odb
