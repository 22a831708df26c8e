# Register moves for the top's ECO stage (flow/tess_top/eco.tcl)

# The clock net that drives a register's clock pin, and whether a clock gate lies between it and the clock's root
# Walks up through buffers and inverters; a cell whose master is an ICG is a gate.
proc eco_clock_is_gated {net} {
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 1 }
        set net [$input getNet]
    }
    return 1
}

# Move a register beside the loads of its output and clock it from an ungated leaf there
# Run 28's worst setup paths (47 of 53 at the global-route stage of trial r12, -58.4 ps) start at
# u_reset/south_reset_n, which placement put at y 339.7 um beside the other reset registers that share its D net,
# while all its loads sit in the queue and staging at y 30 to 100 um: four wire repeaters (about 165 ps) carry its
# output south, and its clock, from a tap of the north band, shares only the root with its captures' (8.3 ps of
# reconvergence credit). The register's D net, from the pin's sampling register, has no logic and a cycle of slack,
# so the wire is moved ahead of the register. The repeaters that repair_design and repair_timing put on its output
# (wire* and rebuffer*: at dc8a576 a rebuffer beside the register drives four wire repeaters, runs/30) are
# removed, the register is placed at the centre of the functional loads that they reached (a scan successor's SI
# stays on the net but does not count), and its clock pin joins the clock
# net of the nearest ungated register of the same clock, so that it launches with the registers that it feeds.
# Detailed placement legalizes it; the ECO's repair buffers the long D net. Prints what it did; stops if the
# register is missing, has no repeaters or finds no clock net.
proc move_register_to_loads {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set register [$block findInst $name]
    if {$register eq "NULL"} { stop "eco: no register $name" }
    set output ""
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} { stop "eco: $name drives no net" }

    # The repeater tree on the output and the loads that it reaches
    set repeaters {}
    set loads {}
    set functional {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {(^|/)(wire|rebuffer)[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend repeaters $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $inst
                if {[[$iterm getMTerm] getName] ne "SI"} { lappend functional $inst }
            }
        }
    }
    if {[llength $repeaters] == 0} { stop "eco: $name has no wire repeaters on its output" }
    if {![llength $functional]} { stop "eco: $name has no functional loads behind its repeaters" }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $functional {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    foreach inst $loads {
        lassign [$inst getLocation] load_x load_y
        puts [format "eco: %s drives %s (%s) at %.1f, %.1f" $name [$inst getName] [[$inst getMaster] getName] \
            [expr {$load_x / 1000.0}] [expr {$load_y / 1000.0}]]
    }
    set x [expr {round($sum_x / [llength $functional])}]
    set y [expr {round($sum_y / [llength $functional])}]
    lassign [$register getLocation] old_x old_y
    # The loads move to the register's own net and the repeaters go. remove_buffers stopped with a segmentation
    # fault in the global router's net removal while the incremental route was open (scripts/trials/eco_reset_move.tcl),
    # so pins are moved with odb, and the nets that are left empty are destroyed after the incremental route closes
    # (eco_destroy_empty_nets).
    set names [lmap inst $repeaters { $inst getName }]
    set own [$output getNet]
    foreach inst $repeaters {
        set out [[$inst findITerm Y] getNet]
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] in $loads} {
                $iterm disconnect
                $iterm connect $own
            }
        }
    }
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            $iterm disconnect
            if {$net ne $own} { lappend ::eco_empty_nets $net }
        }
    }
    foreach inst $repeaters { odb::dbInst_destroy $inst }
    $register setLocation $x $y
    $register setPlacementStatus PLACED

    # The clock net of the nearest ungated register of the same clock
    set clock_pin [$register findITerm CLK]
    set old_clock [$clock_pin getNet]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {$inst eq $register || ![[$inst getMaster] isSequential]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[eco_clock_is_gated [$pin getNet]]} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} { stop "eco: no ungated clock net near $name" }
    set new_clock [[$best findITerm CLK] getNet]
    if {[eco_clock_is_gated $old_clock]} { stop "eco: $name is clocked through a gate" }
    $clock_pin disconnect
    $clock_pin connect $new_clock
    puts [format "eco: removed %d repeaters (%s) after %s, moved it from %.1f, %.1f to %.1f, %.1f beside %d loads, clock %s -> %s (%s, %.1f um)" \
        [llength $repeaters] [join $names " "] $name [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $functional] [$old_clock getName] [$new_clock getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Destroy the nets that move_register_to_loads left without pins, once the incremental route has closed
set ::eco_empty_nets {}
proc eco_destroy_empty_nets {} {
    set destroyed 0
    foreach net [lsort -unique $::eco_empty_nets] {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { stop "eco: [$net getName] still has pins" }
        odb::dbNet_destroy $net
        incr destroyed
    }
    set ::eco_empty_nets {}
    puts "eco: destroyed $destroyed empty nets"
}

# Give a moved register's scan successor a buffer of its own
# After run 31's move, the hold repair buffered u_reset/south_reset_n's whole output net for the hold of its scan
# successor, which stays at the register's old place, and so put 240 ps ahead of its functional load. With the SI pin
# behind a buffer beside the register, the hold and slew repairs work on that branch alone.
proc split_scan_load {name} {
    set block [ord::get_db_block]
    set register [$block findInst $name]
    if {$register eq "NULL"} { stop "eco: no register $name" }
    set output ""
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq ""} { stop "eco: $name drives no net" }
    set scan_loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend scan_loads $iterm }
    }
    if {[llength $scan_loads] != 1} { stop "eco: $name drives [llength $scan_loads] SI pins, not one" }
    regsub {\$_.*$} $name "" base
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "${base}_scan_buffer"]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${base}_scan_branch"]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $branch
    set load [lindex $scan_loads 0]
    $load disconnect
    $load connect $branch
    puts "eco: [[$load getInst] getName]/SI moved behind [$buffer getName]"
}
