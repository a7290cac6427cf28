# ==========================================================================
# macros.tcl : macro placement of the tall tile
# ==========================================================================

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
# MY stands the table against the west edge with its M4 pins facing east,
# toward the Boys logic, in the direction of M4. Its lower edge lies on the
# M4 track pitch (0.048 um), so that every pin centre is on a track, and
# between the strip and the band with a halo to each.
set boys [lindex [macros_of fakeram7_2048x39] 0]
place_macro -macro_name $boys \
    -location [list [format %.3f [expr {ceil($geo(halo) / $geo(site_w)) * $geo(site_w)}]] $geo(boys_y)] \
    -orientation MY

# The rows beside the table keep only their part east of it, since the
# 2 um between the die edge and the table would hold 1 um stubs of row.
set block      [ord::get_db_block]
set table_inst [$block findInst $boys]
set table      [$table_inst getBBox]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$table yMin] || [$box yMin] >= [$table yMax]} continue
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x0 y0
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    set east_x [expr {$x0 + $spacing * int(ceil(double([$table xMax] - $x0) / $spacing))}]
    set east [expr {($x1 - $east_x) / $spacing}]
    odb::dbRow_create $block ${name}_east $site $east_x $y0 $orient HORIZONTAL $east $spacing
    incr cut
}
puts "macros: $cut rows start east of the Boys table"

# ==========================================================================
# E buffers
# ==========================================================================
# Two columns of two above the pair setup logic at the quartet pins, pins
# east toward the lanes, with a pin channel between the columns.
set index 0
foreach name [macros_of fakeram_256x64] {
    set x [expr {$geo(ebuf_x0) + ($index / 2) * ($geo(ebuf_w) + $geo(ebuf_gap))}]
    set y [expr {$geo(ebuf_y0) + ($index % 2) * ($geo(ebuf_h) + $geo(ebuf_gap))}]
    place_at $name $x $y MY
    incr index
}

# ==========================================================================
# R banks
# ==========================================================================
# Two columns of two on either side of the crossbar, every bank's pins
# facing it: banks 0 and 1 face east, banks 2 and 3 west. No bank faces
# another bank's back across a narrow pin channel, where the router found
# more pins than tracks.
set index 0
foreach name [macros_of fakeregfile_128x64] {
    set column [expr {$index / 2}]
    set x [expr {$geo(rbank_x0) + $column * ($geo(rbank_w) + $geo(xbar_gap))}]
    set y [expr {$geo(rbank_y0) + ($index % 2) * ($geo(rbank_h) + $geo(rbank_gap))}]
    place_at $name $x $y [expr {$column == 0 ? "MY" : "R0"}]
    incr index
}

# ==========================================================================
# Output buffer
# ==========================================================================
# South-east corner above the integral pins, pins west toward the lane.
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
