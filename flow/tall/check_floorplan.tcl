# ==========================================================================
# check_floorplan.tcl : placed tall tile against its floorplan
# ==========================================================================
# Reads FLOORPLAN_DB for the starting utilization, then PLACED_DB for the
# rest; both default to the flow's results. Prints one PASS or FAIL line
# per check and exits with 1 if any check fails or cannot be made.

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]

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
    puts [format "%-4s  %-22s %s" $status $name $detail]
}

proc load_database {path} {
    if {[catch {read_db $path} result]} {
        puts [format "%-4s  %-22s %s" FAIL database "cannot read $path: $result"]
        exit 1
    }
}

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# buffers, the hold delay cells and the inverters that repair puts on a
# path, all with input A and output Y
proc is_buffer {cell} {
    set name [[$cell getMaster] getName]
    return [expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}]
}

proc is_inverter {cell} {
    return [string match INV* [[$cell getMaster] getName]]
}

# number of inverters between a pin and the port behind it
proc source_inversions {pin} {
    set count 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![is_buffer $cell]} break
        incr count [is_inverter $cell]
        set net [[$cell findITerm A] getNet]
    }
    return $count
}

# fill, decap and tap cells of the final database carry no logic and
# belong to no group
proc physical_only {cell} {
    set master [$cell getMaster]
    return [expr {[$cell isPhysicalOnly]
                  || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
                  || [string match DECAP* [$master getName]]
                  || [string match FILLER* [$master getName]]
                  || [string match TAPCELL* [$master getName]]}]
}

