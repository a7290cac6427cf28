# ==========================================================================
# domains.tcl : power domain regions, groups and supplies
# ==========================================================================
# VDD_ERI is one exclusive rectangle that holds every cell of u_eri, since
# the grid generator takes one shape per region. The rest of the core (the
# north band and the south strip) is always on, so cells
# that belong to no group land there. Cells that the flow adds later are
# sorted by the nets they serve: a cell whose every signal pin connects only
# switched cells joins the ERI group, any other stays always on.

source $::env(FLOORPLAN_TCL_DIR)/geometry.tcl

proc eri_boxes {} {
    global geo
    set top [expr {$geo(die_h) - $geo(band_h)}]
    return [list [list 0 [snap_y $geo(strip_h)] [snap_x $geo(die_w)] [snap_y $top]]]
}

proc is_eri_inst {inst} {
    return [string match "u_eri.*" [$inst getName]]
}

proc make_eri_region {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block ERI]
    $region setRegionType EXCLUSIVE
    foreach box [eri_boxes] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region ERI]
    set count 0
    foreach inst [$block getInsts] {
        if {[is_eri_inst $inst] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr count
        }
    }
    puts "domains: $count cells in region ERI"
}

# A cell the flow added serves the switched domain when every other cell on
# its signal nets is in the ERI group.
proc serves_eri {inst group} {
    set seen 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            set peer_group [$peer getGroup]
            if {[[$peer getMaster] isBlock] && [is_eri_inst $peer]} {
                incr seen
                continue
            }
            if {$peer_group eq "NULL" || [$peer_group getName] ne "ERI"} { return 0 }
            incr seen
        }
    }
    return [expr {$seen > 0}]
}

proc sort_new_cells {} {
    set block [ord::get_db_block]
    set group [$block findGroup ERI]
    set joined 1
    set total 0
    # repeat so that chains of new buffers settle
    while {$joined > 0} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            if {[serves_eri $inst $group]} {
                $group addInst $inst
                incr joined
            }
        }
        incr total $joined
    }
    puts "domains: $total added cells joined region ERI"
}

# Cells in the ERI region get VDD_ERI, every other cell VDD_AON. Taps and
# fill have no group, so they are sorted by where they sit.
proc connect_supplies {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set aon [$block findNet VDD_AON]
    set eri [$block findNet VDD_ERI]
    set ground [$block findNet VSS]
    set boxes [eri_boxes]
    set on_eri 0
    set on_aon 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set switched [expr {[$group getName] eq "ERI"}]
        } elseif {[$master isBlock]} {
            set switched [is_eri_inst $inst]
        } else {
            set switched 0
            if {[$inst isPlaced]} {
                lassign [$inst getLocation] x y
                set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
                set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                        set switched 1
                    }
                }
            }
        }
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {$type eq "GROUND"} {
                $iterm connect $ground
            } elseif {$switched} {
                $iterm connect $eri
            } else {
                $iterm connect $aon
            }
        }
        if {$switched} { incr on_eri } else { incr on_aon }
    }
    puts "domains: $on_eri instances on VDD_ERI, $on_aon on VDD_AON"
}

# The grid generator leaves the rails of a row that touches the region edge
# without straps, so the rows on both sides of each horizontal edge are
# removed. The shared VSS rail on the edge then carries no cells.
proc cut_edge_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edges {}
    foreach box [eri_boxes] {
        lappend edges [expr {round([lindex $box 1] * $dbu)}] [expr {round([lindex $box 3] * $dbu)}]
    }
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] in $edges || [$box yMax] in $edges} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts "domains: $removed rows removed at the region edges"
}
