# ==========================================================================
# check_spares.tcl : spare cell clusters of the routed block
# ==========================================================================
# Reads SPARES_DB, by default the flow's final database. Lists every spare
# cell, then prints one PASS or FAIL line per check and exits with 1 if any
# check fails or cannot be made.

if {[info exists ::env(SPARES_DB)]} {
    set spares_db $::env(SPARES_DB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set spares_db $::env(RESULTS_DIR)/6_final.odb
} else {
    set spares_db ""
}
if {$spares_db eq "" || ![file exists $spares_db]} {
    puts [format "%-4s  %-14s %s" FAIL inputs "no database at '$spares_db' (SPARES_DB or RESULTS_DIR)"]
    exit 1
}
read_db $spares_db

# Spares that an ECO has taken: cell, pin and the pin of another cell that
# must share its net. Pins of a used spare that are not listed stay on
# their tie nets.
set used_pins [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file exists $::env(SPARES_USED)]} {
        puts [format "%-4s  %-14s %s" FAIL inputs "no list of used spares at '$::env(SPARES_USED)'"]
        exit 1
    }
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        if {[llength $line] != 3} {
            puts [format "%-4s  %-14s %s" FAIL inputs "unread line in $::env(SPARES_USED): $line"]
            exit 1
        }
        lassign $line cell pin joined
        dict set used_pins $cell $pin $joined
    }
    close $handle
    if {[dict size $used_pins] == 0} {
        puts [format "%-4s  %-14s %s" FAIL inputs "$::env(SPARES_USED) lists no spare"]
        exit 1
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
set checks   0

proc check {name script} {
    global failures checks
    incr checks
    if {[catch {uplevel 1 $script} result]} {
        set status FAIL
        set detail "cannot be checked: $result"
    } else {
        lassign $result passed detail
        set status [expr {$passed ? "PASS" : "FAIL"}]
    }
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s  %-14s %s" $status $name $detail]
}

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc first {items} {
    return [expr {[llength $items] ? ", first [lrange $items 0 2]" : ""}]
}

# ==========================================================================
# Plan
# ==========================================================================
# prefix, clusters, supply, group
set spare_plan {
    u_eri 21 VDD_ERI ERI
    u_aon 7  VDD_AON NULL
}

# role, master, pins and the tie net each sits on
set cluster_plan {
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

# spare name, prefix, role
set expected {}
foreach {prefix clusters supply group} $spare_plan {
    set plan_supply($prefix) $supply
    set plan_group($prefix)  $group
    for {set index 0} {$index < $clusters} {incr index} {
        foreach {role master pins} $cluster_plan {
            lappend expected [format "%s.u_spare_%02d.%s" $prefix $index $role] $prefix $role
        }
    }
}
foreach {role master pins} $cluster_plan {
    set plan_master($role) $master
    set plan_pins($role)   $pins
}

set region [$block findRegion ERI]
set region_boxes {}
if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc within {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$ix0 >= $ox0 && $ix1 <= $ox1 && $iy0 >= $oy0 && $iy1 <= $oy1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ==========================================================================
# Spare cells
# ==========================================================================
set found [dict create]
foreach {name prefix role} $expected {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set found $name $inst
    }
}

puts [format "%-28s %-24s %-9s %-8s %9s %9s %s" spare master domain supply x y orient]
foreach {name prefix role} $expected {
    if {![dict exists $found $name]} continue
    set inst [dict get $found $name]
    set group [$inst getGroup]
    set power [$inst findITerm VDD]
    set net [expr {$power eq "NULL" || [$power getNet] eq "NULL" ? "none" : [[$power getNet] getName]}]
    lassign [$inst getLocation] x y
    puts [format "%-28s %-24s %-9s %-8s %9s %9s %s" $name [[$inst getMaster] getName] \
        [expr {$group eq "NULL" ? "always-on" : "switched"}] $net [um $x] [um $y] [$inst getOrient]]
}

check "spare cells" {
    set wrong {}
    foreach {name prefix role} $expected {
        if {![dict exists $found $name]} {
            lappend wrong "$name missing"
            continue
        }
        set inst [dict get $found $name]
        if {[[$inst getMaster] getName] ne $plan_master($role)} {
            lappend wrong "$name is a [[$inst getMaster] getName]"
        }
        if {![$inst isPlaced]} {
            lappend wrong "$name unplaced"
        }
        # a dont_touch flop stops the tree builder (ODB-0370)
        if {$role eq "flop" && [$inst isDoNotTouch]} {
            lappend wrong "$name is dont_touch"
        } elseif {$role ne "flop" && ![$inst isDoNotTouch]} {
            lappend wrong "$name is not dont_touch"
        }
    }
    list [expr {[llength $wrong] == 0}] \
        "[dict size $found] of [expr {[llength $expected] / 3}] spare cells[first $wrong]"
}

# ==========================================================================
# Ties
# ==========================================================================
# Every listed pin must sit on a net that a tie cell of the right level
# drives and that no port, clock or other driver joins.
check "spare ties" {
    set wrong {}
    set tied 0
    foreach {name prefix role} $expected {
        if {![dict exists $found $name]} continue
        set inst [dict get $found $name]
        foreach {pin level} $plan_pins($role) {
            if {[dict exists $used_pins $name $pin]} continue
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend wrong "$name/$pin open"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[[$other getInst] getMaster] getName]
                }
            }
            set tie [expr {$level eq "low" ? "TIELO*" : "TIEHI*"}]
            if {[llength $drivers] != 1 || ![string match $tie [lindex $drivers 0]]
                || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
                lappend wrong "$name/$pin on [$net getName] driven by [join $drivers /]"
                continue
            }
            if {[$iterm isInputSignal]} {
                incr tied
            }
        }
    }
    list [expr {[llength $wrong] == 0 && $tied > 0}] "$tied inputs on their tie cells[first $wrong]"
}

