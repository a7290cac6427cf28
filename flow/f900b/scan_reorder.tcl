# ==========================================================================
# scan_reorder.tcl : scan chains reordered by clock tree leaf
# ==========================================================================
# Runs in the post-tree hook ahead of timing repair, with the constraints
# read and the clocks propagated. The chain sets, the ports and the clamps
# are those of scan_stitch.tcl. Every stage still inverts, so the output
# sense follows the chain length.

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

namespace eval scan_reorder {
    # first chain, chain count, domain, clock
    variable chain_sets {
        0  8 switched  core_clk
        8  2 always_on row_clk
        10 1 always_on apb_clk
    }

    # At the fast corner, 35 ps from clock to QN less 9 ps of SI hold and
    # 8 ps of uncertainty leave 18 ps, most of which the flow's 7 ps hold
    # margin takes. A capture clock later than the launch clock by more
    # than about 10 ps therefore costs a hold buffer.
    variable corner     fast
    variable hold_limit 10.0
}

# ==========================================================================
# Cells and nets
# ==========================================================================
proc scan_reorder::master {cell} {
    return [[$cell getMaster] getName]
}

proc scan_reorder::is_flop {cell} {
    return [string match SDFH* [master $cell]]
}

proc scan_reorder::is_buffer {cell} {
    return [string match BUF* [master $cell]]
}

# Repair builds its repeaters from inverter pairs as well as buffers.
proc scan_reorder::is_repeater {cell} {
    return [regexp {^(BUF|INV)} [master $cell]]
}

proc scan_reorder::inversions {cell} {
    return [string match INV* [master $cell]]
}

