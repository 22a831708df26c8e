# Scan chain records of a database

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# Write the netlist when asked
if {[info exists ::env(SCAN_NETLIST)]} {
    write_verilog $::env(SCAN_NETLIST)
    puts "wrote $::env(SCAN_NETLIST)"
}

# List every flop with the chain and position that stitching recorded on it
# Flops that carry no record are listed with a dash, so that the caller sees them.
if {[info exists ::env(SCAN_RECORDS)]} {
    set records [open $::env(SCAN_RECORDS) w]
    puts $records "# chain position master instance, from [file normalize $::env(SCAN_DATABASE)] by scripts/scan_shift.tcl"
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set chain [odb::dbIntProperty_find $inst scan_chain]
        if {$chain eq "NULL" && ![regexp {^(SDF|DFF)} [$master getName]]} continue
        set position [odb::dbIntProperty_find $inst scan_position]
        set chain_value [expr {$chain eq "NULL" ? "-" : [$chain getValue]}]
        set position_value [expr {$position eq "NULL" ? "-" : [$position getValue]}]
        puts $records "$chain_value $position_value [$master getName] [$inst getName]"
        incr count
    }
    close $records
    puts "wrote $count flop records to $::env(SCAN_RECORDS)"
}
