# ==========================================================================
# grid_openings.tcl : strap cuts and joins of the tall tile
# ==========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc touches_layer {box layer} {
    if {![$box isVia]} {
        return [expr {[$box getTechLayer] eq $layer}]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
}

# Cuts a window out of every supply wire of one layer, and removes the vias
# on that layer inside it.
proc open_window {layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set cut 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                if {![touches_layer $box $layer]} continue
                if {[$box isVia]} {
                    odb::dbSBox_destroy $box
                    continue
                }
                set shape [$box getWireShapeType]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
                odb::dbSBox_destroy $box
                if {$vertical} {
                    if {$by0 < $y0} { odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $y0 $shape }
                    if {$by1 > $y1} { odb::dbSBox_create $swire $layer $bx0 $y1 $bx1 $by1 $shape }
                } else {
                    if {$bx0 < $x0} { odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 $shape }
                    if {$bx1 > $x1} { odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 $shape }
                }
                incr cut
            }
        }
    }
    return $cut
}


# ==========================================================================
# Switched straps
# ==========================================================================
# Tiles of two rows abut north to south, so a VDD_ERI shape at the north or
# south edge would join the switched rails of both. Every VDD_ERI wire and pin
# shape is cut back to the switched region, and its vias outside it are removed.
proc eri_to_region {} {
    set block [ord::get_db_block]
    set region [$block findRegion ERI]
    set bottom [[$block getDieArea] yMax]
    set top 0
    foreach box [$region getBoundaries] {
        set top [expr {max($top, [$box yMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
    }
    set clipped 0
    set removed 0
    foreach swire [[$block findNet VDD_ERI] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] >= $bottom && [$box yMax] <= $top} continue
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                incr removed
                continue
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            set y0 [expr {max([$box yMin], $bottom)}]
            set y1 [expr {min([$box yMax], $top)}]
            lassign [list [$box xMin] [$box xMax]] x0 x1
            odb::dbSBox_destroy $box
            if {$y1 > $y0} {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
            }
            incr clipped
        }
    }
    foreach port [[$block findNet VDD_ERI] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] >= $bottom && [$box yMax] <= $top} continue
                set layer [$box getTechLayer]
                set y0 [expr {max([$box yMin], $bottom)}]
                set y1 [expr {min([$box yMax], $top)}]
                lassign [list [$box xMin] [$box xMax]] x0 x1
                odb::dbBox_destroy $box
                if {$y1 > $y0} {
                    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
                }
                incr clipped
            }
        }
    }
    puts "grid_openings: $clipped VDD_ERI wires cut back to the region, $removed vias outside it removed"
}
eri_to_region

# ==========================================================================
# Row bus pins
# ==========================================================================
# The row bus takes every M6 track of the band at both die edges, where
# the band's M6 straps would end 0.24 um from the pins and shut one pin in
# six in. The straps stop 4 um short of each edge over the pins' height.
set low  [$die yMax]
set high [$die yMin]
foreach port [$block getBTerms] {
    if {![string match row_* [$port getName]]} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set low  [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
}
set margin [expr {round(4.0 * $dbu)}]
set reach  [expr {round(1.0 * $dbu)}]
set cut 0
foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $margin}] [expr {[$die xMax] - $margin}] [$die xMax]] {
    incr cut [open_window M6 $x0 [expr {$low - $reach}] $x1 [expr {$high + $reach}]]
}

# supply pin shapes left on the cut strap ends
set m6 [$tech findLayer M6]
set pins_removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $m6} continue
                if {[$box yMax] <= $low - $reach || [$box yMin] >= $high + $reach} continue
                if {[$box xMin] >= [$die xMin] + $margin && [$box xMax] <= [$die xMax] - $margin} continue
                odb::dbBox_destroy $box
                incr pins_removed
            }
        }
    }
}
puts "grid_openings: $cut M6 strap ends cut back and $pins_removed supply pin shapes removed at the row bus pins"

# Cells under the cut strap ends would draw their current along the M2
# rails from 4 um away: the row bus input buffers there raised the VSS drop
# to 2.50% (signoff-04). Those stretches of the band hold no cells.
# The row end caps stay; each stretch starts beside them.
set y0 [expr {$low - $reach}]
set y1 [expr {$high + $reach}]
set west [expr {[$die xMin] + $margin}]
set east [expr {[$die xMax] - $margin}]
set west_start [$die xMin]
set east_end   [$die xMax]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    if {[$box xMin] < $west} {
        set west_start [expr {max($west_start, [$box xMax])}]
    }
    if {[$box xMax] > $east} {
        set east_end [expr {min($east_end, [$box xMin])}]
    }
}
odb::dbBlockage_create $block $west_start $y0 $west $y1
odb::dbBlockage_create $block $east $y0 $east_end $y1
puts "grid_openings: cells kept out of the band's edges under the cut M6 straps"

