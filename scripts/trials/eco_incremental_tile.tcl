# Trial of the top ECO's incremental detailed route on the routed tile (not part of the
# flow; runs/30). STAGE_INPUT is the tile's 5_2_route.odb. Hold is repaired with a 12 ps margin on placement
# parasitics so that buffers are inserted, as in run 24's trials; the result is checked and saved nowhere.
# Result on dc8a576's tile: 172 hold buffers, 805 instances and 1,486 nets changed, and those nets already had no
# wires after the incremental global route; the detailed router then read all 218,494 guides and assigned tracks
# for every net, as the tile's full route does, with 2,151 and 259 violations after iterations 0 and 1 (about
# 5 and 8 min at four threads, against 7 and 8.5 for the full route). Stopped there: it routes the whole design.
source flow/late.tcl
load_late_stage $::env(STAGE_INPUT) 1

# What the ECO may change: each instance's master, place and orientation, and each net's pins
# Taken before the repair opens its incremental global route.
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [eco_net_pins $net]
    }
    return [list $instances $nets]
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Take the wires off every net that the ECO made or changed: a new net, a net whose pins differ, or a net with a pin
# on an instance that was added, moved, turned or given another master. Prints and returns how many were unwired.
proc eco_unwire_changed {snapshot} {
    lassign $snapshot instances nets
    set block [ord::get_db_block]
    set changed_instances 0
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $instances $name] && [dict get $instances $name] eq $now} continue
        incr changed_instances
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $nets $name] && [dict get $nets $name] eq [eco_net_pins $net]} continue
        dict set changed $name $net
    }
    set unwired 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr unwired
    }
    puts "eco: $changed_instances instances added or changed, [dict size $changed] nets changed, took the wires off $unwired"
    return $unwired
}

# Route what the ECO unwired, keeping the first route's wires on every other net
# An incremental detailed route on run 23's routed top stopped eight minutes in with DRT-1231, a pin without an access
# point on a net that the repair had not touched (runs/24). Here each such stop takes the wires off every net of
# that pin's instance and routes again, up to the given number of times. Returns 1 once routed, 0 if the stops run
# out, so that the caller can route the whole design instead. Any other error stops the stage.
proc eco_route_incremental {route_args retries} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt <= $retries} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} { return 1 }
        if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            error "eco: the incremental detailed route stopped: $message"
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: DRT-1231 names $pin, which the database does not hold" }
        set unwired 0
        foreach other [[$iterm getInst] getITerms] {
            set net [$other getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr unwired
        }
        puts "eco: the detailed route stopped on $pin without an access point (attempt [expr {$attempt + 1}]),\
            took the wires off the $unwired nets of [[$iterm getInst] getName]"
    }
    return 0
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set snapshot [eco_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin 12 -skip_buffer_removal
detailed_placement
global_route -end_incremental
check_placement
eco_unwire_changed $snapshot
limit_routing_layers
set start [clock seconds]
if {![eco_route_incremental [list -droute_end_iter 64 -verbose 1] 3]} { puts "trial: the stops ran out" }
puts "trial: detailed route [expr {[clock seconds] - $start}] s"
if {![design_is_routed]} { puts "trial: the design has unrouted nets" } else { puts "trial: routed" }
