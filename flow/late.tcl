# Stage setup after placement

source flow/setup.tcl
source flow/chains.tcl

# Return the Liberty files of one corner
# The platform's own releases are dated 2021 and 2022. A later FF file of the RVT SIMPLE cells sits beside them,
# whose arcs differ, and is left out.
proc corner_libraries {corner} {
    global platform
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2\[12\]*.lib.gz]
        }
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
    if {[info exists ::env(BLOCK_LIBERTY_$corner)]} {
        lappend libraries {*}$::env(BLOCK_LIBERTY_$corner)
    }
    return $libraries
}

# Read the slow and fast Liberty files as two scenes
# Hold is repaired at both corners at once, because the fast corner binds hold and the slow one setup.
proc read_both_corners {} {
    define_corners slow fast
    foreach {scene corner} {slow SS fast FF} {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $scene $library
        }
    }
}

# Read the constraints, with propagated clocks once the tree is built
# The SDC is read again after the tree, so that the port budgets count from the registers' mean arrival.
proc read_constraints {built {mode flow}} {
    set ::clock_tree_built $built
    read_sdc $::env(SDC)
    if {$mode eq "flow"} { free_scan_enable }
    set_max_fanout 24 [current_design]
}

# Read a database at both corners
proc load_late_stage {database built {mode flow}} {
    global platform
    read_db $database
    read_both_corners
    read_constraints $built $mode
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    limit_routing_layers
}

# Print the worst slacks at both corners
proc report_stage_slack {title} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $title \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
