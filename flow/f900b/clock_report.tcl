# ==========================================================================
# clock_report.tcl : register and macro clock arrivals by group
# ==========================================================================
# Reads CLOCK_DB, CLOCK_SPEF (optional; placement estimates without it) and
# CLOCK_SDC, and writes CLOCK_REPORT. For each clock and corner: the mean
# arrival at the registers, its spread, the budget's reference register as
# the flow picks it (nearest the mean at every corner) and as a one-corner
# session picks it, and the arrival of each group of port registers, the
# reset synchronizers and the macro clock pins against the mean.

# Without CLOCK_DB the report reads the session's design as it stands.
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
    source $::env(SCRIPTS_DIR)/load.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(CLOCK_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        foreach corner [sta::corners] {
            read_spef -corner [$corner name] $::env(CLOCK_SPEF)
        }
        set parasitics "[file tail $::env(CLOCK_SPEF)]"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    }
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
    set source_name [file tail $::env(CLOCK_DB)]
} else {
    set parasitics "the session's parasitics"
    set source_name [[ord::get_db_block] getName]
}
foreach name {CLOCK_REPORT} {
    if {![info exists ::env($name)]} {
        error "clock_report: $name is not set"
    }
}

set report [open $::env(CLOCK_REPORT) w]
proc say {line} {
    puts $::clock_report_file $line
    puts "clock_report: $line"
}
set ::clock_report_file $report
if {[info exists ::env(CLOCK_ARRIVALS)]} {
    set ::clock_report_arrivals [open $::env(CLOCK_ARRIVALS) w]
    puts $::clock_report_arrivals "clock\tcorner\tpin\tps"
}
say "$source_name, $parasitics, times in ps"

# ==========================================================================
# Register groups
# ==========================================================================
# Registers that capture data from an input port or launch to an output
# port without another register between. Clocks, resets, scan and test
# inputs reach every register and are left out.
set data_inputs [get_ports -quiet {qin_* row_in_* iout_ready apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set data_outputs [get_ports -quiet {qin_ready iout_valid iout_last iout_data* row_out_* apb_prdata* apb_pready apb_pslverr}]
set capture_regs {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq ""} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set capture_regs [get_full_name $cell] 1
    }
}
set launch_regs {}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set launch_regs [get_full_name $cell] 1
    }
}
say "[llength $data_inputs] data inputs reach [dict size $capture_regs] registers,\
 [llength $data_outputs] data outputs are reached from [dict size $launch_regs]"

# group name and instance pattern, first match wins
set groups {
    row_sync     {u_aon.u_row_rst_sync.*}
    row_in       {u_aon.u_row.stage1*}
    row_out      {u_aon.u_row.stage2*}
    qin          {u_eri.u_qin_unpack.*}
    iout         {u_eri.u_out_buf.*}
    apb          {u_aon.u_apb.*}
}

proc group_of {name} {
    foreach {group pattern} $::clock_report_groups {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    set port_in  [dict exists $::clock_report_capture $name]
    set port_out [dict exists $::clock_report_launch $name]
    if {$port_in} {
        return "other_in"
    }
    if {$port_out} {
        return "other_out"
    }
    return "core"
}
set ::clock_report_groups  $groups
set ::clock_report_capture $capture_regs
set ::clock_report_launch  $launch_regs

# ==========================================================================
# Arrivals by clock
# ==========================================================================
# The constraints' helper gives arrivals in the session's time unit (ps).
proc ps {time} {
    return [format %.1f $time]
}

# {corner time} of the rising clock edge at one pin
proc pin_arrival {pin clock} {
    set head "($clock ^) r "
    set found {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "clock_report: no $clock arrival at [get_full_name $pin] ($corner)"
        }
        dict set found $corner [expr {($early + $late) / 2}]
    }
    return $found
}

foreach clock {core_clk row_clk apb_clk} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict size $sinks]} {
        error "clock_report: no propagated arrivals on $clock"
    }
    set pins {}
    set means {}
    dict for {corner times} $sinks {
        dict set means $corner [::clock_arrival::mean $times]
        dict for {pin time} $times {
            dict set pins $pin $corner $time
        }
    }
    say ""
    say "clock $clock, [dict size $pins] registers"
    set reference [lindex [at_mean_arrival $clock] end]
    set reference_name [get_full_name $reference]

    dict for {corner mean} $means {
        set times {}
        set nearest ""
        set nearest_gap 1e9
        set by_group {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set time [dict get $corners $corner]
            lappend times $time
            set gap [expr {abs($time - $mean)}]
            set label [get_full_name $pin]
            if {$gap < $nearest_gap || ($gap == $nearest_gap && $label < $nearest)} {
                set nearest_gap $gap
                set nearest $label
            }
            dict lappend by_group [group_of [get_full_name [get_cells -of_objects $pin]]] $time
        }
        set reference_time [dict get [dict get $pins $reference] $corner]
        say [format "  %-5s mean %6s  min %6s  max %6s  models' mean %6s" $corner [ps $mean] \
            [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] \
            [ps [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]]
        say [format "  %-5s reference, all corners  %+6.1f  %s" $corner \
            [expr {$reference_time - $mean}] $reference_name]
        say [format "  %-5s reference, this corner  %+6.1f  %s" $corner $nearest_gap $nearest]
        set ranked [lsort -real -index 1 [lmap {pin corners} $pins {
            list [get_full_name $pin] [dict get $corners $corner]}]]
        foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
            say [format "  %-5s extreme    %+6.1f  %s" $corner [expr {[lindex $entry 1] - $mean}] [lindex $entry 0]]
        }
        foreach group [lsort [dict keys $by_group]] {
            set values [dict get $by_group $group]
            set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            say [format "  %-5s %-10s %5d  mean %+6.1f  min %+6.1f  max %+6.1f" $corner $group [llength $values] \
                [expr {$average - $mean}] \
                [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
                [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
        }
    }
    puts "clock_report_reference: $clock $reference_name"
    if {[info exists ::env(CLOCK_ARRIVALS)]} {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                puts $::clock_report_arrivals [format "%s\t%s\t%s\t%.3f" $clock $corner [get_full_name $pin] $time]
            }
        }
    }
}

# ==========================================================================
# Macro clock pins
# ==========================================================================
say ""
say "macro clock pins against the core_clk register mean"
set means {}
dict for {corner times} [::clock_arrival::sinks core_clk] {
    dict set means $corner [::clock_arrival::mean $times]
}
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set line [format "  %-36s" [get_full_name $pin]]
        dict for {corner time} [pin_arrival $pin core_clk] {
            append line [format "  %-5s %6s (%+6.1f)" $corner [ps $time] [expr {$time - [dict get $means $corner]}]]
        }
        say $line
    }
}
close $report
if {[info exists ::env(CLOCK_ARRIVALS)]} {
    close $::clock_report_arrivals
}