proc is_flop {cell} {
    set master [$cell getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# port behind a pin, through buffers and clock gates
proc source_port {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[is_buffer $cell]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# loads and ports reached from a net through buffers
proc fanout {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach port [$net getBTerms] {
            lappend ports [$port getName]
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set cell [$pin getInst]
            if {[is_buffer $cell]} {
                set next [[$cell findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend loads $pin
            }
        }
    }
    return [list $loads $ports]
}

proc is_switched {cell} {
    set group [$cell getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq "ERI"}]
}

proc is_first_stage {cell} {
    return [regexp {_sync\.stage1(\$|$)} [$cell getName]]
}

# ==========================================================================
# Floorplan database
# ==========================================================================
load_database $floorplan_db
set block [ord::get_db_block]

# Starting utilization is the area of the synthesized netlist (plain flops,
# no taps) and the macros over the core area, as the flow reports it when
# the floorplan is initialized. The scan swap and the tap cells come after
# that and add about two and a half points; that figure is printed beside.
check "utilization" {
    set db [ord::get_db]
    set cell_area 0.0
    set macro_area 0.0
    set added_area 0.0
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            set added_area [expr {$added_area + $area}]
        } elseif {[regexp {^SDFH(x[0-9]_.*)$} [$master getName] -> twin]} {
            set plain [$db findMaster DFFHQN$twin]
            set added_area [expr {$added_area + double([$master getWidth] - [$plain getWidth]) * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set netlist_percent [expr {100.0 * ($cell_area + $macro_area - $added_area) / $core_area}]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    list [expr {abs($netlist_percent - 52.0) <= 2.0}] [format "%.1f%% (52 +- 2), netlist cells %.0f um2 and macros %.0f um2 over a core of %.0f um2 (with scan flops and taps %.1f%%)" \
        $netlist_percent [expr {($cell_area - $added_area) / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}] $percent]
}

ord::clear

# ==========================================================================
# Placed database
# ==========================================================================
load_database $placed_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
source $::env(FLOORPLAN_TCL_DIR)/geometry.tcl

check "die outline" {
    set ratio [expr {double([$die dy]) / [$die dx]}]
    set area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]
    list [expr {$ratio >= 1.0 && $ratio <= 1.2 && $area <= 34440.0}] \
        [format "%s x %s um, %.0f um2 (at most 34,440), height %.3f times the width (1.0 to 1.2, long side north-south)" \
            [um [$die dx]] [um [$die dy]] $area $ratio]
}

set macros {}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
        lappend macros $cell
    }
}

# ==========================================================================
# Macros
# ==========================================================================
# Keep-outs are the flow's row halo around every macro. Macros must not
# overlap one another.
check "macro keep-out" {
    set dbu [$block getDbUnitsPerMicron]
    set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    if {[llength $macros] != 11} {
        error "[llength $macros] macros, 11 expected"
    }
    set keep_outs {}
    foreach macro $macros {
        lassign [corners [$macro getBBox]] x0 y0 x1 y1
        lappend keep_outs [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
    set intruders {}
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set box [corners [$cell getBBox]]
        foreach keep_out $keep_outs macro $macros {
            if {[overlaps $box $keep_out]} {
                lappend intruders "[$cell getName] at [$macro getName]"
            }
        }
    }
    set overlapping 0
    foreach first $macros {
        foreach second $macros {
            if {$first ne $second && [overlaps [corners [$first getBBox]] [corners [$second getBBox]]]} {
                incr overlapping
            }
        }
    }
    list [expr {[llength $intruders] == 0 && $overlapping == 0}] \
        "[llength $intruders] cells inside the $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um keep-outs[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}], [expr {$overlapping / 2}] overlapping macro pairs"
}

# The floorplan script is run again with place_macro only recording what
# it asks for, so that every macro can be held to its planned place. The
# placer snaps macros to the track grid, so one row height is allowed.
check "macro places" {
    proc place_macro {args} {
        upvar #0 planned_macros planned_macros
        array set option $args
        dict set planned_macros $option(-macro_name) [list {*}$option(-location) $option(-orientation)]
    }
    set ::planned_macros [dict create]
    source $::env(FLOORPLAN_TCL_DIR)/macros.tcl
    set wrong {}
    set dbu [$block getDbUnitsPerMicron]
    set tolerance [expr {round($geo(row_h) * $dbu)}]
    set largest 0
    foreach macro $macros {
        set name [$macro getName]
        if {![dict exists $::planned_macros $name]} {
            lappend wrong "$name not in the plan"
            continue
        }
        lassign [dict get $::planned_macros $name] x y orientation
        set box [$macro getBBox]
        set offset [expr {max(abs([$box xMin] - round($x * $dbu)), abs([$box yMin] - round($y * $dbu)))}]
        set largest [expr {max($largest, $offset)}]
        if {$offset > $tolerance || [$macro getOrient] ne $orientation} {
            lappend wrong "$name at [um [$box xMin]] [um [$box yMin]] [$macro getOrient], planned $x $y $orientation"
        }
    }
    list [expr {[llength $wrong] == 0 && [dict size $::planned_macros] == [llength $macros]}] \
        [expr {[llength $wrong] ? "[llength $wrong] off the plan, first [lindex $wrong 0]" : "[llength $macros] macros where the floorplan script puts them, within [um $largest] um"}]
}

# master, expected count, orientation by rank of name, pin side by rank
set macro_plan {
    fakeram7_2048x39   1 {MY}          {east}
    fakeram_256x64     4 {MY}          {east}
    fakeregfile_128x64 4 {MY MY R0 R0} {east east west west}
    fakeram_256x128    2 {R0}          {west}
}

check "macro orientation" {
    set wrong {}
    set total 0
    foreach {master count orientations sides} $macro_plan {
        set names {}
        foreach macro $macros {
            if {[[$macro getMaster] getName] eq $master} {
                lappend names [$macro getName]
            }
        }
        if {[llength $names] != $count} {
            lappend wrong "[llength $names] of $master, $count expected"
            continue
        }
        set rank 0
        foreach name [lsort -dictionary $names] {
            set macro [$block findInst $name]
            set orientation [lindex $orientations [expr {min($rank, [llength $orientations] - 1)}]]
            set side [lindex $sides [expr {min($rank, [llength $sides] - 1)}]]
            if {[$macro getOrient] ne $orientation} {
                lappend wrong "$name is [$macro getOrient], not $orientation"
            }
            set box [$macro getBBox]
            set off_side 0
            set signal_pins 0
            foreach pin [$macro getITerms] {
                if {[$pin getSigType] ne "SIGNAL"} continue
                incr signal_pins
                lassign [center [$pin getBBox]] x y
                set distances [dict create \
                    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
                set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                if {$nearest ne $side} {
                    incr off_side
                }
            }
            if {$signal_pins == 0 || $off_side > 0} {
                lappend wrong "$name has $off_side of $signal_pins pins off the $side side"
            }
            incr rank
            incr total
        }
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [join $wrong {, }] : "$total macros, Boys table MY with pins east, E buffers and R banks with pins toward the crossbar, output buffer R0 with pins west"}]
}

# The table stands upright with a halo to the die edge, the strip and the
# band, and the Boys logic lies on its pin side.
check "Boys table" {
    set dbu [$block getDbUnitsPerMicron]
    set table ""
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "fakeram7_2048x39"} {
            set table $macro
        }
    }
    if {$table eq ""} {
        error "no Boys table"
    }
    lassign [corners [$table getBBox]] x0 y0 x1 y1
    set strip_top [expr {round($geo(strip_h) * $dbu)}]
    set band_bottom [expr {round([snap_y [expr {$geo(die_h) - $geo(band_h)}]] * $dbu)}]
    set halo [expr {round($geo(halo) * $dbu)}]
    set clearances [list [expr {$x0 - [$die xMin]}] [expr {$y0 - $strip_top}] [expr {$band_bottom - $y1}]]
    set sum 0.0
    set count 0
    foreach cell [$block getInsts] {
        if {![string match u_eri.u_boys.* [$cell getName]] || [[$cell getMaster] isBlock]} continue
        set sum [expr {$sum + [lindex [center [$cell getBBox]] 0]}]
        incr count
    }
    if {$count == 0} {
        error "no cells of u_eri.u_boys"
    }
    set logic_x [expr {$sum / $count}]
    set upright [expr {[$table getOrient] in {R0 MY} && $y1 - $y0 > $x1 - $x0}]
    list [expr {$upright && [tcl::mathfunc::min {*}$clearances] >= $halo && $logic_x > $x1}] \
        [format "%s %s at x %s to %s, y %s to %s; %s um to the west edge, %s to the strip, %s to the band (at least %s); %d cells of the Boys logic centred at x %s, on the pin side" \
            [$table getOrient] [expr {$upright ? "upright" : "lying"}] [um $x0] [um $x1] [um $y0] [um $y1] \
            [um [lindex $clearances 0]] [um [lindex $clearances 1]] [um [lindex $clearances 2]] [um $halo] \
            $count [um [expr {round($logic_x)}]]]
}

# ==========================================================================
# Pins
# ==========================================================================
# pattern, edge
set pin_plan {
    row_in_*    west
    row_out_*   east
    qin_*       south
    iout_*      south
    core_clk    south
    core_rst_n  south
    apb_*       north
    pwr_*       north
    test_mode   north
    scan_*      north
    row_clk     north
    row_rst_n   north
}

proc pin_edge {port die} {
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
        return "none"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

check "pin sides" {
    set wrong {}
    set placed 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        set expected ""
        foreach {pattern edge} $pin_plan {
            if {[string match $pattern $name]} {
                set expected $edge
                break
            }
        }
        set edge [pin_edge $port $die]
        if {$expected eq "" || $edge ne $expected} {
            lappend wrong "$name on $edge[expr {$expected eq "" ? ", no side planned" : ", not $expected"}]"
        } else {
            incr placed
        }
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lrange $wrong 0 2]" : "$placed pins: row bus west and east, streams south, APB, power and test north"}]
}

check "row bus order" {
    set wrong {}
    set pairs 0
    foreach {bus width} {data 512 side 32} {
        for {set bit 0} {$bit < $width} {incr bit} {
            set west [$block findBTerm "row_in_$bus\[$bit\]"]
            set east [$block findBTerm "row_out_$bus\[$bit\]"]
            if {$west eq "NULL" || $east eq "NULL" || [llength [$west getBPins]] == 0 || [llength [$east getBPins]] == 0} {
                lappend wrong "$bus\[$bit\] missing"
                continue
            }
            set west_box [lindex [[lindex [$west getBPins] 0] getBoxes] 0]
            set east_box [lindex [[lindex [$east getBPins] 0] getBoxes] 0]
            set west_y [lindex [center $west_box] 1]
            set east_y [lindex [center $east_box] 1]
            set west_layer [[$west_box getTechLayer] getName]
            set east_layer [[$east_box getTechLayer] getName]
            if {$west_y != $east_y || $west_layer ne $east_layer} {
                lappend wrong "$bus\[$bit\] at [um $west_y] $west_layer and [um $east_y] $east_layer"
            }
            incr pairs
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set band_bottom [expr {round([snap_y [expr {$geo(die_h) - $geo(band_h)}]] * $dbu)}]
    set low [$die yMax]
    set high [$die yMin]
    foreach port [$block getBTerms] {
        if {![string match row_* [$port getName]]} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set low [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    if {$low < $band_bottom} {
        lappend wrong "row bus down to [um $low] um, below the band at [um $band_bottom]"
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] bits differ, first [lindex $wrong 0]" : "$pairs bits at equal height and layer on both edges, [um $low] to [um $high] um inside the band"}]
}

# ==========================================================================
# Routing layers
# ==========================================================================
check "routing layers" {
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set block_top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
    set high {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend high [$port getName]
                }
            }
        }
    }
    list [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [$block_top getName] eq "M7" && [llength $high] == 0}] \
        "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), database top layer [$block_top getName], [llength $high] signal pins above M7"
}

# ==========================================================================
# Power domains
# ==========================================================================
check "switched region" {
    set region [$block findRegion ERI]
    if {$region eq "NULL"} {
        error "no region ERI"
    }
    set boxes [lmap box [$region getBoundaries] {corners $box}]
    if {[llength $boxes] == 0} {
        error "region ERI has no boxes"
    }
    set wrong {}
    set inside_count 0
    set outside_count 0
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[physical_only $cell]} continue
        set name [$cell getName]
        if {![$cell isPlaced]} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [corners [$cell getBBox]]
        set inside 0
        set touching 0
        foreach region_box $boxes {
            if {[within $box $region_box]} {
                set inside 1
            }
            if {[overlaps $box $region_box]} {
                set touching 1
            }
        }
        set eri_name [string match u_eri.* $name]
        if {[$master isBlock]} {
            set switched $eri_name
        } else {
            set switched [is_switched $cell]
            if {$eri_name && !$switched} {
                lappend wrong "$name not in group ERI"
            }
            if {[string match u_aon.* $name] && $switched} {
                lappend wrong "$name of the always-on domain in group ERI"
            }
        }
        if {$switched && !$inside} {
            lappend wrong "$name outside the region"
        } elseif {!$switched && $touching} {
            lappend wrong "$name inside the region"
        } elseif {$switched} {
            incr inside_count
        } else {
            incr outside_count
        }
    }
    list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] cells misplaced, first [lrange $wrong 0 2]" : "$inside_count switched instances inside region ERI, $outside_count others outside"}]
}