# ==========================================================================
# Used spares
# ==========================================================================
# Each listed pin shares its net with the named pin, the outputs of every
# other spare stay unconnected, and each used cell is one of the spares.
if {[dict size $used_pins] > 0} {
    check "spare uses" {
        set wrong {}
        set joined 0
        dict for {name pins} $used_pins {
            if {![dict exists $found $name]} {
                lappend wrong "$name is no spare"
                continue
            }
            set inst [dict get $found $name]
            dict for {pin other} $pins {
                set iterm [$inst findITerm $pin]
                lassign [split $other /] other_cell other_pin
                set other_inst [$block findInst $other_cell]
                set other_iterm [expr {$other_inst eq "NULL" ? "NULL" : [$other_inst findITerm $other_pin]}]
                if {$iterm eq "NULL" || $other_iterm eq "NULL"} {
                    lappend wrong "$name/$pin or $other not found"
                } elseif {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [$other_iterm getNet]} {
                    lappend wrong "$name/$pin not joined to $other"
                } else {
                    incr joined
                }
            }
        }
        foreach {name prefix role} $expected {
            if {![dict exists $found $name] || [dict exists $used_pins $name]} continue
            foreach iterm [[dict get $found $name] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && ![string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
                    lappend wrong "unused $name drives [[$iterm getNet] getName]"
                }
            }
        }
        list [expr {[llength $wrong] == 0 && $joined > 0}] \
            "$joined pins of [dict size $used_pins] used spares on their nets[first $wrong]"
    }
}

