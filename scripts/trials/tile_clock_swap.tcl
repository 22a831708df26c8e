# Faster flavour for the clock delay buffers of the tiles whose inputs miss hold (not part of the flow; runs/34)
# TRIAL_ODB and TRIAL_SPEF are a routed database and its extraction; a swap keeps each cell's footprint and pins.
source flow/late.tcl
load_late_stage $::env(TRIAL_ODB) 1 func
read_spef -corner slow $::env(TRIAL_SPEF)
read_spef -corner fast $::env(TRIAL_SPEF)
set_propagated_clock [all_clocks]

# Report hold at the tiles' inputs, setup everywhere
proc show {title} {
    report_stage_slack $title
    foreach tile {u_tile_9 u_tile_11} {
        puts "== $title: $tile inputs, hold at FF and setup at SS"
        report_checks -path_delay min -corner fast -to [get_pins $tile/in_*] -format end -digits 1
        report_checks -path_delay max -corner slow -to [get_pins $tile/in_*] -format end -digits 1
        puts "== $title: from $tile, hold at FF and setup at SS"
        report_checks -path_delay min -corner fast -from [get_cells $tile] -format end -digits 1
        report_checks -path_delay max -corner slow -from [get_cells $tile] -format end -digits 1
    }
}
show "as routed"

# Swap each delay buffer on the clock pins of tiles 9 and 11 to SLVT
set swapped 0
foreach tile {u_tile_9 u_tile_11} {
    foreach inst [get_cells ${tile}_clock_delay_*] {
        set master [get_property $inst ref_name]
        regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster
        if {$faster eq $master} continue
        replace_cell $inst $faster
        incr swapped
        puts "swap [get_full_name $inst] $master -> $faster"
    }
}
puts "swapped $swapped"
show "tile clock delays in SLVT"
