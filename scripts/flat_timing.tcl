# Flat timing of the top with its tiles

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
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
set mode [setting MODE ""]
set corner [setting CORNER ""]
if {$mode ni {func shift} || $corner ni {SS FF}} {
    puts "CHECK FAIL: give MODE func or shift and CORNER SS or FF (MODE '$mode', CORNER '$corner')"
    exit 1
}
set label "$mode $corner"
set missing {}
foreach {variable name} {TILE_NETLIST tile_netlist TOP_NETLIST top_netlist TILE_SPEF tile_spef TOP_SPEF top_spef} {
    set $name [setting $variable ""]
    if {[set $name] eq ""} { lappend missing "$variable unset" }
}
set sdc [setting SDC constraints/tess_top.$mode.sdc]
set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} { lappend missing "CLOCKS must be propagated or ideal, not $clocks" }
set reports [setting REPORTS build/checks/flat]
file mkdir $reports

# Take one Liberty file a group: at FF the kit adds a second name for SIMPLE_RVT, a link to the same file
set platform [setting FLOW_HOME {(FLOW_HOME unset)}]/platforms/asap7
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib
if {[llength $libraries] != 16} { lappend missing "cell Liberty of corner $corner under $platform/lib/NLDM" }
foreach file [concat $libraries [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc]] {
    if {$file ne "" && ![file exists $file]} { lappend missing $file }
}
if {[llength $missing]} {
    foreach file $missing { puts "FAIL: missing input: $file" }
    puts "CHECK FAIL: flat timing $label, inputs missing"
    exit 1
}

# Read the cells and both netlists
suppress_msg 1212 198
puts "flat timing $label: reading Liberty of the $corner corner"
foreach library $libraries { read_liberty $library }
puts "reading $tile_netlist and $top_netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design tess_top

# Refuse cells that have no timing model
# Taps, fill and decap have no Liberty and are left out.
set failures 0
set unmodelled {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false"] {
    if {[get_property $cell liberty_cell] ne ""} continue
    set reference [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $reference]} continue
    dict incr unmodelled $reference
}
dict for {reference count} $unmodelled {
    puts "FAIL: $count instances of $reference have no Liberty"
    incr failures
}

# Annotate the top and then each tile
# The top's SPEF goes first. A net that crosses a tile's edge is owned by the top, and OpenSTA adds each tile's part
# to the top's network, whereas a top SPEF read later would replace the network and drop the tiles' parts.
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tess_tile" *] { get_full_name $cell }]]
puts "[llength $tiles] tiles: [join $tiles { }]"
if {[llength $tiles] != 16} {
    puts "FAIL: the top holds [llength $tiles] tess_tile instances, not 16"
    incr failures
}
read_spef $top_spef
puts "read $top_spef"
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
puts "read $tile_spef for each tile"

# Count the port budgets from the top's own registers, as the top's sign-off does
# The SDC helper leaves out macros by asking OpenROAD's database, which sta lacks, so it would count the tiles'
# registers too and move every budget by the tiles' own clock tree. While the SDC is read, all_registers leaves
# out the registers inside the tiles and the SRAMs.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set own {}
    foreach object [uplevel 1 [list ::sta::all_registers_flat {*}$args]] {
        set name [get_full_name $object]
        if {[lindex [split $name /] 0] in $::tiles} continue
        if {"-clock_pins" in $args && [get_property [get_cells -of_objects $object] ref_name] eq "fakeram7_64x256"} continue
        lappend own $object
    }
    return $own
}

# Read the top's constraints with the tree's clocks
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
set_operating_conditions -analysis_type on_chip_variation
puts "reading $sdc, $clocks clocks"
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "port budgets of [lindex [split $key ,] 0] count from [sta::get_full_name $pin]"
}

# Refuse loaded nets that carry no parasitics
set listing $reports/unannotated_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set summary [lsearch -all -inline -regexp [split [read $channel] "\n"] {^Found}]
close $channel
set unannotated [count_unannotated $listing]
if {[llength $summary] != 2} {
    puts "FAIL: report_parasitic_annotation printed no summary (see $listing)"
    incr failures
}
puts "annotation: [join $summary {, }] $unannotated of them with loads"
if {$unannotated} {
    puts "FAIL: $unannotated loaded nets have no parasitics (listed in $listing)"
    incr failures
}

# Report setup and hold
set paths $reports/paths_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
set figures [sta::redirect_string_begin; report_worst_slack -max -digits 1; report_tns -max -digits 1; \
    report_worst_slack -min -digits 1; report_tns -min -digits 1; sta::redirect_string_end]
set values {}
foreach {key pattern} {setup_wns {worst slack max (\S+)} setup_tns {tns max (\S+)} hold_wns {worst slack min (\S+)} hold_tns {tns min (\S+)}} {
    if {![regexp $pattern $figures -> value] || ![string is double -strict $value]} {
        puts "FAIL: no $key in the timing report"
        incr failures
        set value ?
    }
    dict set values $key $value
}
puts [format "RESULT flat %-5s %s  setup WNS %s ps TNS %s ps  hold WNS %s ps TNS %s ps" $mode $corner \
    [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values hold_wns] [dict get $values hold_tns]]
# Count the setup violators inside the tiles apart from the top's own
# A path from the top into a tile ends at every register behind the tile's pin here, but at the pin in sign-off, which
# reads the tiles' timing views, so the flat TNS can be the larger.
set listing $reports/violators_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 > $listing
set counts [dict create tile 0 top 0]
set sums [dict create tile 0.0 top 0.0]
set channel [open $listing]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> endpoint slack]} continue
    set where [expr {[regexp {^u_tile_[0-9]+/} $endpoint] ? "tile" : "top"}]
    dict incr counts $where
    dict set sums $where [expr {[dict get $sums $where] + $slack}]
}
close $channel
puts [format "setup violators: %d inside the tiles (%.1f ps), %d at the top (%.1f ps), listed in %s" \
    [dict get $counts tile] [dict get $sums tile] [dict get $counts top] [dict get $sums top] $listing]

foreach {key what} {setup_wns setup hold_wns hold} {
    set value [dict get $values $key]
    if {[string is double -strict $value] && $value < 0} {
        puts "FAIL: $what slack is negative ($value ps), paths in $paths"
        incr failures
    }
}

if {$failures} {
    puts "CHECK FAIL: flat timing $label, $failures problems"
    exit 1
}
puts "CHECK PASS: flat timing $label"
