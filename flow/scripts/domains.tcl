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

# A cell the flow added is switched when a switched cell drives it, so that
# no always-on input floats when the rail is off, or when it drives only
# switched cells, as the leaves of the scan enable tree do. Every other added
# cell stays always on.
proc in_eri_group {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [expr {[$group getName] eq "ERI"}]
    }
    return [expr {[[$inst getMaster] isBlock] && [is_eri_inst $inst]}]
}

proc driven_from_eri {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return [in_eri_group [$other getInst]]
            }
        }
        return 0
    }
    return 0
}

proc loads_all_eri {inst} {
    set seen 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {![in_eri_group [$other getInst]]} { return 0 }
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
            if {[string match "u_aon.*" [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            if {[driven_from_eri $inst] || [loads_all_eri $inst]} {
                $group addInst $inst
                incr joined
            }
        }
        incr total $joined
    }
    puts "domains: $total added cells joined region ERI"
}

# Nets that join cells of both domains are held as they are, so that no
# repair or restructuring shares logic across the border or moves a load
# past a clamp. Port nets and constants stay free, so that scan_en gets its
# tree and the clamps' constant inputs get tie cells. Scan insertion
# releases the hold while it rewires flip-flops and takes it again after.
proc switched_cell {inst} {
    if {[$inst getGroup] ne "NULL" || [[ord::get_db_block] findGroup ERI] ne "NULL"} {
        return [in_eri_group $inst]
    }
    return [is_eri_inst $inst]
}

proc boundary_net {net} {
    if {[$net getSigType] ne "SIGNAL"} { return 0 }
    if {[llength [$net getBTerms]] > 0} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match "TIE*" [[[$driver getInst] getMaster] getName]]} { return 0 }
    set switched 0
    set always_on 0
    foreach iterm [$net getITerms] {
        if {[switched_cell [$iterm getInst]]} {
            set switched 1
        } else {
            set always_on 1
        }
    }
    return [expr {$switched && $always_on}]
}

proc hold_boundary {flag} {
    set block [ord::get_db_block]
    set held 0
    foreach net [$block getNets] {
        if {[boundary_net $net]} {
            $net setDoNotTouch $flag
            incr held
        }
    }
    puts "domains: $held boundary nets [expr {$flag ? {held} : {released}}]"
}

# Every net driven in the switched domain may reach always-on cells only at
# a clamp input. Returns the list of offending loads.
proc unclamped_loads {} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![in_eri_group $driver]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[in_eri_group $load]} continue
            if {[string match "u_aon.u_iso.*" [$load getName]]} continue
            lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Cells of the ERI group get VDD_ERI, every other logic cell VDD_AON. Taps,
# fill and decaps have no group, so they are sorted by where they sit.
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
        } elseif {[$master getType] eq "CORE"} {
            # logic outside the group is always on, wherever it sits before legalization
            set switched 0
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
