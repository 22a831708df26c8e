# Placement

source flow/setup.tcl
source flow/chains.tcl
load_stage $::env(STAGE_INPUT) SS signoff
set block [ord::get_db_block]

# Clock the link's ready register early, as the tree stage will (flow/tess_top/link.tcl)
if {$design eq "tess_top"} {
    source flow/tess_top/link.tcl
    set_clock_latency [expr {-$link_ready_offset}] [get_pins u_output_queue/link_ready*/CLK]
}

# Place globally, driven by timing
# The target density sits ten points above the utilization so that the placer spreads cells evenly. The placer's
# own buffering is dropped, because the chains are restitched next and repair_design buffers afterwards. scan_en
# stays under case analysis here, because the placer's virtual repair of its 8,000-pin net at the top crashed
# OpenROAD (signal 11).
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    } elseif {![$master isFiller]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {$used / $core_area}]
set density [expr {min(0.92, $utilization + 0.10)}]
puts [format "utilization before placement %.1f%%, target density %.2f" [expr {100 * $utilization}] $density]
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
    -density $density -pad_left 1 -pad_right 1

# Pull the output queue under the wave pins, then clone its head pointers by column of the link
# The queue's entries share clock-gate, bank-select and head-select nets of 2,048 sinks, which draw the whole queue
# to the middle of the die in global placement, and the placer's regions diverge (GPL-0305). Each bit's private
# cone is moved under its pin instead. A copy of each head pointer for each 1.55 um column then drives about 10
# multiplexer bits of the 320 um link, which keeps its path to the pins within the output budget. The copies are
# SDFHx4, because an SDFHx1 took 143 ps into 16 fF and slowed the multiplexers with a 200 ps slew (runs/26). The
# bank select of the queue's load multiplexers is cloned for each 2.4 um column, under the 24 sinks that a register
# may drive. The copies join the scan chains at the restitch below. link_ready's sinks get a designed tree
# (flow/tess_top/link.tcl).
source flow/clone.tcl
if {$design eq "tess_top"} {
    pull_cones_to_ports {^wave_data\\?\[} 4 3
    clone_by_column {^u_output_queue/(taken_)?head\\\[} 448 x SDFHx4_ASAP7_75t_L
    clone_by_column {^u_staging/read_bank\$} 288
    distribute_link_ready
}

# Clone the tile's triangle register by band
# Each bit of s01_triangle feeds 73 to 101 comparator inputs of the ring search over the tile's height. A copy for
# each quarter of the height drives about 25 of them.
if {$design eq "tess_tile"} {
    clone_by_column {^s01_triangle\\\[} 4 y
}

# Restitch each clock's chains by location
# A tile's chains run as columns from its north scan inputs to its south scan outputs. The top's run as bands from
# its west scan inputs to its east scan outputs.
set axis [expr {$design eq "tess_top" ? "y" : "x"}]
dict for {clock ports} [chains_of_design $design] {
    set pool {}
    set heads {}
    foreach index $ports {
        set flops [chain_members $index]
        lappend heads [[[lindex $flops 0] findITerm SI] getNet]
        lappend pool {*}$flops
    }
    set ordered [order_by_location $pool [llength $ports] $axis]
    foreach index $ports head $heads flops $ordered {
        stitch_chain $index $head $flops
        puts "chain $index ($clock): [llength $flops] flops restitched by location"
    }
}

# Give every tie load its own tie cell
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Buffer ports and repair slew, capacitance and fanout, with scan_en free so that its tree is built
free_scan_enable
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Trade SLVT cells for LVT where their slack allows
# Synthesis maps for speed with every flavour and leaves more SLVT than the 32% that leakage allows. The flavours
# share footprints, so a swap needs no legalization. Each pass swaps cells whose slack exceeds its margin and then
# lets timing update before the next, smaller margin.
set slvt_cells [get_cells -quiet -filter "ref_name=~*_ASAP7_75t_SL" *]
puts "SLVT cells before the swap: [llength $slvt_cells]"
foreach margin {150 100 60} {
    set swapped 0
    foreach cell [get_cells -quiet -filter "ref_name=~*_ASAP7_75t_SL" *] {
        set pins [get_pins -quiet -of_objects $cell -filter "direction==output"]
        set slack INF
        foreach pin $pins {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} { set slack $pin_slack }
        }
        if {$slack eq "INF" || $slack < $margin} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
        if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
    }
    puts "swapped $swapped SLVT cells with more than $margin ps of slack for LVT"
}

# Repair what the swap and the placement left
# Timing repair clones gates on the scan enable's tree and the swap slows it, so slew is repaired last.
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_design
set slvt_after [llength [get_cells -quiet -filter "ref_name=~*_ASAP7_75t_SL" *]]
puts "SLVT cells after repair: $slvt_after"

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Connect the supplies of every cell that placement added
global_connect
if {$design eq "tess_top"} { fix_link_ready_trees }

save_stage $::env(STAGE_OUTPUT)
