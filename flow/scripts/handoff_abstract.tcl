# ==========================================================================
# handoff_abstract.tcl : LEF abstract and pin order of the block
# ==========================================================================

set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
file mkdir $work_dir

if {![file exists $::env(HANDOFF_DB)]} {
    puts "handoff_abstract: missing $::env(HANDOFF_DB)"
    exit 1
}
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [$die xMax]
set die_h [$die yMax]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# ==========================================================================
# Supply pins on the M9 straps
# ==========================================================================
# The bumps feed each supply through the M9 straps under their pads
# (doc/integration.rst, section 2). The flow's supply pins are stubs where
# the grid meets the die edge, so each is replaced, in this session only,
# by the net's M9 straps.
set supply_layer [$tech findLayer M9]
set supply_nets {VDD_AON VDD_ERI VSS}
foreach name $supply_nets {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$net eq "NULL" || $term eq "NULL"} {
        error "no supply net or pin $name"
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $supply_layer} continue
            odb::dbBox_create $pin $supply_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            incr straps
        }
    }
    if {$straps == 0} {
        error "no M9 strap on $name"
    }
    $pin setPlacementStatus FIRM
    puts "handoff_abstract: $name on $straps M9 straps"
}

# M9 holds the supply straps and nothing else, so it takes no obstruction.
foreach net [$block getNets] {
    if {[$net getName] in $supply_nets} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $supply_layer} {
                error "M9 shape on [$net getName], which the abstract leaves out"
            }
        }
    }
}

# ==========================================================================
# Abstract
# ==========================================================================
# The writer blocks every layer that the block uses, the implants and M9
# among them, and reaches 23 nm past the die with the rails. Its
# obstructions are replaced by the die on each routing layer below M9.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract_written.lef

set obstruction_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$supply_layer getRoutingLevel]} {
        lappend obstruction_layers [$layer getName]
    }
}

set written [open $work_dir/abstract_written.lef]
set lines [split [read $written] "\n"]
close $written
set first [lsearch -exact $lines "  OBS"]
set last  [lsearch -exact $lines "END eri_engine"]
if {$first < 0 || $last < $first} {
    error "no OBS section in the written abstract"
}

set lef [open $out_dir/eri_engine.lef w]
puts $lef [join [lrange $lines 0 [expr {$first - 1}]] "\n"]
puts $lef "  OBS"
foreach name $obstruction_layers {
    puts $lef "    LAYER $name ;"
    puts $lef "      RECT 0 0 [um $die_w] [um $die_h] ;"
}
puts $lef "  END"
puts $lef [join [lrange $lines $last end] "\n"]
close $lef

# ==========================================================================
# Pin order
# ==========================================================================
# Each edge is listed in rising coordinate, so that a line of the west
# edge and the same line of the east edge face each other in a row.
set edge_rank {west 0 north 1 east 2 south 3}
set signal_pins {}
foreach term [$block getBTerms] {
    if {[$term getName] in $supply_nets} continue
    set boxes {}
    foreach pin [$term getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "[$term getName] has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == 0} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == $die_w} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMax] == $die_h} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMin] == 0} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        error "[$term getName] is not on the die edge"
    }
    lappend signal_pins [list [dict get $edge_rank $edge] $position $edge \
        [[$box getTechLayer] getName] [$term getName] [string tolower [$term getIoType]]]
}
set signal_pins [lsort -dictionary -index 4 $signal_pins]
set signal_pins [lsort -integer -index 1 $signal_pins]
set signal_pins [lsort -integer -index 0 $signal_pins]

set order [open $out_dir/eri_engine_pins.txt w]
puts $order "# eri_engine pin order, from [file tail $::env(HANDOFF_DB)]"
puts $order "#"
puts $order "# Edges in abutment order: west, north, east, south. Every edge is listed"
puts $order "# in rising coordinate, west and east from south to north, north and south"
puts $order "# from west to east, so that line k of the west edge meets line k of the"
puts $order "# east edge of the next engine. Positions are the pin centres along the"
puts $order "# edge in um, from the block's lower left corner. The supply pins cover"
puts $order "# the M9 straps (edge 'area'); their shapes are in eri_engine.lef."
puts $order "#"
puts $order [format "# %-5s %-6s %-6s %-9s %-12s %s" order edge layer direction position_um name]
set index 0
foreach entry $signal_pins {
    lassign $entry rank position edge layer name direction
    incr index
    puts $order [format "%-7d %-6s %-6s %-9s %-12s %s" $index $edge $layer $direction [um $position] $name]
}
foreach name $supply_nets {
    incr index
    puts $order [format "%-7d %-6s %-6s %-9s %-12s %s" $index area M9 inout - $name]
}
close $order
puts "handoff_abstract: [llength $signal_pins] signal pins and [llength $supply_nets] supply pins"
