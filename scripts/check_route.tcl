# Post-route checks

source flow/setup.tcl
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Print an item's verdict from the failures it added
proc verdict {item start} {
    if {$::failures > $start} {
        puts "$item: FAIL"
    } else {
        puts "$item: PASS"
    }
}

proc stop_missing {what} {
    puts "FAIL: missing input: $what"
    puts "CHECK FAIL: inputs missing"
    exit 1
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Return what drives a scan input through buffers: {register inst}, {port name}, {block inst/pin} or {other text}
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_in\[*} [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            return [list other "net [$net getName], driven by no cell and no scan_in port"]
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_out* $pin]} { return [list block "[$inst getName]/$pin"] }
            return [list other "block pin [$inst getName]/$pin"]
        }
        if {[is_register $inst]} { return [list register $inst] }
        return [list other "[$inst getName]/$pin ([[$inst getMaster] getName])"]
    }
    return [list other "an unconnected pin"]
}

# Return the scan inputs and scan ports that a net reaches through buffers
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $inst]} {
                set driven [[$inst findITerm Y] getNet]
                if {$driven ne "NULL"} { lappend pending $driven }
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block "[$inst getName]/$pin"]
            } elseif {$pin eq "SI" && [is_register $inst]} {
                lappend found [list register $inst]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

# Count the drivers in an annotation report whose loads lack parasitics
# A driver without any parasitics counts only when its net has loads, because unused ports carry none. A driver
# listed as partly annotated always counts: the report names its loads that the network does not reach.
proc count_unannotated {listing} {
    set count 0
    set partly 0
    set channel [open $listing]
    foreach line [split [read $channel] "\n"] {
        if {[string match "Found * partially*" $line]} { set partly 1 }
        if {![regexp {^ (\S.*)$} $line -> name]} continue
        if {$partly} {
            incr count
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin in {"" NULL}} {
            incr count
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
        if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} { incr count }
    }
    close $channel
    return $count
}

# Check the inputs
if {![info exists ::env(STAGE_INPUT)] || ![file exists $::env(STAGE_INPUT)]} {
    stop_missing "database [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : {(STAGE_INPUT unset)}}]"
}
set database $::env(STAGE_INPUT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$design eq "tess_tile"} {
    if {![file exists $sdc]} { stop_missing "constraints $sdc" }
    if {$parasitics eq ""} { stop_missing "parasitics (PARASITICS unset: give the slow corner's SPEF, or 'placement')" }
    if {$parasitics ne "placement" && ![file exists $parasitics]} { stop_missing "SPEF $parasitics" }
}

# Read the database and list its registers
puts "reading $database"
read_db $database
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { lappend registers $inst }
}

# Count the sinks on each register output
# A sink is a cell input or an output port on the net itself. Buffers count as sinks, not as what they drive.
puts "checking register fanout (limit 24 sinks)"
set start $failures
set widest 0
set widest_name none
set over 0
foreach inst $registers {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set sinks 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr sinks }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr sinks }
        }
        if {$sinks > $widest} {
            set widest $sinks
            set widest_name "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {$sinks > 24} {
            incr over
            if {$over <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] drives $sinks sinks" }
        }
    }
}
if {$over > 10} { fail "[expr {$over - 10}] more register outputs drive over 24 sinks" }
puts "  [llength $registers] registers, widest $widest_name with $widest sinks, $over over 24"
verdict "fanout" $start

# Walk each clone's chain back to its head and on to a scan output
# A walk stops early at a register that an earlier walk has already carried to the end.
puts "checking that every clone is on a scan chain"
set start $failures
set clones {}
set others 0
foreach inst [$block getInsts] {
    if {![string match *_clone_* [$inst getName]]} continue
    if {[is_register $inst]} {
        lappend clones $inst
    } else {
        incr others
    }
}
set limit [expr {[llength $registers] + 1}]
set reaches_head [dict create]
set reaches_tail [dict create]
set ends [dict create]
foreach clone $clones {
    set name [$clone getName]

    # Follow scan inputs back to a scan_in port or a block's scan output
    set walked {}
    set current $clone
    set head ""
    for {set step 0} {$step < $limit} {incr step} {
        if {[dict exists $reaches_head $current]} {
            set head [dict get $reaches_head $current]
            break
        }
        lappend walked $current
        lassign [scan_source [$current findITerm SI]] kind object
        if {$kind eq "register"} {
            set current $object
            continue
        }
        if {$kind in {port block}} { set head "$kind $object" }
        if {$kind eq "other"} { fail "clone $name: the chain behind it starts at $object, not at a flop, scan_in or a block" }
        break
    }
    if {$step == $limit} { fail "clone $name: the chain behind it loops" }
    if {$head ne ""} {
        foreach inst $walked { dict set reaches_head $inst $head }
    }

    # Follow QN on to a scan_out port or a block's scan input
    set walked {}
    set current $clone
    set tail ""
    for {set step 0} {$step < $limit} {incr step} {
        if {[dict exists $reaches_tail $current]} {
            set tail [dict get $reaches_tail $current]
            break
        }
        lappend walked $current
        set sinks [scan_sinks [[$current findITerm QN] getNet]]
        if {![llength $sinks]} {
            fail "clone $name: [$current getName]/QN reaches no scan input and no scan_out port"
            break
        }
        if {[llength $sinks] > 1} {
            set names [lmap sink $sinks { expr {[lindex $sink 0] eq "register" ? [[lindex $sink 1] getName] : [lindex $sink 1]} }]
            fail "clone $name: [$current getName]/QN reaches [llength $sinks] scan inputs or outputs ([join $names {, }]), not one"
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "register"} {
            set current $object
            continue
        }
        set tail "$kind $object"
        break
    }
    if {$step == $limit} { fail "clone $name: the chain after it loops" }
    if {$tail ne ""} {
        foreach inst $walked { dict set reaches_tail $inst $tail }
    }

    if {$head ne "" && $tail ne ""} { dict incr ends "[lindex $tail 1]" }
}
puts "  [llength $clones] cloned registers ($others inverters and buffers named *_clone_* are not registers)"
if {[dict size $ends]} {
    set counts [lmap end [lsort -dictionary [dict keys $ends]] { format "%s %d" $end [dict get $ends $end] }]
    puts "  chained clones by chain end: [join $counts {, }]"
}
verdict "clones" $start

