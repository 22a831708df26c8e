# Standard-cell density of a database in square bins (not part of the flow; runs/28)
# Counts every core cell but taps, fill and decaps. Prints the 15 densest bins with their signal pins, then a map of
# the bottom ten rows of bins from x 100 um. DB is a database; BIN is the bin's side in um (20 unless given).
read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set side [expr {[info exists ::env(BIN)] ? $::env(BIN) : 20}]
set bin [expr {round($side * $micron)}]
array set area {}
array set pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    set cell_area [expr {double([$box getDX]) * [$box getDY]}]
    set area($key) [expr {([info exists area($key)] ? $area($key) : 0.0) + $cell_area}]
    set signal 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { incr signal }
    }
    set pins($key) [expr {([info exists pins($key)] ? $pins($key) : 0) + $signal}]
}
if {![array size area]} { error "density_map: no standard cells in $::env(DB)" }
set rows {}
foreach key [array names area] { lappend rows [list $key [expr {$area($key) / double($bin) / $bin}] $pins($key)] }
puts "densest bins ($side um; column,row of bins)"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 14] { puts [format "%-8s %.2f  %d pins" {*}$row] }
puts "density in percent, bottom ten rows of bins, from x 100 um"
set first [expr {round(100.0 / $side)}]
set last [expr {[[$block getDieArea] xMax] / $bin}]
for {set y 9} {$y >= 0} {incr y -1} {
    set line [format "y %5.1f " [expr {$y * $side}]]
    for {set x $first} {$x <= $last} {incr x} {
        set key "$x,$y"
        set used [expr {[info exists area($key)] ? $area($key) / double($bin) / $bin : 0.0}]
        append line [format "%3d" [expr {min(99, int(100 * $used))}]]
    }
    puts $line
}
