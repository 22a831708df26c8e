# Cell count per unit from the synthesis statistics

lassign $argv statistics output
set channel [open $statistics]
set text [read $channel]
close $channel

# Sum each module's own cells over its instances
set units {}
set module ""
foreach line [split $text "\n"] {
    if {[regexp {^=== (\S+) ===} $line -> name]} {
        if {$name eq "design hierarchy"} break
        set module [lindex [split $name {$}] 0]
        dict incr units $module,instances
        continue
    }
    if {$module ne "" && [regexp {^\s+(\d+)\s+([0-9.eE+-]+)\s+cells$} $line -> cells area]} {
        dict incr units $module,cells $cells
        dict set units $module,area [expr {[dict exists $units $module,area] ? [dict get $units $module,area] + $area : $area}]
        set module ""
    }
}

# Write the table
set result [open $output w]
puts $result [format "%-28s %9s %10s %11s" unit instances cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach key [lsort [dict keys $units *,instances]] {
    set unit [lindex [split $key ,] 0]
    set cells [expr {[dict exists $units $unit,cells] ? [dict get $units $unit,cells] : 0}]
    set area [expr {[dict exists $units $unit,area] ? [dict get $units $unit,area] : 0.0}]
    puts $result [format "%-28s %9d %10d %11.1f" $unit [dict get $units $key] $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
puts $result [format "%-28s %9s %10d %11.1f" total "" $total_cells $total_area]
close $result
puts "wrote $output"
