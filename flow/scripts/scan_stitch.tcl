# ==========================================================================
# scan_stitch.tcl : eleven scan chains stitched by placement
# ==========================================================================
# Every stage inverts, because the scan flop has a QN output only. The ERI
# chains end at the inputs of their scan_out clamps, which the RTL ties low,
# and the always-on chains drive their ports directly.

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

namespace eval scan {}

proc scan::is_buffer {cell} {
    return [string match BUF* [[$cell getMaster] getName]]
}

proc scan::is_tie {cell} {
    return [string match TIE* [[$cell getMaster] getName]]
}

proc scan::single_input {cell} {
    foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
            return $pin
        }
    }
    return NULL
}

# clock port behind a flop, through buffers and clock gates
proc scan::clock_of {cell} {
    set net [[$cell findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[scan::is_buffer $source]} {
            set net [[scan::single_input $source] getNet]
        } elseif {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

proc scan::is_first_stage {cell} {
    return [regexp {_sync\.stage1(\$|$)} [$cell getName]]
}

proc scan::port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc scan::output_net {block cell} {
    set pin [$cell findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set index 0
        while {[$block findNet scan_link_$index] ne "NULL"} {
            incr index
        }
        set net [odb::dbNet_create $block scan_link_$index]
        $pin connect $net
    }
    return $net
}

# Stripes run across the longer side of the set's bounding box. A stripe
# width of sqrt(3 A / n) gives the shortest serpentine through n points.
proc scan::serpentine {cells} {
    set points {}
    foreach cell $cells {
        set box [$cell getBBox]
        lappend points [list $cell \
            [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set x0 [lindex $xs 0]
    set y0 [lindex $ys 0]
    set width  [expr {max([lindex $xs end] - $x0, 1)}]
    set height [expr {max([lindex $ys end] - $y0, 1)}]
    set pitch  [expr {max(sqrt(3.0 * $width * $height / [llength $cells]), 1.0)}]

    set keyed {}
    foreach point $points {
        lassign $point cell x y
        if {$width >= $height} {
            set stripe [expr {int(($x - $x0) / $pitch)}]
            set along $y
        } else {
            set stripe [expr {int(($y - $y0) / $pitch)}]
            set along $x
        }
        if {$stripe % 2} {
            set along [expr {-$along}]
        }
        lappend keyed [list $stripe $along [$cell getName] $cell]
    }
    set keyed [lsort -dictionary -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 3}]
}

# A first synchronizer stage is swapped with the nearest other flop
# whenever it lands on either end of a chain.
proc scan::clear_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {![scan::is_first_stage [lindex $chain $end]]} continue
        for {set other [expr {$end + $step}]} {$other >= 0 && $other <= $last} {incr other $step} {
            if {![scan::is_first_stage [lindex $chain $other]]} break
        }
        if {$other < 0 || $other > $last} {
            error "scan: a chain of first synchronizer stages only"
        }
        set moved [lindex $chain $end]
        lset chain $end [lindex $chain $other]
        lset chain $other $moved
    }
    return $chain
}

# first non-buffer driver back from a port
proc scan::port_source {port} {
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan::is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[scan::single_input [$driver getInst]] getNet]
    }
    return NULL
}

# Ties and buffers left driving nothing are removed, back along the path.
proc scan::remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} return
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            } else {
                return
            }
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set cell [$driver getInst]
        if {[scan::is_tie $cell]} {
            set next NULL
        } elseif {[scan::is_buffer $cell]} {
            set next [[scan::single_input $cell] getNet]
        } else {
            return
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

set block [ord::get_db_block]

# ==========================================================================
# Flops by domain and clock
# ==========================================================================
set flops [dict create]
set stray {}
foreach cell [$block getInsts] {
    if {![string match SDFH* [[$cell getMaster] getName]]} continue
    set domain [expr {[is_eri_inst $cell] ? "switched" : "always_on"}]
    set clock [scan::clock_of $cell]
    if {$clock eq ""} {
        lappend stray "[$cell getName] (no clock port)"
        continue
    }
    dict lappend flops "$domain $clock" $cell
}

# first chain, chain count, domain, clock
set chain_sets {
    0  8 switched  core_clk
    8  2 always_on row_clk
    10 1 always_on apb_clk
}

foreach key [dict keys $flops] {
    set known 0
    foreach {first count domain clock} $chain_sets {
        if {$key eq "$domain $clock"} {
            set known 1
        }
    }
    if {!$known} {
        lappend stray "[llength [dict get $flops $key]] flops in $key"
    }
}
if {[llength $stray] > 0} {
    error "scan: flops that no chain takes: [join [lrange $stray 0 9] {, }]"
}

# ==========================================================================
# Order and cut
# ==========================================================================
set chains [dict create]
foreach {first count domain clock} $chain_sets {
    if {![dict exists $flops "$domain $clock"]} {
        error "scan: no $domain flops on $clock"
    }
    set order [scan::serpentine [dict get $flops "$domain $clock"]]
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set chain [lrange $order $start [expr {$start + $length - 1}]]
        dict set chains [expr {$first + $index}] [list $clock $domain [scan::clear_ends $chain]]
        incr start $length
    }
}