# ==========================================================================
# Doubled vias
# ==========================================================================
# Where the always-on M7 straps cross the band's M6 straps, the generator
# adds a one-row via at each edge of the M6 strap beside the full array,
# with cuts closer than the cut spacing. Every via that lies inside a larger
# via of the same net and layers is removed.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set arrays [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            dict lappend arrays [list [[$via getBottomLayer] getName] [$box xMin] [$box xMax]] $box
        }
    }
    set doubled {}
    dict for {key boxes} $arrays {
        if {[llength $boxes] < 2} continue
        foreach inner $boxes {
            foreach outer $boxes {
                if {[$outer yMin] <= [$inner yMin] && [$outer yMax] >= [$inner yMax]
                    && [$outer yMax] - [$outer yMin] > [$inner yMax] - [$inner yMin]} {
                    lappend doubled $inner
                    break
                }
            }
        }
    }
    foreach box $doubled {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "grid_openings: $removed doubled vias removed"

# ==========================================================================
# VSS bridge between the switched region and the band
# ==========================================================================
# Each grid's M9 straps end at its own domain's edge, so VSS, which both
# domains share, passes between the region and the band only on the M7
# straps. An M8 VSS strap across the die between the region's last M8
# strap and the band's first joins them: the region's VSS M9 straps (not
# the south strip's) are extended up to it and the band's down to it, each
# with an M8 to M9 via,
# and every VSS M7 strap that crosses it takes an M7 to M8 via. The vias
# are copies of the grid's own for the same widths.
proc vss_bridge {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set m7 [$tech findLayer M7]
    set m8 [$tech findLayer M8]
    set m9 [$tech findLayer M9]
    set vss [$block findNet VSS]
    set region [$block findRegion ERI]
    set top 0
    set bottom [$die yMax]
    foreach box [$region getBoundaries] {
        set top [expr {max($top, [$box yMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
    }
    set gap [expr {round(1.0 * $dbu)}]

    # the highest M8 strap of any net below the band edge and the lowest
    # above it
    set below 0
    set above [$die yMax]
    set m9_low {}
    set m9_high {}
    set m7_full {}
    set via89 ""
    set via78 ""
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    if {$net ne $vss} continue
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} continue
                    set width [expr {[$box xMax] - [$box xMin]}]
                    set height [expr {[$box yMax] - [$box yMin]}]
                    if {[$via getBottomLayer] eq $m8 && [$box yMin] > $top} {
                        set via89 [list $via $width $height]
                    }
                    if {[$via getBottomLayer] eq $m7 && [$box yMin] > $top} {
                        set via78 [list $via $width $height]
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {$layer eq $m8} {
                    if {[$box yMax] <= $top} {
                        set below [expr {max($below, [$box yMax])}]
                    } else {
                        set above [expr {min($above, [$box yMin])}]
                    }
                }
                if {$net ne $vss} continue
                if {$layer eq $m9 && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                    lappend m9_low [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                if {$layer eq $m9 && [$box yMin] >= $top} {
                    lappend m9_high [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                if {$layer eq $m7 && [$box yMin] < $top && [$box yMax] > $top} {
                    lappend m7_full [list $swire [$box xMin] [$box xMax]]
                }
            }
        }
    }
    if {$via89 eq "" || $via78 eq ""} {
        error "grid_openings: no M8 to M9 or M7 to M8 VSS via in the band to copy"
    }
    lassign $via89 via89 via89_w via89_h
    lassign $via78 via78 via78_w via78_h
    set height $via89_h
    set y0 [expr {$below + $gap}]
    set y1 [expr {$y0 + $height}]
    if {$y1 + $gap > $above} {
        error "grid_openings: no room for the VSS bridge between [expr {$below / double($dbu)}] and [expr {$above / double($dbu)}] um"
    }
    set yc [expr {($y0 + $y1) / 2}]
    set bridge [odb::dbSWire_create $vss ROUTED]
    odb::dbSBox_create $bridge $m8 [$die xMin] $y0 [$die xMax] $y1 STRIPE
    set joined 0
    foreach strap $m9_low {
        lassign $strap swire x0 sy0 x1 sy1
        if {$x1 - $x0 != $via89_w} continue
        odb::dbSBox_create $swire $m9 $x0 $sy1 $x1 $y1 STRIPE
        odb::dbSBox_create $swire $via89 [expr {($x0 + $x1) / 2}] $yc STRIPE
        incr joined
    }
    foreach strap $m9_high {
        lassign $strap swire x0 sy0 x1 sy1
        if {$x1 - $x0 != $via89_w} continue
        odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $sy0 STRIPE
        odb::dbSBox_create $swire $via89 [expr {($x0 + $x1) / 2}] $yc STRIPE
        incr joined
    }
    set crossed 0
    foreach strap $m7_full {
        lassign $strap swire x0 x1
        if {$x1 - $x0 != $via78_w} continue
        odb::dbSBox_create $swire $via78 [expr {($x0 + $x1) / 2}] $yc STRIPE
        incr crossed
    }
    puts "grid_openings: VSS bridge on M8 at [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um, $joined M9 straps and $crossed M7 straps joined"
}
vss_bridge

# every supply still in one piece
foreach net {VDD_ERI VDD_AON VSS} {
    check_power_grid -net $net
}
