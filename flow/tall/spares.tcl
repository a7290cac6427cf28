# ==========================================================================
# spares.tcl : spare cell clusters of the tall tile
# ==========================================================================
# Runs after the scan chains are stitched, so that neither the scan swap
# nor the stitch ever sees a spare flip-flop.

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

namespace eval spares {}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Cluster contents
# ==========================================================================
# The flip-flop has an asynchronous set and reset. Its reset is tied
# active, so it holds QN high without a clock and is never unknown in the
# netlist runs. An ECO that needs a plain register ties both pins high,
# which gives the behaviour of the block's own DFFHQN registers.
# role, master, pins on the tie nets
set cluster_cells {
    tie_lo TIELOx1_ASAP7_75t_R     {L low}
    inv    INVx2_ASAP7_75t_R       {A low}
    buf    BUFx2_ASAP7_75t_R       {A low}
    nand2  NAND2x1_ASAP7_75t_R     {A low B low}
    nor2   NOR2x1_ASAP7_75t_R      {A low B low}
    ao22   AO22x1_ASAP7_75t_R      {A1 low A2 low B1 low B2 low}
    oa22   OA22x2_ASAP7_75t_R      {A1 low A2 low B1 low B2 low}
    xor2   XOR2x2_ASAP7_75t_R      {A low B low}
    flop   DFFASRHQNx1_ASAP7_75t_R {CLK low D low RESETN low SETN high}
    tie_hi TIEHIx1_ASAP7_75t_R     {H high}
}

set cluster_width 0
foreach {role master_name pins} $cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set masters($role) $master
    incr cluster_width [$master getWidth]
}

# ==========================================================================
# Grid
# ==========================================================================
# Cluster centres lie on a regular grid centred in each area. Areas in um.
proc spares::grid_points {box count pitch} {
    lassign $box x0 y0 x1 y1
    lassign $count columns rows
    lassign $pitch pitch_x pitch_y
    set left   [expr {($x0 + $x1 - ($columns - 1) * $pitch_x) / 2.0}]
    set bottom [expr {($y0 + $y1 - ($rows - 1) * $pitch_y) / 2.0}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$left + $column * $pitch_x}] [expr {$bottom + $row * $pitch_y}]]
        }
    }
    return $points
}

set region_box [lindex [eri_boxes] 0]
set band_box   [list $geo(band_end_w) [expr {$geo(die_h) - $geo(band_h)}] \
                    [expr {$geo(die_w) - $geo(band_end_w)}] $geo(die_h)]
set strip_box  [list 0 0 $geo(die_w) $geo(strip_h)]

# switched region
set region_count {3 7}
set region_pitch {45.0 23.0}

# always-on band, between the row bus clusters at its ends
set band_count  {4 1}
set band_pitch  {24.0 0.0}

# south strip
set strip_count {3 1}
set strip_pitch {55.0 0.0}

# prefix, area box, grid points
set areas [list \
    u_eri $region_box [spares::grid_points $region_box $region_count $region_pitch] \
    u_aon $band_box   [spares::grid_points $band_box   $band_count   $band_pitch] \
    u_aon $strip_box  [spares::grid_points $strip_box  $strip_count  $strip_pitch]]

# ==========================================================================
# Obstacles
# ==========================================================================
# Clusters keep 3 um from every macro, which keeps them out of the pin
# channels between the E buffers, the R banks and the output buffers, and
# out of the rows left beside the Boys table.
set macro_clearance [expr {round(3.0 * $dbu)}]

