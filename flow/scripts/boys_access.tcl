# ==========================================================================
# boys_access.tcl : escape vias to the Boys table pins
# ==========================================================================
# The table lies on its side, so its M4 pins sit on the south edge, across
# the M4 direction, and the kit's M4 obstruction covers the whole macro.
# A library via on a pin would put its M4 pad into the obstruction, and the
# router finds no other way in. Each pin therefore gets a VIA45 turned a
# quarter (VIA45_PIN): its M4 pad is as wide as the pin, covers it and runs
# out of the table edge in line with it.
#
# For routing, each pin is taken off its net and stands in as a port on the
# via's M5 pad, with the via's M4 and V4 shapes held as obstructions. After
# detailed routing the pins are joined again, the stand-ins and the
# obstructions removed and the vias drawn.

proc boys_table {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "boys_access: [llength $found] Boys tables, 1 expected"
    }
    return [lindex $found 0]
}

# The turned pad is as narrow as the pin, so it is drawn long enough south
# of the cut to hold M4's minimum area on its own.
proc boys_pin_via {} {
    set block [ord::get_db_block]
    set via [$block findVia VIA45_PIN]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block VIA45_PIN]
    foreach box [[[ord::get_db_tech] findVia VIA45] getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M4"} {
            set width  [expr {[$box yMax] - [$box yMin]}]
            set length [expr {int(ceil(double([$layer getArea]) / $width))}]
            set length [expr {max($length + $length % 2, [$box xMax] - [$box xMin])}]
            odb::dbBox_create $via $layer [$box yMin] [expr {[$box xMax] - $length}] [$box yMax] [$box xMax]
        } else {
            odb::dbBox_create $via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $via
}

# Escape via of one pin: its centre and its shapes by layer. The M4 pad
# ends level with the pin's inner edge, so that the via centre lies on the
# pin and the wire is joined to it.
proc boys_via_shapes {pin edge} {
    set via [boys_pin_via]
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} {
            set pad_top [$box yMax]
        }
    }
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMax] - $pad_top}]
    set shapes [dict create x $x y $y]
    foreach box [$via getBoxes] {
        dict set shapes [[$box getTechLayer] getName] [list \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

proc boys_escape_pins {} {
    set table [boys_table]
    set edge  [[$table getBBox] yMin]
    set pins {}
    foreach iterm [$table getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] != $edge} {
            error "boys_access: [[$iterm getMTerm] getName] is not on the south edge"
        }
        lappend pins $iterm
    }
    return [list $edge $pins]
}

# Where the routed wire of a net meets the M5 pad of its escape via
proc boys_wire_end {wire pad} {
    lassign $pad x0 y0 x1 y1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[catch {$decoder getPoint} point]} continue
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set found $point
        }
    }
    return $found
}

# ==========================================================================
# Before global routing
# ==========================================================================
proc boys_access_open {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m4    [$tech findLayer M4]
    set v4    [$tech findLayer V4]
    set m5    [$tech findLayer M5]
    lassign [boys_escape_pins] edge pins

    set opened 0
    foreach iterm $pins {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set via [boys_via_shapes [$iterm getBBox] $edge]
        odb::dbObstruction_create $block $m4 {*}[dict get $via M4]
        odb::dbObstruction_create $block $v4 {*}[dict get $via V4]

        # the stand-in drives the net where the pin is an output
        set name "boys_access.[[$iterm getMTerm] getName]"
        set port [odb::dbBTerm_create $net $name]
        $port setIoType [expr {[$iterm isOutputSignal] ? "INPUT" : "OUTPUT"}]
        $port setSigType [$net getSigType]
        set bpin [odb::dbBPin_create $port]
        odb::dbBox_create $bpin $m5 {*}[dict get $via M5]
        $bpin setPlacementStatus FIRM
        $iterm disconnect
        incr opened
    }
    if {$opened != [llength $pins]} {
        error "boys_access: [expr {[llength $pins] - $opened}] of [llength $pins] table pins have no net"
    }
    puts "boys_access: $opened table pins stand in as ports for routing"
}

# ==========================================================================
# After detailed routing
# ==========================================================================
proc boys_access_close {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m5    [$tech findLayer M5]
    set table [boys_table]
    set box   [$table getBBox]
    lassign [boys_escape_pins] edge pins

    # the escape obstructions are the only ones at the table edge
    set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape yMax] > $edge + $reach || [$shape yMin] < $edge - $reach} continue
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
        odb::dbObstruction_destroy $obstruction
        incr removed
    }

    set closed 0
    foreach iterm $pins {
        set name "boys_access.[[$iterm getMTerm] getName]"
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "boys_access: no stand-in port $name"
        }
        set net [$port getNet]
        odb::dbBTerm_destroy $port
        $iterm connect $net

        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "boys_access: net [$net getName] of $name was not routed"
        }
        set via [boys_via_shapes [$iterm getBBox] $edge]
        set end [boys_wire_end $wire [dict get $via M5]]
        if {$end eq ""} {
            error "boys_access: net [$net getName] of $name does not reach its escape via"
        }
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath $m5 ROUTED
        $encoder addPoint {*}$end
        if {$end ne [list [dict get $via x] [dict get $via y]]} {
            $encoder addPoint [dict get $via x] [dict get $via y]
        }
        $encoder addVia [boys_pin_via]
        $encoder end
        incr closed
    }
    if {$removed != 2 * $closed} {
        error "boys_access: $removed escape obstructions removed, [expr {2 * $closed}] expected"
    }
    puts "boys_access: $closed table pins joined by escape vias"
}