# ==========================================================================
# Scan chains
# ==========================================================================
# chains, clock, domain
set scan_plan {
    {0 1 2 3 4 5 6 7} core_clk switched
    {8 9}             row_clk  always_on
    {10}              apb_clk  always_on
}

set chained [dict create]
set lengths [dict create]

foreach {indexes clock domain} $scan_plan {
    foreach index $indexes {
        check "scan chain $index" {
            set port [$block findBTerm "scan_in\[$index\]"]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "scan_in\[$index\] is not connected"
            }
            set net [$port getNet]
            set chain {}
            set wrong {}
            while 1 {
                lassign [fanout $net] loads ports
                set next {}
                foreach pin $loads {
                    if {[[$pin getMTerm] getName] eq "SI"} {
                        lappend next [$pin getInst]
                    }
                }
                if {[llength $next] == 0} break
                if {[llength $next] > 1} {
                    error "the chain forks after [llength $chain] flops"
                }
                set cell [lindex $next 0]
                if {[dict exists $chained [$cell getName]]} {
                    error "[$cell getName] is reached twice"
                }
                dict set chained [$cell getName] $index
                lappend chain $cell
                set net [[$cell findITerm QN] getNet]
            }
            if {[llength $chain] == 0} {
                error "no flop behind scan_in\[$index\]"
            }

            # end of the chain, at the port or through an always-on clamp
            set output "scan_out\[$index\]"
            set ending ""
            if {$output in $ports} {
                set ending "port"
            }
            foreach pin $loads {
                set cell [$pin getInst]
                if {[is_switched $cell]} continue
                set out [$cell getFirstOutput]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
                if {$output in [lindex [fanout [$out getNet]] 1]} {
                    set ending "clamp [$cell getName]"
                }
            }
            if {$ending eq ""} {
                lappend wrong "the last flop does not reach $output"
            } elseif {$domain eq "switched" && $ending eq "port"} {
                lappend wrong "$output is not clamped"
            }

            foreach cell $chain {
                set name [$cell getName]
                if {![string match SDFH* [[$cell getMaster] getName]]} {
                    lappend wrong "$name is no scan flop"
                }
                if {[source_port [$cell findITerm CLK]] ne $clock} {
                    lappend wrong "$name not on $clock"
                }
                if {[source_port [$cell findITerm SE]] ne "scan_en"} {
                    lappend wrong "$name SE not on scan_en"
                } elseif {[source_inversions [$cell findITerm SE]] % 2} {
                    lappend wrong "$name SE on scan_en inverted"
                }
                set cell_domain [expr {[is_switched $cell] && [string match u_eri.* $name] ? "switched" : "always_on"}]
                if {$cell_domain ne $domain} {
                    lappend wrong "$name in the $cell_domain domain"
                }
            }
            foreach end [list [lindex $chain 0] [lindex $chain end]] {
                if {[is_first_stage $end]} {
                    lappend wrong "[$end getName] is a first synchronizer stage at a chain end"
                }
            }
            dict set lengths $index [llength $chain]
            list [expr {[llength $wrong] == 0}] \
                [expr {[llength $wrong] ? "[llength $wrong] faults, first [lrange $wrong 0 2]" : "[llength $chain] flops on $clock, $domain domain, ends at $ending"}]
        }
    }
}

check "scan coverage" {
    set plain {}
    set unchained {}
    set flops 0
    set spare_flops 0
    foreach cell [$block getInsts] {
        if {![is_flop $cell]} continue
        if {[string match *.u_spare_* [$cell getName]]} {
            incr spare_flops
            continue
        }
        incr flops
        if {![string match SDFH* [[$cell getMaster] getName]]} {
            lappend plain [$cell getName]
        } elseif {![dict exists $chained [$cell getName]]} {
            lappend unchained [$cell getName]
        }
    }
    set spread {}
    foreach {indexes clock domain} $scan_plan {
        set counts {}
        foreach index $indexes {
            if {![dict exists $lengths $index]} {
                error "chain $index was not traced"
            }
            lappend counts [dict get $lengths $index]
        }
        set counts [lsort -integer $counts]
        lappend spread [expr {[lindex $counts end] - [lindex $counts 0]}]
    }
    set balanced [expr {[tcl::mathfunc::max {*}$spread] <= 1}]
    list [expr {$flops > 0 && [llength $plain] == 0 && [llength $unchained] == 0 && $balanced}] \
        "$flops flops, [llength $plain] without scan, [llength $unchained] outside the chains, length spread by clock [join $spread /], $spare_flops spare flops left out"
}

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
