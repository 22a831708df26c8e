# Top rails: redraw the M1 and M2 followpins on the rows, with a V1 every 0.54 um
#
# The top's grid (flow/tess_top/pdn.tcl) is built before the tap stage cuts the rows around the macros, so pdngen
# drew every M1 and M2 followpin across the whole core, over the 16 tiles and the 18 SRAMs, and joined each pair
# with a full-length V1 array at the cut pitch of 36 nm: 30.8 million cuts. Over a tile these rails lie on the
# tile's own rails, and their cuts stand 9 nm from the tile's own V1 cuts (the deck's V1.S.1).
#
# Signals route on M2 to M7 around the macros' obstructions, so nothing else depends on the rails over a macro. This
# procedure takes every followpin shape of the top off and draws it again where the rows lie, each rail over the
# union of the rows above and below it. The V1 cuts are kept at every fifteenth place of the old array (0.54 um), so
# that every new cut stands where an old one stood and no new spacing to a signal's via can arise. Each rail
# segment must still meet an M2-M3 via of the grid's M5 straps, or the procedure stops.

proc redraw_top_rails {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set cut_step 15

    # Old followpin shapes: rails by their centre line, and the V1 arrays with their cut grid
    set rail_net [dict create]
    set removed {}
    set template ""
    set grid_origin ""
    set grid_pitch ""
    set stack_vias [dict create]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set cut_layer [[[$box getTechVia] getBottomLayer] getName]
                    } else {
                        set cut_layer [[[$via getViaParams] getCutLayer] getName]
                    }
                    if {$cut_layer eq "V2" || $cut_layer eq "M2"} {
                        # an M2-M3 via: where the rail meets the grid above
                        dict lappend stack_vias [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
                    }
                    if {[$box getWireShapeType] ne "FOLLOWPIN"} { continue }
                    if {$via eq "NULL" || $cut_layer ne "V1"} { stop "unexpected followpin via on $name" }
                    set params [$via getViaParams]
                    set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
                    set columns [$params getNumCutCols]
                    set span [expr {$columns * $pitch - [$params getXCutSpacing]}]
                    set first [expr {[lindex [$box getViaXY] 0] - $span / 2}]
                    if {$grid_origin eq ""} {
                        set template $via
                        set grid_pitch $pitch
                        set grid_origin $first
                    } elseif {$pitch != $grid_pitch || ($first - $grid_origin) % $grid_pitch} {
                        stop "followpin V1 arrays of the top are not on one cut grid"
                    }
                    lappend removed $box
                } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
                    set layer [$box getTechLayer]
                    if {$layer ne $m1 && $layer ne $m2} { stop "unexpected followpin on [$layer getName]" }
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict set rail_net $centre $name
                    set width [expr {[$box yMax] - [$box yMin]}]
                    lappend removed $box
                }
            }
        }
    }
    if {$template eq ""} { stop "the top has no followpin V1 arrays" }
    puts "rails: [llength $removed] followpin shapes taken off ([dict size $rail_net] rail lines)"
    foreach box $removed { odb::dbSBox_destroy $box }

    # Spans of the rows along each rail line, merged
    set row_spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach y [list [$box yMin] [$box yMax]] {
            dict lappend row_spans $y [list [$box xMin] [$box xMax]]
        }
    }
    dict for {y spans} $row_spans { dict set row_spans $y [merge_spans $spans] }

    # The rails bridge each SRAM, whose rows are cut: the cells between two staging SRAMs, and between the table
    # SRAMs, meet no M5 strap and draw their supply along these rails from either side. The SRAM's view is an
    # abstract with no layout; its M1 and M2 obstructions are crossed (pending top-rails). Cuts stay on the rows.
    set bridge [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
    set rail_spans $row_spans
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} { continue }
        set box [$inst getBBox]
        dict for {y spans} $row_spans {
            if {$y >= [$box yMin] - $bridge && $y <= [$box yMax] + $bridge} {
                dict lappend rail_spans $y [list [expr {[$box xMin] - $bridge}] [expr {[$box xMax] + $bridge}]]
            }
        }
    }
    dict for {y spans} $rail_spans { dict set rail_spans $y [merge_spans $spans] }

    # One via definition for each number of cuts
    set template_params [$template getViaParams]
    set cut_size [$template_params getXCutSize]
    set bottom_enclosure [$template_params getXBottomEnclosure]
    set top_enclosure [$template_params getXTopEnclosure]
    set new_pitch [expr {$cut_step * $grid_pitch}]
    set vias [dict create]
    set swires [dict create]
    foreach name {VDD VSS} {
        dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
    }

    set segments 0
    set cuts 0
    set unfed {}
    set half [expr {$width / 2}]
    set reach [expr {max($bottom_enclosure, $top_enclosure)}]
    dict for {y spans} $rail_spans {
        if {![dict exists $rail_net $y]} { stop "no old rail at y $y" }
        set swire [dict get $swires [dict get $rail_net $y]]
        foreach span $spans {
            lassign $span lo hi
            odb::dbSBox_create $swire $m1 $lo [expr {$y - $half}] $hi [expr {$y + $half}] FOLLOWPIN
            odb::dbSBox_create $swire $m2 $lo [expr {$y - $half}] $hi [expr {$y + $half}] FOLLOWPIN
            incr segments
            # the segment must meet an M2-M3 via of the grid
            set fed 0
            if {[dict exists $stack_vias $y]} {
                foreach via_span [dict get $stack_vias $y] {
                    if {[lindex $via_span 0] >= $lo && [lindex $via_span 1] <= $hi} { set fed 1; break }
                }
            }
            if {!$fed} { lappend unfed "[expr {$lo / 1000.0}]-[expr {$hi / 1000.0}] at [expr {$y / 1000.0}]" }
        }
        # cuts on the old grid, every cut_step-th place, on the rows only, with the vias' metal inside the rail
        foreach span [dict get $row_spans $y] {
            lassign $span lo hi
            set index [expr {($lo + $reach - $grid_origin + $new_pitch - 1) / $new_pitch}]
            set first [expr {$grid_origin + $index * $new_pitch}]
            set count [expr {($hi - $reach - $cut_size - $first) / $new_pitch + 1}]
            if {$count < 1} { continue }
            if {![dict exists $vias $count]} {
                set via [odb::dbVia_create $block "rail_v1_${count}_cuts"]
                $via setViaGenerateRule [$template getViaGenerateRule]
                set params [$template getViaParams]
                $params setNumCutCols $count
                $params setXCutSpacing [expr {$new_pitch - $cut_size}]
                $via setViaParams $params
                dict set vias $count $via
            }
            set span_width [expr {$count * $new_pitch - ($new_pitch - $cut_size)}]
            odb::dbSBox_create $swire [dict get $vias $count] [expr {$first + $span_width / 2}] $y FOLLOWPIN
            incr cuts $count
        }
    }
    puts "rails: $segments rail segments on M1 and M2, $cuts V1 cuts in [dict size $vias] array sizes"
    if {[llength $unfed]} {
        puts "rails: [llength $unfed] segments meet no M2-M3 via, the first ones: [lrange $unfed 0 9]"
        stop "rail segments without a connection to the grid"
    }
}

# Merge a list of {lo hi} spans
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span lo hi
        if {[llength $merged] && $lo <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
        } else {
            lappend merged [list $lo $hi]
        }
    }
    return $merged
}