# ==========================================================================
# Supplies and places
# ==========================================================================
check "spare supplies" {
    set wrong {}
    set counted [dict create]
    foreach {name prefix role} $expected {
        if {![dict exists $found $name]} continue
        set inst [dict get $found $name]
        set supply $plan_supply($prefix)
        foreach {pin net_name} [list VDD $supply VSS VSS] {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || [$net getName] ne $net_name} {
                lappend wrong "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
        set own_group [$inst getGroup]
        if {($own_group eq "NULL" ? "NULL" : [$own_group getName]) ne $plan_group($prefix)} {
            lappend wrong "$name in group [expr {$own_group eq "NULL" ? "none" : [$own_group getName]}]"
        }
        dict incr counted $supply
    }
    list [expr {[llength $wrong] == 0 && [dict size $counted] > 0}] \
        "[expr {[dict size $counted] ? [join [lmap {supply count} $counted {format "%d on %s" $count $supply}] {, }] : "no spares"}][first $wrong]"
}

# Placed on a row's sites in its orientation, inside the region for the
# switched domain and clear of it for the always-on one, and on no macro,
# blockage or other cell.
check "spare places" {
    if {[llength $region_boxes] == 0} {
        error "no region ERI"
    }
    set rows [dict create]
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set solid {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend solid [corners [$inst getBBox]]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend solid [corners [$blockage getBBox]]
    }
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    set wrong {}
    foreach {name prefix role} $expected {
        if {![dict exists $found $name]} continue
        set inst [dict get $found $name]
        set box [corners [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        set on_row 0
        if {[dict exists $rows $y0]} {
            foreach row [dict get $rows $y0] {
                set row_box [corners [$row getBBox]]
                set origin [lindex [$row getOrigin] 0]
                if {[within $box $row_box] && ($x0 - $origin) % [$row getSpacing] == 0
                    && [$row getOrient] eq [$inst getOrient]} {
                    set on_row 1
                }
            }
        }
        if {!$on_row} {
            lappend wrong "$name off the rows at [um $x0] [um $y0]"
        }
        set inside 0
        set touching 0
        foreach region_box $region_boxes {
            set inside   [expr {$inside || [within $box $region_box]}]
            set touching [expr {$touching || [overlaps $box $region_box]}]
        }
        if {($prefix eq "u_eri" && !$inside) || ($prefix ne "u_eri" && $touching)} {
            lappend wrong "$name on the wrong side of the region edge"
        }
        foreach other $solid {
            if {[overlaps $box $other]} {
                lappend wrong "$name on a macro or blockage"
            }
        }
        foreach span [dict get $by_row $y0] {
            lassign $span left right other
            if {$other ne $inst && $right > $x0 && $left < $x1} {
                lappend wrong "$name overlaps [$other getName]"
            }
        }
    }
    list [expr {[llength $wrong] == 0 && [dict size $found] > 0}] \
        "[dict size $found] spares on row sites, in their own domain's rows[first $wrong]"
}

# ==========================================================================
# Scan chains
# ==========================================================================
# Each chain is followed from its scan_in port through the SI pins, and
# through the buffers and inverters between them.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

check "spare chains" {
    set chained [dict create]
    set chains 0
    foreach port [$block getBTerms] {
        if {![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL"} continue
        incr chains
        set pending [list [$port getNet]]
        set seen [dict create]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set next NULL
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [[$inst findITerm QN] getNet]
                } elseif {[is_repeater $inst]} {
                    set next [[$inst findITerm Y] getNet]
                } else {
                    continue
                }
                dict set chained [$inst getName] 1
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    if {$chains == 0} {
        error "no scan_in port is connected"
    }
    set inside {}
    foreach name [dict keys $found] {
        if {[dict exists $chained $name]} {
            lappend inside $name
        }
    }
    list [expr {[llength $inside] == 0}] \
        "[llength $inside] spares in $chains chains of [dict size $chained] cells[first $inside]"
}

# ==========================================================================
# Area
# ==========================================================================
# Utilization as check_final.tcl counts it: standard cells without fill,
# decap and taps, and macros, over the core.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]}]
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set spare_area 0.0
foreach inst [dict values $found] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "area  %d spare cells of %.1f um2; utilization %.2f%% with them, %.2f%% without (core %.0f um2)" \
    [dict size $found] [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $used / $core_area}] \
    [expr {100.0 * ($used - $spare_area) / $core_area}] [expr {$core_area / $dbu / $dbu}]]

puts "check_spares: $checks checks, $failures failed"
exit [expr {$failures > 0}]
