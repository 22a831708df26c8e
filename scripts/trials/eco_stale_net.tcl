# Re-estimate one clock net that the ECO's leaf split changed, on the extraction from before the split
# (not part of the flow; runs/34). TRIAL_ODB is the ECO stage's database before its reroute
# (scripts/trials/eco_hold_variants.sh), TRIAL_SPEF the extraction of the route before the ECO.
source flow/late.tcl
load_late_stage $::env(TRIAL_ODB) 1
source flow/tess_top/route_layers.tcl
read_spef -corner slow $::env(TRIAL_SPEF)
read_spef -corner fast $::env(TRIAL_SPEF)
set_propagated_clock [all_clocks]

# Time the worst tile input before and after the net's re-estimate
set net [get_nets -of_objects [get_pins clock_register_north_1_1/Y]]
puts "net [get_full_name $net]"
report_checks -path_delay min -corner fast -to [get_pins u_tile_11/in_valid] -format full_clock_expanded -digits 1
est::set_parasitics_src placement
est::estimate_parasitic_net $net
report_checks -path_delay min -corner fast -to [get_pins u_tile_11/in_valid] -format full_clock_expanded -digits 1
