# Hold slack at the tiles' inputs, and a minimum delay that adds margin there alone
# Run on run 31's ECO database with its extraction:
#   STAGE_INPUT=build/tess_top/db/5_2_eco.odb ECO_SPEF=<extraction> DESIGN=tess_top SDC=constraints/tess_top.func.sdc \
#   BLOCK_LIBERTY_SS=views/tess_tile_slow.lib BLOCK_LIBERTY_FF=views/tess_tile_fast.lib \
#   openroad -no_init -threads 2 -exit scripts/trials/hold_tile_inputs.tcl
# The session's time unit is 1 ps.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
report_units
proc count_below {limit} {
    set n 0
    set tiles 0
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500000 -endpoint_path_count 1 -slack_max $limit] {
        incr n
        if {[string match u_tile_* [get_full_name [$path pin]]]} { incr tiles }
    }
    return "$n endpoints, $tiles at tile pins"
}
foreach limit {0 10 20 35} { puts "hold below $limit: [count_below $limit]" }
set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set tile_data {}
foreach pin $tile_inputs { if {![regexp {/(clk|scan_en|scan_in.*|rst_n)$} [get_full_name $pin]]} { lappend tile_data $pin } }
puts "tile data inputs: [llength $tile_data]"
report_stage_slack "as constrained"
set_min_delay 25 -to $tile_data
report_stage_slack "min delay 25 ps at tile inputs"
report_checks -path_delay min -corner fast -to [get_pins u_tile_11/in_valid] -digits 1
foreach limit {0 10 20} { puts "with min delay, hold below $limit: [count_below $limit]" }