# ==========================================================================
# Stitch
# ==========================================================================
set scan_en [scan::port_net $block scan_en]
set report_lines {}
set summary_lines {}

dict for {index entry} $chains {
    lassign $entry clock domain chain
    set previous [scan::port_net $block "scan_in\[$index\]"]
    set span 0
    set last_location {}
    foreach cell $chain {
        [$cell findITerm SE] connect $scan_en
        [$cell findITerm SI] connect $previous
        set previous [scan::output_net $block $cell]
        set location [$cell getLocation]
        if {[llength $last_location] > 0} {
            incr span [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
    }
    set span [expr {round($span / double([$block getDbUnitsPerMicron]))}]

    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "scan: no port scan_out\[$index\]"
    }
    set source [scan::port_source $port]
    if {$source eq "NULL"} {
        error "scan: nothing drives scan_out\[$index\]"
    }
    set source_cell [$source getInst]
    set tail {}
    if {$domain eq "switched"} {
        # the clamp input that the RTL ties low, possibly through buffers
        # that the border hold kept; they go with the tie once unloaded
        set tied NULL
        foreach pin [$source_cell getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set driver [[$pin getNet] getFirstOutput]
            while {$driver ne "NULL" && [scan::is_buffer [$driver getInst]]
                   && [llength [[$driver getNet] getITerms]] == 2} {
                set input [scan::single_input [$driver getInst]]
                set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
            }
            if {$driver ne "NULL" && [scan::is_tie [$driver getInst]]} {
                set tied $pin
            }
        }
        if {$tied eq "NULL"} {
            error "scan: scan_out\[$index\] has no tied clamp input at [$source_cell getName]"
        }
        set old_net [$tied getNet]
        $tied disconnect
        $tied connect $previous
        lappend tail "clamp [$source_cell getName]"
    } else {
        if {![scan::is_tie $source_cell]} {
            error "scan: scan_out\[$index\] is driven by [$source_cell getName], not by a tie"
        }
        set old_net [$port getNet]
        $port connect $previous
        if {[$old_net getName] eq [$port getName]} {
            $old_net rename "[string map {[ _ ] {}} [$port getName]]_tie"
        }
    }
    scan::remove_unloaded $old_net

    set length [llength $chain]
    set parity [expr {$length % 2 ? "inverted" : "true"}]
    lappend summary_lines [format "%-6s %-9s %-10s %7d %9d  %s" $index $clock $domain $length $span $parity]
    lappend report_lines "" "chain $index" "  scan_in\[$index\]"
    foreach cell $chain {
        lappend report_lines "  [$cell getName]"
    }
    foreach line $tail {
        lappend report_lines "  $line"
    }
    lappend report_lines "  scan_out\[$index\]"
    puts "scan: chain $index, $length flops on $clock ($domain), $span um between flops, output $parity"
}

# ==========================================================================
# Report
# ==========================================================================
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report [format "%-6s %-9s %-10s %7s %9s  %s" chain clock domain length "span (um)" output]
puts $report [join $summary_lines \n]
puts $report [join $report_lines \n]
close $report
