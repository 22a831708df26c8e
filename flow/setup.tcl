# Stage setup

set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
suppress_message PPL 70
suppress_message STA 1212

# Read the Liberty files of one corner
# ASAP7 names its slow corner SS and its fast corner FF. The SRAM has a typical view only, which its SDC derates.
proc read_corner_libraries {corner} {
    global platform
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]
        }
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
    if {[info exists ::env(BLOCK_LIBERTY_$corner)]} {
        lappend libraries {*}$::env(BLOCK_LIBERTY_$corner)
    }
    foreach library $libraries {
        read_liberty $library
    }
}

# Read the stage's database, libraries and constraints
# With mode flow, scan_en is left free: sign-off holds it by case analysis in each mode, but the flow must see the
# enable's tree to buffer it and the shift paths to repair their hold. It gets the scan ports' 20% budget.
proc load_stage {database {corner SS} {mode flow}} {
    global platform
    read_db $database
    read_corner_libraries $corner
    read_sdc $::env(SDC)
    if {$mode eq "flow"} { free_scan_enable }

    # Hold every net to 24 sinks in the flow, the fanout that the specification allows a register after routing
    set_max_fanout 24 [current_design]

    # Read the platform's wire estimates
    source $platform/setRC.tcl

    # Estimate clock wires on M5, whose resistance is 19 ohm/um against the platform's blanket 51
    set_wire_rc -clock -layer M5

    # Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    if {[llength [[ord::get_db_block] getTrackGrids]]} { limit_routing_layers }
}

# Route signals up to M6 in the tile and M7 in the top, which leaves M8 and M9 to the top's supply mesh
proc limit_routing_layers {} {
    set top_layer [expr {$::design eq "tess_top" ? "M7" : "M6"}]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Release scan_en from case analysis and give it the scan ports' budget
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max 188 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}

# Save the stage's database
proc save_stage {database} {
    file mkdir [file dirname $database]
    write_db $database
    puts "saved $database"
}

# Fail the stage with a message
proc stop {message} {
    puts "ERROR: $message"
    exit 1
}
