# ==========================================================================
# grid_openings.tcl : supply straps opened where pins need the tracks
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
# Boys table pin edge and M5 straps
# ==========================================================================
# The table lies on its side with its M4 pins on the south edge, each
# reached by an escape via whose M5 pad lies over the edge
# (boys_access.tcl), and with its M4 rails running north-south, parallel to
# the M5 straps, which meet only the few rails they happen to lie on. Every
# M5 strap over the table is therefore cut from 0.8 um below the pin edge
# (clear of the first row's rail vias) to the table's north edge: the
# escape vias get every M5 track, and the rails take stacked vias to the M6
# straps instead (below). The parts
# south and north of the table stay joined to the rows there and to the M6
# straps.
set boys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        lappend boys $inst
    }
}
if {[llength $boys] != 1} {
    error "grid_openings: [llength $boys] Boys tables, 1 expected"
}
set edge [[lindex $boys 0] getBBox]
set cut [open_window M5 [$edge xMin] [expr {[$edge yMin] - round(0.8 * $dbu)}] \
    [$edge xMax] [$edge yMax]]
puts "grid_openings: $cut M5 straps cut over the Boys table"

# ==========================================================================
# Boys table rails
# ==========================================================================
# Each of the table's north-south M4 rails is joined to every M6 strap of its net
# that crosses it, by a stacked via: two V4 cuts, an M5 pad on the M5 track
# inside the rail as tall as the strap, and two V5 cuts. A stack is left out
# where the pad would come within 0.08 um of another M5 shape (the wide-metal
# spacing is 0.072 um), and within 1 um of the pin edge.
proc boys_rail_stacks {inst} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set m5    [$tech findLayer M5]
    set m6    [$tech findLayer M6]
    set via45 [$tech findVia VIA45]
    set via56 [$tech findVia VIA56]
    if {$via45 eq "NULL" || $via56 eq "NULL"} {
        error "grid_openings: VIA45 or VIA56 missing from the technology"
    }
    set master [$inst getMaster]
    if {[$inst getOrient] ne "R90"} {
        error "grid_openings: Boys table in [$inst getOrient], R90 expected"
    }
    lassign [$inst getLocation] ox oy
    set mh [$master getHeight]
    set bbox [$inst getBBox]

    # rails in die coordinates: R90 takes (x, y) to (H - y, x)
    set rails {}
    foreach net {VDD_ERI VSS} pin {VDD VSS} {
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach geo [$mpin getGeometry] {
                if {[[$geo getTechLayer] getName] ne "M4"} continue
                lappend rails [list $net \
                    [expr {$ox + $mh - [$geo yMax]}] [expr {$oy + [$geo xMin]}] \
                    [expr {$ox + $mh - [$geo yMin]}] [expr {$oy + [$geo xMax]}]]
            }
        }
    }

    # M6 straps over the table, and every M5 shape near it
    set straps {}
    set m5_shapes {}
    set m4_vias {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] <= [$bbox xMin] || [$box xMin] >= [$bbox xMax]
                    || [$box yMax] <= [$bbox yMin] || [$box yMin] >= [$bbox yMax]} continue
                if {![$box isVia] && [$box getTechLayer] eq $m6} {
                    lappend straps [list [$net getName] $swire [$box yMin] [$box yMax]]
                }
                if {[touches_layer $box $m5]} {
                    lappend m5_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                if {[$box isVia] && [touches_layer $box [$tech findLayer M4]]} {
                    lappend m4_vias [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set pitch  [expr {round(0.048 * $dbu)}]
    set offset [expr {round(0.012 * $dbu)}]
    set half   [expr {round(0.012 * $dbu)}]
    set enc    [expr {round(0.023 * $dbu)}]
    set gap    [expr {round(0.080 * $dbu)}]
    set step   [expr {round(0.064 * $dbu)}]
    set keep   [expr {[$bbox yMin] + round(1.0 * $dbu)}]
    set made 0
    set skipped 0
    set bare 0
    foreach rail $rails {
        set joined 0
        lassign $rail net rx0 ry0 rx1 ry1
        # M5 tracks that hold the V4 cut's M4 enclosure inside the rail
        set tracks {}
        set x [expr {$offset + $pitch * int(ceil(double($rx0 + $enc - $offset) / $pitch))}]
        while {$x + $enc <= $rx1} {
            lappend tracks $x
            incr x $pitch
        }
        if {[llength $tracks] == 0} {
            error "grid_openings: no M5 track inside the rail at [expr {$rx0 / double($dbu)}]"
        }
        foreach strap $straps {
            lassign $strap strap_net swire sy0 sy1
            if {$strap_net ne $net || $sy0 < $ry0 || $sy1 > $ry1 || $sy0 < $keep} continue
            set placed ""
            foreach x $tracks {
                set clear 1
                foreach shape $m5_shapes {
                    lassign $shape bx0 by0 bx1 by1
                    if {$bx1 + $gap > $x - $half && $bx0 - $gap < $x + $half
                        && $by1 + $gap > $sy0 && $by0 - $gap < $sy1} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set placed $x
                    break
                }
            }
            if {$placed eq ""} {
                incr skipped
                continue
            }
            set x $placed
            set yc [expr {($sy0 + $sy1) / 2}]
            odb::dbSBox_create $swire $m5 [expr {$x - $half}] $sy0 [expr {$x + $half}] $sy1 STRIPE
            foreach dy [list -$step $step] {
                odb::dbSBox_create $swire $via45 $x [expr {$yc + $dy}] STRIPE
                odb::dbSBox_create $swire $via56 $x [expr {$yc + $dy}] STRIPE
            }
            lappend m5_shapes [list [expr {$x - $half}] $sy0 [expr {$x + $half}] $sy1]
            incr made
            incr joined
        }
        # a rail that an M5 strap of its own net covers has the generator's vias
        if {$joined == 0} {
            foreach v $m4_vias {
                lassign $v vnet vx0 vy0 vx1 vy1
                if {$vnet eq $net && $vx0 >= $rx0 && $vx1 <= $rx1 && $vy0 >= $ry0 && $vy1 <= $ry1} {
                    set joined 1
                    break
                }
            }
        }
        if {$joined == 0} {
            incr bare
            puts "grid_openings: Boys table rail of $net at x [expr {$rx0 / double($dbu)}] joined to no strap"
        }
    }
    puts "grid_openings: [llength $rails] Boys table rails, $made stacked vias to the M6 straps, $skipped left out beside M5 shapes, $bare rails without one"
    if {$bare > 0} {
        error "grid_openings: $bare Boys table rails reach no M6 strap"
    }
}
boys_rail_stacks [lindex $boys 0]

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
