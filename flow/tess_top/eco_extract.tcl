# Extraction of the routed top for its ECO

# Extract in a session of its own
# An extraction in the ECO's own session, ahead of the repair, made the detailed router stop with checkConnectivity
# errors after its first pass (on the routed tile), so the ECO reads this SPEF instead.
source flow/late.tcl
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "wrote $::env(SPEF)"
