# Functional patches of the top's ECO stage

# Find a net, a cell and an instance's pin net, or stop
proc patch_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { stop "patch: no net $name" }
    return $net
}

proc patch_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { stop "patch: no cell $name" }
    return $master
}

proc patch_pin_net {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { stop "patch: no instance $instance" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { stop "patch: $instance/$pin is not connected" }
    return $net
}

# Place a new gate beside a net's driver, with its inputs on the given nets
proc patch_gate {name cell inputs beside} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [patch_master $cell] $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    foreach iterm [$beside getITerms] {
        if {[$iterm isOutputSignal]} { set location [[$iterm getInst] getLocation] }
    }
    if {![info exists location]} { stop "patch: [$beside getName] has no driver" }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm Y] connect $output
    return $output
}

# Move every load of a net but the new gate to the gate's output
proc patch_move_loads {net gate output} {
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $gate} continue
        $iterm disconnect
        $iterm connect $output
        incr moved
    }
    if {[llength [$net getBTerms]]} { stop "patch: [$net getName] drives a port" }
    if {$moved == 0} { stop "patch: [$net getName] has no loads" }
    return $moved
}

# Count the table's word in flight in TABLE_EMPTY and BUSY (flow/tess_top/table_status.patch)
# In the netlist, table_empty and table_holds_word are the table's two outputs into the registers, and the read
# register keeps only its inverted output.
proc patch_table_status {} {
    set read_pending_n [patch_pin_net {u_table/read_pending$_SDFF_PN0_} QN]

    # AND the empty term with the read register low
    set empty [patch_net table_empty]
    set empty_mended [patch_gate u_table/empty_mend AND2x2_ASAP7_75t_R [list A $empty B $read_pending_n] $empty]
    set moved [patch_move_loads $empty u_table/empty_mend $empty_mended]
    puts "patch: table_empty and read_pending low into u_table/empty_mend, $moved loads moved"

    # OR the read register into the held word term
    set holds [patch_net table_holds_word]
    set read_pending [patch_gate u_table/read_pending_mend INVx1_ASAP7_75t_R [list A $read_pending_n] $read_pending_n]
    set holds_mended [patch_gate u_table/holds_word_mend OR2x2_ASAP7_75t_R [list A $holds B $read_pending] $holds]
    set moved [patch_move_loads $holds u_table/holds_word_mend $holds_mended]
    puts "patch: table_holds_word or read_pending into u_table/holds_word_mend, $moved loads moved"
}
