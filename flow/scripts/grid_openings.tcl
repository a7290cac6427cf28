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
# Boys table pin edge
# ==========================================================================
# The table lies on its side with its M4 pins on the south edge, which the
# router reaches only by a via from M5 straight above each pin. The M5
# straps that cross that edge would cover about one pin in five, so each is
# cut from 0.8 um below the edge (clear of the first row's rail vias) to
# 0.2 um above it (clear of the pin vias by the wide-metal spacing, and
# short of the table's rails, which start 0.3 um in). The parts on both
# sides stay joined to the M6 straps and the rails.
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
    [$edge xMax] [expr {[$edge yMin] + round(0.2 * $dbu)}]]
puts "grid_openings: $cut M5 straps cut at the Boys table's pin edge"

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

# every supply still in one piece
foreach net {VDD_ERI VDD_AON VSS} {
    check_power_grid -net $net
}
