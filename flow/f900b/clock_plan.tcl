# ==========================================================================
# clock_plan.tcl : macro clock plan behind the trees
# ==========================================================================
# Sourced after the trees are built and before timing repair. Times are
# read with placement parasitics.

namespace eval clock_plan {
    variable block [ord::get_db_block]
    variable created 0
}

proc clock_plan::driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock_plan: nothing drives [$net getName]"
    }
    return [$driver getInst]
}

proc clock_plan::input_net {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock_plan: [$buffer getName] has no input"
}

# buffers between the clock port and the net
proc clock_plan::depth {net} {
    set depth 0
    while {[$net getFirstOutput] ne "NULL"} {
        set net [clock_plan::input_net [[$net getFirstOutput] getInst]]
        incr depth
    }
    return $depth
}

proc clock_plan::is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# A new buffer of the given master on the source net drives the sinks
# instead of their current net. It stands at the centre of the sinks, or
# beside the source net's driver where the sinks are far away, so that the
# long wire hangs on the new buffer and not on the tree above.
proc clock_plan::new_leaf {sinks source master name {near sinks}} {
    variable block
    variable created
    set xs 0
    set ys 0
    set count 0
    if {$near eq "driver" && [$source getFirstOutput] ne "NULL"} {
        set places [list [[$source getFirstOutput] getInst]]
    } else {
        set places [lmap iterm $sinks {$iterm getInst}]
    }
    foreach inst $places {
        set box [$inst getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock_plan: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    incr created
    return $inst
}

# ==========================================================================
# Macro clocks
# ==========================================================================
# A macro holds its inputs for 50 ps, so each macro's clock gate is given
# a buffer of its own on a higher net of the tree, the lowest net at which
# the macro clock arrives at least 25 ps before the register mean at FF.
# The output buffers keep the grade's late clock, which iout_ready's setup
# into their gates needs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_plan::arrival {pin {corner fast}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_plan: no core_clk arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {($early + $late) / 2 * [sta::time_ui_sta 1.0] * 1e12}]
}

set plan_sum 0.0
set plan_count 0
foreach inst [$clock_plan::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_eri.* [$inst getName]]} continue
    set plan_sum [expr {$plan_sum + [clock_plan::arrival [get_pins [$inst getName]/CLK]]}]
    incr plan_count
}
set plan_mean [expr {$plan_sum / $plan_count}]
set plan_target [expr {$plan_mean - 25.0}]
puts [format "clock_plan: core_clk register mean %.1f ps at FF over %d registers, macro target %.1f ps" \
    $plan_mean $plan_count $plan_target]