set spares::tall_obstacles {}
set spares::row_obstacles [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend spares::tall_obstacles [list \
            [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
            [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
    } elseif {[$inst isFixed]} {
        dict lappend spares::row_obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spares::tall_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The highest row of the switched region is blocked before the clock
# trees are built (cts.tcl), so it takes no cluster.
set region_top [expr {round([lindex $region_box 3] * $dbu)}]
set edge_row_top 0
foreach row [$block getRows] {
    set top [[$row getBBox] yMax]
    if {$top <= $region_top && $top > $edge_row_top} {
        set edge_row_top $top
    }
}

# ==========================================================================
# Placement
# ==========================================================================
# Each cluster takes the free stretch of one row nearest its grid point,
# in rows of its own domain inside its area, and is fixed there. The rest
# of the design is legalized around it by detailed placement.
proc spares::free_stretches {row_box} {
    variable row_obstacles
    variable tall_obstacles
    set y0 [$row_box yMin]
    set y1 [$row_box yMax]
    set spans {}
    if {[dict exists $row_obstacles $y0]} {
        set spans [dict get $row_obstacles $y0]
    }
    foreach box $tall_obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$by1 > $y0 && $by0 < $y1} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set free {}
    set start [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $start} {
            lappend free [list $start $left]
        }
        set start [expr {max($start, $right)}]
    }
    if {$start < [$row_box xMax]} {
        lappend free [list $start [$row_box xMax]]
    }
    return $free
}

# Area, region and target are in um; returns the row, x and distance in
# database units.
proc spares::best_spot {inside_region area region target width edge_row_top} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [lmap value $area {expr {round($value * $dbu)}}] ax0 ay0 ax1 ay1
    lassign [lmap value $region {expr {round($value * $dbu)}}] rx0 ry0 rx1 ry1
    lassign [lmap value $target {expr {round($value * $dbu)}}] tx ty
    set best {}
    set best_cost 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$y0 < $ay0 || $y1 > $ay1} continue
        set inside [expr {$y0 >= $ry0 && $y1 <= $ry1}]
        if {$inside != $inside_region || $y1 == $edge_row_top} continue
        set dy [expr {abs(($y0 + $y1) / 2 - $ty)}]
        if {$dy >= $best_cost} continue
        set site [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        foreach stretch [spares::free_stretches $box] {
            lassign $stretch left right
            set left  [expr {max($left, $ax0)}]
            set right [expr {min($right, $ax1)}]
            set left  [expr {$origin + $site * int(ceil(double($left - $origin) / $site))}]
            if {$right - $left < $width} continue
            set x [expr {min(max($tx - $width / 2, $left), $right - $width)}]
            set x [expr {$origin + $site * (($x - $origin) / $site)}]
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row $x]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free row for a cluster near $target"
    }
    return [list {*}$best $best_cost]
}

# ==========================================================================
# Clusters
# ==========================================================================
# Gates and ties are dont_touch so that repair neither removes nor resizes
# them, and the tie nets are held so that repair does not split them. The
# flip-flop stays free, because the tree builder stops on a dont_touch
# flop; its tied clock keeps it out of the trees.
set group     [$block findGroup ERI]
set ground    [$block findNet VSS]
set counts    [dict create u_eri 0 u_aon 0]
set report    {}
set cells     0
set area      0
set farthest  0

foreach {prefix area_box points} $areas {
    foreach point $points {
        set cluster [format "%s.u_spare_%02d" $prefix [dict get $counts $prefix]]
        dict incr counts $prefix
        lassign [spares::best_spot [expr {$prefix eq "u_eri"}] $area_box $region_box $point \
            $cluster_width $edge_row_top] row x cost
        set y      [[$row getBBox] yMin]
        set orient [$row getOrient]
        set farthest [expr {max($farthest, $cost)}]

        set supply [$block findNet [expr {$prefix eq "u_eri" ? "VDD_ERI" : "VDD_AON"}]]
        set ties [dict create]
        foreach level {low high} {
            dict set ties $level [odb::dbNet_create $block $cluster.$level]
        }

        set start $x
        set held {}
        foreach {role master_name pins} $cluster_cells {
            set inst [odb::dbInst_create $block $masters($role) $cluster.$role]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$prefix eq "u_eri"} {
                $group addInst $inst
            }
            foreach mterm [$masters($role) getMTerms] {
                switch [$mterm getSigType] {
                    POWER  { [$inst findITerm [$mterm getName]] connect $supply }
                    GROUND { [$inst findITerm [$mterm getName]] connect $ground }
                }
            }
            foreach {pin level} $pins {
                [$inst findITerm $pin] connect [dict get $ties $level]
            }
            if {$role ne "flop"} {
                lappend held $inst
            }
            set width [$masters($role) getWidth]
            incr x $width
            incr cells
            set area [expr {$area + double($width) * [$masters($role) getHeight]}]
        }
        dict lappend spares::row_obstacles $y [list $start $x]
        foreach object [concat $held [dict values $ties]] {
            $object setDoNotTouch 1
        }

        lappend report [format "%-16s %-9s %9.3f %9.3f %9.3f %9.3f %7.2f" $cluster [$supply getName] \
            {*}$point [expr {$start / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$cost / double($dbu)}]]
    }
}

# ==========================================================================
# Report
# ==========================================================================
set file [open [file join $::env(REPORTS_DIR) spares.rpt] w]
puts $file [format "%-16s %-9s %9s %9s %9s %9s %7s" cluster supply "grid x" "grid y" "x" "y" "moved"]
puts $file [join $report \n]
close $file
puts [format "spares: %d clusters in the switched region and %d always on, %d cells, %.1f um2, at most %.1f um from the grid" \
    [dict get $counts u_eri] [dict get $counts u_aon] $cells [expr {$area / $dbu / $dbu}] \
    [expr {$farthest / double($dbu)}]]