proc scan_reorder::single_input {cell} {
    foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc scan_reorder::single_output {cell} {
    foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc scan_reorder::is_first_stage {cell} {
    return [regexp {_sync\.stage1(\$|$)} [$cell getName]]
}

proc scan_reorder::find_port {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_reorder: no port $name"
    }
    if {[$port getNet] eq "NULL"} {
        error "scan_reorder: port $name is not connected"
    }
    return $port
}

proc scan_reorder::output_net {block cell} {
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

proc scan_reorder::center {cell} {
    set box [$cell getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_reorder::pin_center {pin} {
    if {[string match *dbBTerm $pin]} {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [center [$pin getInst]]
}

# where a net is driven from, a cell or a port
proc scan_reorder::source_center {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [pin_center [lindex [$net getBTerms] 0]]
    }
    return [pin_center $driver]
}

# ==========================================================================
# Clock trees
# ==========================================================================
# clock port behind a flop, through buffers and clock gates
proc scan_reorder::clock_of {cell} {
    set net [[$cell findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[is_buffer $source]} {
            set net [[single_input $source] getNet]
        } elseif {[string match ICG* [master $source]]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# tree node that drives the clock input of a flop, buffer or clock gate
proc scan_reorder::tree_parent {cell} {
    if {[is_buffer $cell]} {
        set net [[single_input $cell] getNet]
    } else {
        set net [[$cell findITerm CLK] getNet]
    }
    foreach port [$net getBTerms] {
        return "port [$port getName]"
    }
    return [[[$net getFirstOutput] getInst] getName]
}

# Early and late arrival of the rising clock edge in ps, at the corner
# where shift hold is checked.
proc scan_reorder::arrival {pin clock} {
    variable corner
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "scan_reorder: no $clock arrival at [get_full_name $pin] at the $corner corner"
    }
    set scale [expr {[sta::time_ui_sta 1.0] * 1e12}]
    return [list [expr {$early * $scale}] [expr {$late * $scale}]]
}

proc scan_reorder::node_arrival {node clock} {
    if {[string match "port *" $node]} {
        return {0.0 0.0}
    }
    set cell [[ord::get_db_block] findInst $node]
    set pin [single_output $cell]
    return [arrival [get_pins "$node/[[$pin getMTerm] getName]"] $clock]
}

# Every flop of a set and every tree node above it: parent and depth of
# each node, the flops under each leaf, and the clock arrivals. The arrays
# live in the namespace, so that the ordering procs share them.
proc scan_reorder::build_tree {flops clock} {
    variable parent
    variable depth
    variable children
    variable leaf_flops
    variable early
    variable late
    array unset parent
    array unset depth
    array unset children
    array unset leaf_flops
    array unset early
    array unset late

    foreach cell $flops {
        set leaf [tree_parent $cell]
        lappend leaf_flops($leaf) $cell
        set node $leaf
        while {![info exists parent($node)] && ![string match "port *" $node]} {
            set above [tree_parent [[ord::get_db_block] findInst $node]]
            set parent($node) $above
            lappend children($above) $node
            set node $above
        }
        if {[string match "port *" $node]} {
            set parent($node) ""
        }
    }
    foreach node [array names parent] {
        set level 0
        for {set up $parent($node)} {$up ne ""} {set up $parent($up)} {
            incr level
        }
        set depth($node) $level
        lassign [node_arrival $node $clock] early($node) late($node)
    }
    foreach cell $flops {
        lassign [arrival [get_pins "[$cell getName]/CLK"] $clock] early($cell) late($cell)
    }
}

proc scan_reorder::leaf_of {cell} {
    return [tree_parent $cell]
}

proc scan_reorder::common_node {a b} {
    variable parent
    variable depth
    while {$depth($a) > $depth($b)} { set a $parent($a) }
    while {$depth($b) > $depth($a)} { set b $parent($b) }
    while {$a ne $b} {
        set a $parent($a)
        set b $parent($b)
    }
    return $a
}

# Hold skew of a link as the timer sees it: late capture less early launch,
# less the early to late spread at the last common node, which the timer
# credits back as common path pessimism. The arrivals come from the timer
# rather than from tree depth, because with the derates the unshared part
# of the two clock paths costs more hold than the mean skew between leaves.
proc scan_reorder::hold_skew {launch capture} {
    variable early
    variable late
    set common [common_node [leaf_of $launch] [leaf_of $capture]]
    return [expr {$late($capture) - $early($launch) - ($late($common) - $early($common))}]
}

# ==========================================================================
# Order
# ==========================================================================
# Flops under one node are visited together, depth first, so that most
# links stay on a leaf and most crossings join leaves of one parent, where
# the common path leaves little skew. At each node the next branch is the
# nearest one that holds from the current flop, else the nearest.
proc scan_reorder::branch_summary {node} {
    variable children
    variable leaf_flops
    variable summary
    variable late
    set count 0
    set x 0.0
    set y 0.0
    set latest -1e9
    if {[info exists leaf_flops($node)]} {
        foreach cell $leaf_flops($node) {
            lassign [center $cell] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            set latest [expr {max($latest, $late($cell))}]
            incr count
        }
    }
    if {[info exists children($node)]} {
        foreach child $children($node) {
            lassign [branch_summary $child] child_count child_x child_y child_latest
            set x [expr {$x + $child_x * $child_count}]
            set y [expr {$y + $child_y * $child_count}]
            set latest [expr {max($latest, $child_latest)}]
            incr count $child_count
        }
    }
    set summary($node) [list $count [expr {$x / $count}] [expr {$y / $count}] $latest]
    return $summary($node)
}

proc scan_reorder::visit {node} {
    variable children
    variable leaf_flops
    variable summary
    variable position
    variable order
    variable hold_limit
    variable early
    variable late

    set branches {}
    if {[info exists children($node)]} {
        set branches $children($node)
    }
    if {[info exists leaf_flops($node)]} {
        lappend branches "flops $node"
    }
    while {[llength $branches] > 0} {
        set best ""
        set best_safe 0
        set best_distance 0
        set previous [lindex $order end]
        foreach branch $branches {
            if {[string match "flops *" $branch]} {
                set owner [lindex $branch 1]
                set cells $leaf_flops($owner)
                set distance 1e18
                foreach cell $cells {
                    set distance [expr {min($distance, [distance $position [center $cell]])}]
                }
                set latest -1e9
                foreach cell $cells {
                    set latest [expr {max($latest, $late($cell))}]
                }
                set top $owner
            } else {
                lassign $summary($branch) count x y latest
                set distance [distance $position [list $x $y]]
                set top $branch
            }
            set safe 1
            if {$previous ne ""} {
                set common [common_node [leaf_of $previous] $top]
                set skew [expr {$latest - $early($previous) - ($late($common) - $early($common))}]
                set safe [expr {$skew <= $hold_limit}]
            }
            if {$best eq "" || $safe > $best_safe || ($safe == $best_safe && $distance < $best_distance)} {
                set best $branch
                set best_safe $safe
                set best_distance $distance
            }
        }
        set branches [lsearch -all -inline -exact -not $branches $best]
        if {[string match "flops *" $best]} {
            walk_flops $leaf_flops([lindex $best 1])
        } else {
            visit $best
        }
    }
}

# nearest neighbour path through the flops of one leaf
proc scan_reorder::walk_flops {cells} {
    variable position
    variable order
    set points {}
    foreach cell $cells {
        lappend points [list $cell [center $cell]]
    }
    while {[llength $points] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach point $points {
            set distance [distance $position [lindex $point 1]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] cell position
        lappend order $cell
        set points [lreplace $points $best $best]
    }
}

# A first synchronizer stage is swapped with the nearest other flop
# whenever it lands on either end of a chain.
proc scan_reorder::clear_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {![is_first_stage [lindex $chain $end]]} continue
        for {set other [expr {$end + $step}]} {$other >= 0 && $other <= $last} {incr other $step} {
            if {![is_first_stage [lindex $chain $other]]} break
        }
        if {$other < 0 || $other > $last} {
            error "scan_reorder: a chain of first synchronizer stages only"
        }
        set moved [lindex $chain $end]
        lset chain $end [lindex $chain $other]
        lset chain $other $moved
    }
    return $chain
}

# ==========================================================================
# Chain ends
# ==========================================================================
# scan inputs reached from a net through repeaters: {pin inversions}
proc scan_reorder::reach {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set cell [$pin getInst]
            if {[is_flop $cell] && [[$pin getMTerm] getName] eq "SI"} {
                lappend found [list $pin $inverted]
            } elseif {[is_repeater $cell]} {
                set output [[single_output $cell] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inverted + [inversions $cell]}]]
                }
            }
        }
    }
    return $found
}

