# ==========================================================================
# macros.tcl : macro placement from the data flow
# ==========================================================================
# The datapath runs west to east: E buffers, Hermite R and the R banks,
# the crossbar and lanes, the output buffer. The Boys table lies on its
# side under the always-on band. Positions follow the die and are snapped
# to the row and track grids.

source $::env(FLOORPLAN_TCL_DIR)/geometry.tcl

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_at {name x y orientation} {
    place_macro -macro_name $name \
        -location [list [snap_x $x] [snap_y $y]] \
        -orientation $orientation
}

# ==========================================================================
# Boys table
# ==========================================================================
# R90 turns the west pin edge to the south, toward the Boys logic, and keeps
# the macro's M4 obstructions under the row bus on M6.
set boys [macros_of fakeram7_2048x39]
set boys_x [expr {($geo(die_w) - $geo(boys_w)) / 2.0}]
set boys_y [expr {$geo(die_h) - $geo(band_h) - $geo(halo) - $geo(boys_h)}]
place_at [lindex $boys 0] $boys_x $boys_y R90

# Every pin centre on an M5 track, for the escape vias (boys_access.tcl)
set block [ord::get_db_block]
set table_inst [$block findInst [lindex $boys 0]]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] origin count pitch
set pin [[$table_inst findITerm clk] getBBox]
set shift [expr {(([$pin xMin] + [$pin xMax]) / 2 - $origin) % $pitch}]
lassign [$table_inst getLocation] table_x table_y
$table_inst setPlacementStatus PLACED
$table_inst setLocation [expr {$table_x - $shift}] $table_y

# The rows between the table and the band hold no cells: the M5 straps
# over the table are cut away for its pins and rails (grid_openings.tcl),
# so cells there would draw their current along the M2 rails from beyond
# the table's ends. Those rows keep only their parts beyond the table.
set dbu   [$block getDbUnitsPerMicron]
set table [$table_inst getBBox]
set band  [expr {round(($geo(die_h) - $geo(band_h)) * $dbu)}]
set split 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$table yMax] || [$box yMax] > $band} continue
    if {[$box xMax] <= [$table xMin] || [$box xMin] >= [$table xMax]} continue
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x0 y0
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {([$table xMin] - $x0) / $spacing}]
    if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west $spacing
    }
    set east_x [expr {$x0 + $spacing * int(ceil(double([$table xMax] - $x0) / $spacing))}]
    set east [expr {($x1 - $east_x) / $spacing}]
    if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y0 $orient HORIZONTAL $east $spacing
    }
    incr split
}
puts "macros: $split rows cut back beside the Boys table"

# ==========================================================================
# E buffers
# ==========================================================================
# One row, pins east toward Hermite R and the crossbar, with a pin channel
# between neighbours.
set ebuf_top [expr {$boys_y - $geo(boys_logic_h) - $geo(halo)}]
set ebuf_y   [expr {$ebuf_top - $geo(ebuf_h)}]
set x $geo(ebuf_x0)
foreach name [macros_of fakeram_256x64] {
    place_at $name $x $ebuf_y MY
    set x [expr {$x + $geo(ebuf_w) + $geo(ebuf_gap)}]
}

# ==========================================================================
# R banks
# ==========================================================================
# The crossbar sits between the two pairs: banks 0 and 1 (half 0) are
# mirrored to put their pins east, banks 2 and 3 keep theirs west. Banks 0
# and 3 face a 3 um pin channel, as wide as the E buffers', where the
# router leaves every pin along M4.
set rbank_y [expr {$ebuf_y + ($geo(ebuf_h) - $geo(rbank_h)) / 2.0}]
set x $geo(rbank_x0)
set index 0
foreach name [macros_of fakeregfile_128x64] {
    if {$index < 2} {
        place_at $name $x $rbank_y MY
    } else {
        place_at $name $x $rbank_y R0
    }
    set x [expr {$x + $geo(rbank_w) + $geo(rbank_gap)}]
    if {$index == 1} {
        set x [expr {$x + $geo(xbar_gap)}]
    }
    incr index
}

# ==========================================================================
# Output buffer
# ==========================================================================
# East end, above the integral pins, pins west toward the lanes.
set x [expr {$geo(die_w) - $geo(east_margin) - 2 * $geo(obuf_w) - $geo(obuf_gap)}]
set obuf_y [expr {$geo(strip_h) + $geo(halo) + $geo(obuf_lift)}]
foreach name [macros_of fakeram_256x128] {
    place_at $name $x $obuf_y R0
    set x [expr {$x + $geo(obuf_w) + $geo(obuf_gap)}]
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