# Count SLVT among the level's standard cells
# Taps (TAPCELL*, class CORE WELLTAP), fill and decap (FILLER* and DECAP*, class CORE SPACER) and macros are left out.
puts "checking the SLVT share (limit 32%)"
set start $failures
set cells 0
set slvt 0
set left_out [dict create taps 0 fill 0 decap 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr left_out macros
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
        dict incr left_out taps
    } elseif {[string match DECAP* $name]} {
        dict incr left_out decap
    } elseif {[string match FILLER* $name] || [$master getType] eq "CORE_SPACER"} {
        dict incr left_out fill
    } else {
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
puts [format "  SLVT %d of %d cells, %.1f%% (left out: %s)" $slvt $cells $share \
    [join [lmap {kind count} $left_out { format "%d %s" $count $kind }] {, }]]
if {!$cells} { fail "the database holds no standard cells" }
if {$share > 32.0} { fail [format "SLVT share %.1f%% is over 32%%" $share] }
verdict "slvt" $start

# Find the worst setup slack of each pipeline stage at the slow corner
# Stages s02 to s13 count. s01 has no logic of its own: its inputs come from the tile's pins under the 450 ps
# budget. The s13 registers drive the tile's outputs, so synthesis names them after the ports (out_record, out_valid).
if {$design eq "tess_tile"} {
    puts "checking the stage spread at the slow corner"
    set start $failures
    read_corner_libraries SS
    if {$parasitics eq "placement"} {
        puts "  parasitics: placement estimate, ideal clocks"
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        read_sdc $sdc
        estimate_parasitics -placement
    } else {
        # Read the SPEF ahead of the SDC, whose port budgets measure the clock tree's arrivals
        puts "  parasitics: $parasitics, propagated clocks"
        read_spef $parasitics
        set ::clock_tree_built 1
        read_sdc $sdc

        # Refuse a SPEF that leaves loaded nets out
        set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/checks"}]
        file mkdir $reports
        set listing $reports/${design}_unannotated.txt
        report_parasitic_annotation -report_unannotated > $listing
        set unannotated [count_unannotated $listing]
        puts "  $unannotated loaded nets without parasitics"
        if {$unannotated} { fail "$unannotated loaded nets have no parasitics (listed in $listing)" }
    }

    # Take each stage's worst slack at the D inputs of its registers
    set period [get_property [get_clocks clk] period]
    set limit [expr {0.15 * $period}]
    set stage_slack [dict create]
    foreach register [all_registers -edge_triggered -cells] {
        set name [get_full_name $register]
        if {![regexp {^(s[0-9][0-9])_} $name -> stage]} {
            if {![regexp {^(out_record|out_valid)\y} $name]} continue
            set stage s13
        }
        set pin [lindex [get_pins -of_objects $register -filter "direction==input && name==D"] 0]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {![dict exists $stage_slack $stage] || $slack < [dict get $stage_slack $stage]} {
            dict set stage_slack $stage $slack
        }
    }

    # Print the stages and their spread
    set counted {}
    foreach stage [lsort [dict keys $stage_slack]] {
        set note [expr {$stage eq "s01" ? "  (not counted)" : ""}]
        puts [format "  %s %8.1f ps%s" $stage [dict get $stage_slack $stage] $note]
        if {$stage ne "s01"} { lappend counted [dict get $stage_slack $stage] }
    }
    for {set number 2} {$number <= 13} {incr number} {
        set stage [format "s%02d" $number]
        if {![dict exists $stage_slack $stage]} { fail "stage $stage has no timed register" }
    }
    if {[llength $counted]} {
        set spread [expr {[tcl::mathfunc::max {*}$counted] - [tcl::mathfunc::min {*}$counted]}]
        puts [format "  spread %.1f ps over s02 to s13, limit %.1f ps (15%% of %.0f ps)" $spread $limit $period]
        if {$spread > $limit} { fail [format "stage spread %.1f ps is over %.1f ps" $spread $limit] }
    }
    verdict "stage spread" $start
} else {
    puts "stage spread: not applicable at $design"
}

if {$failures} {
    puts "CHECK FAIL: $failures problems in $database"
    exit 1
}
set estimate [expr {$design eq "tess_tile" && $parasitics eq "placement" ? ", stage slack from placement estimates" : ""}]
puts "CHECK PASS: fanout, clones, SLVT share[expr {$design eq "tess_tile" ? " and stage spread" : ""}] of $database$estimate"
