# Scan flop replacement and first stitch

source flow/setup.tcl
source flow/chains.tcl
load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set chains [chains_of_design $design]

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![regexp {^DFFHQNx[123]_} $master]} {
        stop "[$inst getName] is a $master, which has no scan twin"
    }
    if {[regexp {^(DHL|DLL)} $master]} {
        stop "[$inst getName] is a latch ($master)"
    }
}

# Sort the flops by clock before their cells change
set clocked {}
set flop_count 0
dict for {clock ports} $chains {
    set names {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[regexp {^DFFHQNx} [[$inst getMaster] getName]]} { lappend names [$inst getName] }
    }
    dict set clocked $clock [lsort -dictionary $names]
    incr flop_count [llength $names]
}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx} [[$inst getMaster] getName]]} { incr flop_count -1 }
}
if {$flop_count != 0} {
    stop "[expr {-$flop_count}] flops are clocked by no chain's clock"
}

# Swap every DFFHQN for its SDFH twin
# SDFH has QN only, like DFFHQN, so each chain inverts at every flop. The swap keeps the instance's name.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} continue
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$master eq "NULL"} { stop "no scan twin for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# Stitch each clock's flops in name order until placement gives their places
dict for {clock ports} $chains {
    set names [dict get $clocked $clock]
    set count [llength $names]
    set groups [llength $ports]
    for {set group 0} {$group < $groups} {incr group} {
        set index [lindex $ports $group]
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set flops [lmap name [lrange $names $first $last] { $block findInst $name }]
        stitch_chain $index [chain_head $index] $flops
        puts "chain $index ($clock): [llength $flops] flops"
    }
}

save_stage $::env(STAGE_OUTPUT)
