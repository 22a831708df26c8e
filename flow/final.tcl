# Final database, netlist, parasitics and DEF

source flow/late.tcl
read_db $::env(STAGE_INPUT)
read_both_corners
read_constraints 1 signoff
set block [ord::get_db_block]
set reports $::env(REPORTS)
set results $::env(RESULTS)
file mkdir $reports $results

# Connect the supplies of every cell and save the final database
global_connect
save_stage $::env(STAGE_OUTPUT)

# Write the DEF for the GDS merge and a netlist without taps, decap and filler
write_def $::env(FINAL_DEF)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $results/6_final.v
write_sdc $results/6_final.sdc

# Extract parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef

# Report the extracted timing of the functional mode
report_stage_slack "extracted"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner slow > $reports/6_worst_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -corner fast > $reports/6_worst_hold.txt
report_clock_skew -digits 1 > $reports/6_clock_skew.txt
report_check_types -violators -digits 1 > $reports/6_check_types.txt