# first cell that is no repeater, back from a pin: {cell inversions}
proc scan_reorder::source_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list NULL $inverted]
        }
        set cell [$driver getInst]
        if {![is_repeater $cell]} {
            return [list $cell $inverted]
        }
        incr inverted [inversions $cell]
        set net [[single_input $cell] getNet]
    }
    return [list NULL $inverted]
}

# A port path is the run of repeaters back from the port that serve it
# alone. Returns the pin at its start, the port itself without repeaters,
# and the inversions along it.
proc scan_reorder::port_path {port} {
    set sink $port
    set inverted 0
    while 1 {
        set net [$sink getNet]
        set loads [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads != 1 || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return [list $sink $inverted]
        }
        incr inverted [inversions [$driver getInst]]
        set sink [single_input [$driver getInst]]
    }
}

# Buffers and inverters left driving nothing are removed, back along the
# path; dont_touch cells (the spares) stay.
proc scan_reorder::remove_unloaded {block name} {
    set removed 0
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} break
        set driver NULL
        set loaded 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            } else {
                set loaded 1
            }
        }
        if {$loaded} break
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            break
        }
        set cell [$driver getInst]
        if {![is_repeater $cell] || [$cell isDoNotTouch]} break
        set next [[single_input $cell] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

# ==========================================================================
# Figures
# ==========================================================================
# span in um, leaf crossings and late captures of one chain
proc scan_reorder::figures {chain} {
    variable hold_limit
    set span 0
    set crossings 0
    set late_links 0
    set previous ""
    foreach cell $chain {
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$cell getLocation] x1 y1
            incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {[leaf_of $previous] ne [leaf_of $cell]} {
                incr crossings
            }
            if {[hold_skew $previous $cell] > $hold_limit} {
                incr late_links
            }
        }
        set previous $cell
    }
    set span [expr {round($span / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
    return [list $span $crossings $late_links]
}

# ==========================================================================
# Reorder
# ==========================================================================
proc scan_reorder::run {} {
    variable chain_sets
    variable corner
    variable hold_limit
    variable position
    variable order

    set block [ord::get_db_block]
    if {$corner ni [lmap scene [sta::scenes] {$scene name}]} {
        error "scan_reorder: no $corner corner in the timer"
    }

    # The hook may run before the constraints are read again with the trees
    # propagated, so the clocks are propagated here. The parasitics are
    # estimated again because leaves may have been added since the tree
    # builder estimated them.
    foreach {first count domain clock} $chain_sets {
        set timer_clock [get_clocks -quiet $clock]
        if {$timer_clock eq ""} {
            error "scan_reorder: no clock $clock in the timer"
        }
        if {![$timer_clock is_propagated]} {
            set_propagated_clock $timer_clock
        }
    }
    estimate_parasitics -placement

    # Flops by domain and clock
    set flops [dict create]
    set stray {}
    foreach cell [$block getInsts] {
        if {![is_flop $cell]} continue
        set domain [expr {[is_eri_inst $cell] ? "switched" : "always_on"}]
        set clock [clock_of $cell]
        if {$clock eq ""} {
            lappend stray "[$cell getName] (no clock port)"
            continue
        }
        dict lappend flops "$domain $clock" $cell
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
        error "scan_reorder: flops that no chain takes: [join [lrange $stray 0 9] {, }]"
    }

    # Present chains
    # Each chain is walked from its port to its end, so that the head net,
    # the end pin and the old order are known, and every flop of a set must
    # be on exactly one chain of that set.
    set chains [dict create]
    set summary_lines {}
    set report_lines {}

    set total_chains 0
    foreach {first count domain clock} $chain_sets {
        incr total_chains $count
    }
    if {[$block findBTerm "scan_in\[$total_chains\]"] ne "NULL"} {
        error "scan_reorder: more scan_in ports than the $total_chains chains of the sets"
    }

    foreach {first count domain clock} $chain_sets {
        if {![dict exists $flops "$domain $clock"]} {
            error "scan_reorder: no $domain flops on $clock"
        }
        set cells [dict get $flops "$domain $clock"]
        set members [dict create]
        foreach cell $cells {
            dict set members [$cell getName] ""
        }
        build_tree $cells $clock

        set heads {}
        set tails {}
        set old_orders {}
        for {set index $first} {$index < $first + $count} {incr index} {
            set port [find_port $block "scan_in\[$index\]"]
            set found [reach [$port getNet]]
            if {[llength $found] != 1} {
                error "scan_reorder: scan_in\[$index\] reaches [llength $found] scan inputs"
            }
            lassign [lindex $found 0] pin inverted
            if {$inverted % 2} {
                error "scan_reorder: scan_in\[$index\] reaches its chain through an odd number of inverters"
            }
            set head_net [$pin getNet]

            set old_order {}
            while {$pin ne ""} {
                set cell [$pin getInst]
                set name [$cell getName]
                if {![dict exists $members $name]} {
                    error "scan_reorder: chain $index passes $name, which is not a $domain flop on $clock"
                }
                if {[dict get $members $name] ne ""} {
                    error "scan_reorder: $name on chains [dict get $members $name] and $index"
                }
                dict set members $name $index
                lappend old_order $cell
                set found [reach [[$cell findITerm QN] getNet]]
                if {[llength $found] > 1} {
                    error "scan_reorder: $name drives [llength $found] scan inputs"
                }
                set pin [lindex $found 0 0]
            }
            set last [lindex $old_order end]

            set port [find_port $block "scan_out\[$index\]"]
            if {$domain eq "switched"} {
                # the clamp input that scan_stitch.tcl took for the chain
                lassign [source_of [$port getNet]] clamp inverted
                if {$clamp eq "NULL" || [is_flop $clamp]} {
                    error "scan_reorder: scan_out\[$index\] is not driven through a clamp"
                }
                set tail NULL
                foreach pin [$clamp getITerms] {
                    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
                    if {[lindex [source_of [$pin getNet]] 0] eq $last} {
                        set tail $pin
                    }
                }
                if {$tail eq "NULL"} {
                    error "scan_reorder: no input of [$clamp getName] comes from [$last getName], the end of chain $index"
                }
                set tail_label "clamp [$clamp getName]"
            } else {
                # the port path, from the buffer that serves the port alone
                lassign [port_path $port] tail inverted
                if {$inverted % 2} {
                    error "scan_reorder: scan_out\[$index\] has an odd number of inverters on its own path"
                }
                if {[lindex [source_of [$tail getNet]] 0] ne $last} {
                    error "scan_reorder: scan_out\[$index\] is not driven from [$last getName], the end of chain $index"
                }
                set tail_label ""
            }
            lappend heads $head_net
            lappend tails [list $tail $tail_label]
            lappend old_orders $old_order
        }
        dict for {name index} $members {
            if {$index eq ""} {
                error "scan_reorder: $name is on no chain of $domain $clock"
            }
        }

        # Order and cut
        set position [source_center [lindex $heads 0]]
        set order {}
        set root "port $clock"
        branch_summary $root
        visit $root
        if {[llength $order] != [llength $cells]} {
            error "scan_reorder: [llength $order] of [llength $cells] flops ordered on $clock"
        }

        set pieces {}
        set total [llength $order]
        set start 0
        for {set piece 0} {$piece < $count} {incr piece} {
            set length [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
            lappend pieces [lrange $order $start [expr {$start + $length - 1}]]
            incr start $length
        }

        # Each piece goes to the chain whose port path ends nearest to it,
        # cheapest pair first.
        set costs {}
        for {set piece 0} {$piece < $count} {incr piece} {
            set first_point [center [lindex $pieces $piece 0]]
            set last_point [center [lindex $pieces $piece end]]
            for {set chain 0} {$chain < $count} {incr chain} {
                set from [source_center [lindex $heads $chain]]
                set to [pin_center [lindex $tails $chain 0]]
                lappend costs [list [expr {[distance $from $first_point] + [distance $last_point $to]}] $piece $chain]
            }
        }
        set assigned [dict create]
        set taken [dict create]
        foreach entry [lsort -real -index 0 $costs] {
            lassign $entry cost piece chain
            if {[dict exists $assigned $piece] || [dict exists $taken $chain]} continue
            dict set assigned $piece $chain
            dict set taken $chain $piece
        }

        for {set chain 0} {$chain < $count} {incr chain} {
            set index [expr {$first + $chain}]
            set new_order [clear_ends [lindex $pieces [dict get $taken $chain]]]
            dict set chains $index [list $clock $domain [lindex $heads $chain] \
                {*}[lindex $tails $chain] [lindex $old_orders $chain] $new_order]
        }

        # Figures need this set's tree, so they are taken before the next set
        for {set index $first} {$index < $first + $count} {incr index} {
            lassign [dict get $chains $index] clock domain head_net tail tail_label old_order new_order
            lassign [figures $old_order] old_span old_crossings old_late
            lassign [figures $new_order] new_span new_crossings new_late
            dict lappend chains $index [list $old_span $old_crossings $old_late $new_span $new_crossings $new_late]
        }
    }

    # ======================================================================
    # Stitch
    # ======================================================================
    # The border nets are held against repair, and the chain ends cross the
    # border at the clamps, so every net that changes is released first.
    # After the stitch the border is held where it now runs, and any other
    # hold is put back as it was.
    set held 0
    set kept {}
    set changed {}
    dict for {index entry} $chains {
        lassign $entry clock domain head_net tail tail_label old_order new_order
        lappend changed [[$tail getNet] getName] [$head_net getName]
        foreach cell $old_order {
            lappend changed [[[$cell findITerm SI] getNet] getName] [[output_net $block $cell] getName]
        }
    }
    set changed [lsort -unique $changed]
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net isDoNotTouch]} {
            if {[boundary_net $net]} {
                set held 1
            } else {
                lappend kept $name
            }
            $net setDoNotTouch 0
        }
    }

    set old_nets {}
    dict for {index entry} $chains {
        lassign $entry clock domain head_net tail tail_label old_order new_order
        lappend old_nets [[$tail getNet] getName]
        $tail disconnect
        foreach cell $old_order {
            set pin [$cell findITerm SI]
            lappend old_nets [[$pin getNet] getName]
            $pin disconnect
        }
    }

    dict for {index entry} $chains {
        lassign $entry clock domain head_net tail tail_label old_order new_order
        set previous $head_net
        foreach cell $new_order {
            [$cell findITerm SI] connect $previous
            set previous [output_net $block $cell]
        }
        $tail connect $previous
    }

    set removed 0
    foreach name [lsort -unique $old_nets] {
        incr removed [remove_unloaded $block $name]
    }

    set border 0
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {$held && [boundary_net $net]} {
            $net setDoNotTouch 1
            incr border
        } elseif {$name in $kept} {
            $net setDoNotTouch 1
        }
    }

    # ======================================================================
    # Report
    # ======================================================================
    set totals {0 0 0 0 0 0}
    dict for {index entry} $chains {
        lassign $entry clock domain head_net tail tail_label old_order new_order figures
        lassign $figures old_span old_crossings old_late new_span new_crossings new_late
        set length [llength $new_order]
        set parity [expr {$length % 2 ? "inverted" : "true"}]
        lappend summary_lines [format "%-6s %-9s %-10s %7d %9d  %s" $index $clock $domain $length $new_span $parity]
        lappend report_lines "" "chain $index" "  scan_in\[$index\]"
        foreach cell $new_order {
            lappend report_lines "  [$cell getName]"
        }
        if {$tail_label ne ""} {
            lappend report_lines "  $tail_label"
        }
        lappend report_lines "  scan_out\[$index\]"
        puts "scan_reorder: chain $index, $length flops on $clock ($domain), $new_span um between flops, output $parity"
        puts "scan_reorder: chain $index, $new_crossings leaf crossings, $new_late links late by more than $hold_limit ps\
              (before: $old_crossings, $old_late, $old_span um)"
        set totals [lmap sum $totals value $figures {expr {$sum + $value}}]
    }
    lassign $totals old_span old_crossings old_late new_span new_crossings new_late
    puts "scan_reorder: span $old_span um before, $new_span um after"
    puts "scan_reorder: leaf crossings $old_crossings before, $new_crossings after;\
          links late by more than $hold_limit ps $old_late before, $new_late after"
    puts "scan_reorder: $removed repeaters removed from the old links, $border border nets held"

    set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
    puts $report [format "%-6s %-9s %-10s %7s %9s  %s" chain clock domain length "span (um)" output]
    puts $report [join $summary_lines \n]
    puts $report [join $report_lines \n]
    close $report
}

scan_reorder::run