set plan_gates {}
foreach inst [$clock_plan::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set source [clock_plan::driver_of [$iterm getNet]]
        while {[clock_plan::is_buffer $source]} {
            set source [clock_plan::driver_of [clock_plan::input_net $source]]
        }
        if {![string match ICG* [[$source getMaster] getName]]} {
            error "clock_plan: [$inst getName] is clocked by [$source getName], not a clock gate"
        }
        if {![dict exists $plan_gates [$source getName]]} {
            dict set plan_gates [$source getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Each gate tries a buffer on each net above its leaf, up to the net that
# the clock port drives, in three sizes. The trial nearest the target
# but not later is kept, else the earliest, or none where no trial beats
# the gate's own leaf.
proc clock_plan::drop_buffer {buffer gate_pin leaf_net} {
    set net [[$buffer findITerm Y] getNet]
    $gate_pin disconnect
    $gate_pin connect $leaf_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# The models' earliest clock arrival counts the macro clock pins, so no
# macro clock may come before the earliest one of the builder's tree, at
# either corner; the chip's trees were balanced to that model.
set plan_floor {}
foreach corner {fast slow} {
    set earliest 1e9
    dict for {gate pin_name} $plan_gates {
        set earliest [expr {min($earliest, [clock_plan::arrival [get_pins $pin_name] $corner])}]
    }
    dict set plan_floor $corner $earliest
}
puts [format "clock_plan: earliest macro clock %.1f ps at FF and %.1f ps at SS" \
    [dict get $plan_floor fast] [dict get $plan_floor slow]]
set ::plan_floor $plan_floor

proc clock_plan::above_floor {pin} {
    foreach corner {fast slow} {
        if {[clock_plan::arrival $pin $corner] < [dict get $::plan_floor $corner] - 0.5} {
            return 0
        }
    }
    return 1
}

# Buffers of the tree that clock macro gates alone are sized first, each
# to the size that clocks its macros earliest, from the trunk down.
proc clock_plan::sinks_below {inst} {
    set found {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[clock_plan::is_buffer $sink]} {
            lappend found {*}[clock_plan::sinks_below $sink]
        } else {
            lappend found $sink
        }
    }
    return $found
}

# A net is open to the plan where every sink below it is a macro gate of
# the plan, so that no register's clock moves. The flow sources this file
# inside a procedure, so the procedures read the gates as a global.
proc clock_plan::gates_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[clock_plan::is_buffer $sink]} {
            if {![clock_plan::gates_only [[$sink findITerm Y] getNet]]} {
                return 0
            }
        } elseif {![dict exists $::plan_gates [$sink getName]] || [string match u_eri.u_obuf* [$sink getName]]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

set plan_branches {}
foreach gate [dict keys $plan_gates] {
    if {[string match u_eri.u_obuf* $gate]} continue
    set net [[[$clock_plan::block findInst $gate] findITerm CLK] getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set buffer [[$net getFirstOutput] getInst]
        if {![clock_plan::is_buffer $buffer]} break
        set others 0
        foreach sink [clock_plan::sinks_below $buffer] {
            if {![dict exists $plan_gates [$sink getName]] || [string match u_eri.u_obuf* [$sink getName]]} {
                incr others
            }
        }
        if {$others > 0} break
        dict set plan_branches [$buffer getName] [clock_plan::depth $net]
        set net [clock_plan::input_net $buffer]
    }
}
set ::plan_gates $plan_gates
set ::plan_branches $plan_branches
foreach name [lsort -command {apply {{a b} {
        expr {[dict get $::plan_branches $a] - [dict get $::plan_branches $b]}}}} [dict keys $plan_branches]] {
    set buffer [$clock_plan::block findInst $name]
    set pins {}
    foreach gate [clock_plan::sinks_below $buffer] {
        lappend pins [get_pins [dict get $plan_gates [$gate getName]]]
    }
    set original [[$buffer getMaster] getName]
    set best {}
    foreach master [list $original BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R] {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [clock_plan::arrival $pin]}]
        }
        set average [expr {$total / [llength $pins]}]
        set floor_kept 1
        foreach pin $pins {
            if {![clock_plan::above_floor $pin]} {
                set floor_kept 0
            }
        }
        if {$master eq $original || ($floor_kept && ($best eq "" || $average < [lindex $best 0] - 0.5))} {
            if {$best eq "" || $average < [lindex $best 0] - 0.5} {
                set best [list $average $master]
            }
        }
        if {$master eq $original} {
            set before $average
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    puts [format "clock_plan: %-28s %-20s -> %-20s %d macro clocks %7.1f -> %7.1f ps at FF" \
        $name $original [lindex $best 1] [llength $pins] $before [lindex $best 0]]
}
estimate_parasitics -placement

set plan_chosen {}
foreach gate [lsort [dict keys $plan_gates]] {
    if {[string match u_eri.u_obuf* $gate]} continue
    set macro_pin [get_pins [dict get $plan_gates $gate]]
    set gate_pin [[$clock_plan::block findInst $gate] findITerm CLK]
    set leaf_net [$gate_pin getNet]
    set before [clock_plan::arrival $macro_pin]
    set trials {}
    set source [clock_plan::driver_of $leaf_net]
    set level 0
    while {$before > $plan_target && [clock_plan::is_buffer $source]} {
        set net [clock_plan::input_net $source]
        if {![clock_plan::gates_only $net]} break
        incr level
        foreach master {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
            set buffer [clock_plan::new_leaf [list $gate_pin] $net $master clock_plan_trial driver]
            estimate_parasitics -placement
            if {[clock_plan::above_floor $macro_pin]} {
                lappend trials [list [clock_plan::arrival $macro_pin] $level [$net getName] $master]
            }
            clock_plan::drop_buffer $buffer $gate_pin $leaf_net
        }
        set source [[$net getFirstOutput] getInst]
    }
    set chosen {}
    foreach trial [lsort -real -decreasing -index 0 $trials] {
        if {[lindex $trial 0] <= $plan_target} {
            set chosen $trial
            break
        }
    }
    if {$chosen eq "" && [llength $trials] > 0} {
        set chosen [lindex [lsort -real -index 0 $trials] 0]
    }
    if {$chosen ne "" && [lindex $chosen 0] < $before - 2.0} {
        dict lappend plan_chosen [lindex $chosen 2] [list $gate [lindex $chosen 3] $before [lindex $chosen 1]]
    } else {
        puts [format "clock_plan: %-45s %7.1f ps at FF (%+.1f against the mean), kept on its leaf" \
            $gate $before [expr {$before - $plan_mean}]]
    }
}

# Each gate gets its own buffer.
set plan_index 0
dict for {net_name entries} $plan_chosen {
    foreach entry $entries {
        lassign $entry gate master
        clock_plan::new_leaf [list [[$clock_plan::block findInst $gate] findITerm CLK]] \
            [$clock_plan::block findNet $net_name] $master clock_plan_macro_$plan_index driver
        incr plan_index
    }
}
estimate_parasitics -placement
dict for {net_name entries} $plan_chosen {
    foreach entry $entries {
        lassign $entry gate master before level
        set arrival [clock_plan::arrival [get_pins [dict get $plan_gates $gate]]]
        puts [format "clock_plan: %-45s %7.1f -> %7.1f ps at FF (%+.1f against the mean), %d levels up on %s" \
            $gate $before $arrival [expr {$arrival - $plan_mean}] $level $net_name]
    }
}
set plan_sum 0.0
foreach inst [$clock_plan::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_eri.* [$inst getName]]} continue
    set plan_sum [expr {$plan_sum + [clock_plan::arrival [get_pins [$inst getName]/CLK]]}]
}
puts [format "clock_plan: %d buffers on %d nets; core_clk register mean %.1f ps at FF, %+.1f ps by the plan" \
    $plan_index [dict size $plan_chosen] [expr {$plan_sum / $plan_count}] [expr {$plan_sum / $plan_count - $plan_mean}]]
