# Top wire repair on the ECO's routed database: a new global and detailed route for each signal net that a marker
# of the ECO's detailed route names, with every other wire in place
#
# The ECO (flow/tess_top/eco.tcl) takes every signal wire off and routes the top again, and its detailed router can
# end with a few markers that its last iterations did not clear. The router leaves them in the database it saves
# (marker category DRC, source DRT). This stage reads them from its input database, so it acts on whatever route the
# ECO made:
# - with no marker, the database goes on unchanged;
# - otherwise each signal net that a marker names loses its wire and guides, the global router gives it new guides
#   (on a routed database it routes only the nets without a wire, and keeps every other net's guides) around the
#   tiles' closed edge strips (flow/tess_top/edge_strips.tcl), and the detailed router routes those nets with every
#   other wire in place.
# A marker that names no signal net (a supply or an obstruction alone) can't be repaired by a route and is reported.
# The stage does not stop on the markers that are left: it reports their count, and sign-off's routing and LVS items
# judge the database.

source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1
source flow/tess_top/edge_strips.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set summary_path $reports/5_2_wire_markers.txt

# The detailed router's markers in the database, as a list {type layer names} a marker, where names are the signal
# nets that the marker names
# Marker sources can't be listed from Tcl, so the category is written as JSON (tag: a name for the file) and read
# back. A database without the router's category can't tell whether its route is clean, so the stage stops on it.
package require json
proc router_markers {tag} {
    global reports
    set block [ord::get_db_block]
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} { stop "the database has no DRC marker category from the detailed router" }
    set path $reports/5_2_wire_markers_$tag.json
    $category writeJSON $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} tree]} { stop "the router's markers in $path do not parse: $tree" }
    if {![dict exists $tree DRC]} { stop "$path holds no DRC category" }
    set markers [category_markers $block DRC [dict get $tree DRC]]
    set expected [$category getMarkerCount]
    if {[llength $markers] != $expected} {
        stop "$path holds [llength $markers] markers, the database's category $expected"
    }
    return $markers
}

# The markers of one category of the JSON tree and of the categories under it
proc category_markers {block name tree} {
    set markers {}
    if {[dict exists $tree violations]} {
        foreach violation [dict get $tree violations] {
            set nets {}
            if {![dict exists $violation sources]} { stop "a marker of $name has no sources field" }
            foreach source [dict get $violation sources] {
                if {[dict get $source type] ne "net"} continue
                set net [$block findNet [dict get $source name]]
                if {$net eq "NULL"} { stop "a marker names net [dict get $source name], which the database does not hold" }
                if {[$net isSpecial]} continue
                lappend nets [$net getName]
            }
            set layer [expr {[dict exists $violation layer] ? [dict get $violation layer] : "-"}]
            lappend markers [list $name $layer [lsort -unique $nets]]
        }
    }
    if {[dict exists $tree category]} {
        dict for {sub subtree} [dict get $tree category] {
            lappend markers {*}[category_markers $block $sub $subtree]
        }
    }
    return $markers
}

# The signal nets that a list of markers names, and the count of markers that name none
proc marker_nets {markers} {
    set nets {}
    set unnamed 0
    foreach marker $markers {
        lassign $marker type layer names
        if {[llength $names] == 0} { incr unnamed }
        lappend nets {*}$names
    }
    return [list [lsort -unique $nets] $unnamed]
}

set markers [router_markers before]
lassign [marker_nets $markers] nets unnamed
set summary [open $summary_path w]
puts $summary "# written by flow/tess_top/eco_wire.tcl (stage 5_2_wire): the detailed router's markers before and after the repair"
puts $summary "before: [llength $markers] markers, [llength $nets] signal nets named, $unnamed markers that name no signal net"
foreach marker $markers { puts $summary "  before: [join $marker { }]" }
puts "eco_wire: the ECO's route left [llength $markers] markers on [llength $nets] signal nets ($unnamed name none)"

if {[llength $nets] == 0} {
    if {[llength $markers] > 0} {
        puts "eco_wire: no marker names a signal net, so no route can repair them; the database goes on unchanged"
    } else {
        puts "eco_wire: no markers; the database goes on unchanged"
    }
    puts $summary "after: no repair made"
    close $summary
    save_stage $::env(STAGE_OUTPUT)
    exit 0
}

# New guides for the named nets
# On a routed database the global router routes only the nets without a wire and keeps every other net's guides, so
# each named net loses its wire and guides first. The layers and reserves are the global-route stage's, and the
# tiles' edge strips are closed.
check_tile_edge_strips M6
foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    puts "eco_wire: $name unwired for a new route"
}
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
source flow/tess_top/route_layers.tcl
global_route -congestion_report_file $reports/5_2_wire_congestion.rpt -verbose
foreach name $nets {
    if {[llength [[$block findNet $name] getGuides]] == 0} { stop "$name has no guides after the global route" }
}

# Route the unwired nets; every other wire stays as the ECO's router left it
limit_routing_layers
set_thread_count 8
detailed_route -output_drc $reports/5_2_wire_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_2_wire_antennas.txt
if {![design_is_routed]} { stop "the design has unrouted nets after the wire repair" }
foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} { stop "$name has no wire after the repair" }
}

set left [router_markers after]
lassign [marker_nets $left] left_nets left_unnamed
puts $summary "after: [llength $left] markers, [llength $left_nets] signal nets named, $left_unnamed markers that name no signal net"
foreach marker $left { puts $summary "  after: [join $marker { }]" }
close $summary
if {[llength $left] > 0} {
    puts "eco_wire: [llength $left] markers are left after the repair ($summary_path); sign-off's routing and LVS items judge them"
} else {
    puts "eco_wire: no markers are left after the repair"
}
save_stage $::env(STAGE_OUTPUT)
