# Arcosolium-TESS shared constraints

source /opt/signoff/sdc.tcl

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive every input from a buffer
# A timing model is written without the driving cell, because write_timing_model counts its delay into every arc.
if {!([info exists ::tess_timing_model] && $::tess_timing_model)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Load every output
set_load 5 [all_outputs]
