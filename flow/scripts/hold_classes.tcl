# ==========================================================================
# hold_classes.tcl : hold buffers of a routed block, classed by path
# ==========================================================================
# Reads HOLD_DB, HOLD_SPEF and HOLD_SDC (the flow's final database, its
# parasitics and the project constraints by default). The mode comes from
# SIGNOFF_MODE as in sign-off, and without it the flow's own mode applies,
# which is the one the hold repair worked in. HOLD_REPORT names the file
# that lists every chain.

source $::env(SCRIPTS_DIR)/load.tcl

set hold_db     [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set hold_spef   [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set hold_sdc    [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $::env(ERI_SDC_FILE)}]
set hold_report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$::env(REPORTS_DIR)/hold_classes.rpt"}]
set hold_corner fast

set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

foreach path [list $hold_db $hold_spef $hold_sdc] {
    if {![file exists $path]} {
        verdict inputs 0 "missing $path"
        exit 1
    }
}

# ==========================================================================
# Database, parasitics and constraints
# ==========================================================================
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $hold_db
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $hold_spef
}

# Port delays count from the mean clock arrival, which the constraints
# take from the built trees only when told that they exist.
set ::clock_tree_built 1
read_sdc $hold_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set mode  [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts "hold_classes: [file tail $hold_db], mode $mode, hold at the $hold_corner corner"

# ==========================================================================
# Evidence of each class
# ==========================================================================
# A class whose evidence is missing cannot be told from the others, so its
# buffers would land in another class unseen. Each must be found.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![string match */* $name] || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0} {
        incr unannotated
    }
}
verdict "parasitics" [expr {$unannotated == 0}] "$unannotated loaded drivers without parasitics"

set missing {}
foreach name {core_clk row_clk apb_clk} {
    if {[get_clocks -quiet $name] eq ""} {
        lappend missing $name
    }
}
verdict "clocks" [expr {[llength $missing] == 0}] "missing: [expr {[llength $missing] ? $missing : {none}}]"
set corner_names [lmap corner [sta::corners] {$corner name}]
verdict "corner" [expr {$hold_corner in $corner_names}] "$hold_corner among $corner_names"
if {$hold_corner ni $corner_names} {
    exit 1
}

set scan_links 0
set sync_stages 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$inst getName]
        continue
    }
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        incr scan_links
    }
    if {[regexp {_sync\.stage1(\$|$)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        incr sync_stages
    }
}
verdict "scan chains" [expr {$scan_links > 0}] "$scan_links scan inputs stitched"
verdict "synchronizers" [expr {$sync_stages > 0}] "$sync_stages first stages (*_sync.stage1)"

set macro_pins {}
foreach name $macros {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
        lappend macro_pins $pin
    }
}
set macro_checks [expr {[llength $macro_pins] ? [llength [find_timing_paths -to $macro_pins -path_delay min -scenes $hold_corner -group_path_count 1]] : 0}]
verdict "macros" [expr {[llength $macros] > 0 && $macro_checks > 0}] \
    "[llength $macros] macros, hold timed at their inputs: [expr {$macro_checks > 0 ? "yes" : "no"}]"

set port_paths [llength [find_timing_paths -from [all_inputs] -path_delay min -scenes $hold_corner -group_path_count 1]]
verdict "port inputs" [expr {$port_paths > 0}] "hold timed from the input ports: [expr {$port_paths > 0 ? "yes" : "no"}]"

if {$failures > 0} {
    puts "hold_classes: $failures failures, no classes"
    exit 1
}

# ==========================================================================
# Chains
# ==========================================================================
# A chain is every hold buffer reached from one head through hold buffers
# alone. The head is the buffer whose input comes from anything else.
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc hold_loads {inst} {
    set found {}
    set output [signal_pin $inst out]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $found
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

set buffers {}
set heads {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    lappend buffers $inst
    set input [signal_pin $inst in]
    set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
        lappend heads $inst
    }
}

set chains {}
set chained 0
foreach head $heads {
    set members {}
    set queue [list $head]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        lappend members $inst
        lappend queue {*}[hold_loads $inst]
    }
    lappend chains [list $head $members]
    incr chained [llength $members]
}

# ==========================================================================
# Paths through each chain
# ==========================================================================
# The tree root of a clock pin is the first cell behind it that is no
# buffer or inverter, a clock gate as a rule, or else the clock port.
array set root_of {}
proc tree_root {pin} {
    global root_of
    set key [get_full_name $pin]
    if {[info exists root_of($key)]} {
        return $root_of($key)
    }
    set root ""
    while {$root eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            set root "(open)"
            break
        }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] > 0} {
            set root [get_full_name [lindex $ports 0]]
            break
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            set root "(undriven)"
            break
        }
        set cell [$driver instance]
        if {![regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
            set root [get_full_name $cell]
            break
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    set root_of($key) $root
    return $root
}

# The report gives early and late arrivals as "(CLOCK ^) r EARLY:LATE".
proc early_arrival {pin clock} {
    global hold_corner
    with_output_to_variable text {report_arrival -scene $hold_corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
        return 0
    }
    return $early
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

proc is_macro_pin {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [[$inst getMaster] isBlock]
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "no clock pin on [get_full_name $cell]"
}

proc is_register_pin {pin} {
    global registers
    return [info exists registers([get_full_name [$pin instance]])]
}

foreach cell [all_registers] {
    set registers([get_full_name $cell]) 1
}

# Class of one path end and the facts behind it. A path into a macro pin
# is class d whatever starts it, and a path from a port is class c, the
# scan inputs included.
proc path_class {end} {
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    set launch  [clock_name [$end source_clk]]
    set capture [clock_name [$end target_clk]]
    set facts [dict create start [get_full_name $start] end [get_full_name $stop] \
        launch $launch capture $capture launch_root - capture_root - \
        launch_latency [sta::time_sta_ui [[[$end path] start_path] arrival]] \
        capture_latency [sta::time_sta_ui [$end target_clk_delay]]]

    if {[get_property $start is_port]} {
        set start_kind port
    } elseif {[is_register_pin $start]} {
        set start_kind register
        set launch_pin [clock_pin [$start instance]]
        dict set facts launch_root [tree_root $launch_pin]
        dict set facts launch_latency [early_arrival $launch_pin $launch]
    } else {
        set start_kind other
    }
    set stop_pin [get_property $stop lib_pin_name]
    if {![get_property $stop is_port] && [is_register_pin $stop]} {
        dict set facts capture_root [tree_root [clock_pin [$stop instance]]]
    }

    if {![get_property $stop is_port] && [is_macro_pin $stop]} {
        set class macro
    } elseif {$start_kind eq "port"} {
        set class port
    } elseif {$stop_pin eq "SI" && $start_kind eq "register"} {
        set same [expr {$launch eq $capture && [dict get $facts launch_root] eq [dict get $facts capture_root]}]
        set class [expr {$same ? "scan_tree" : "scan_across"}]
    } elseif {![get_property $stop is_port] && [regexp {_sync\.stage1(\$|$)} [get_full_name [$stop instance]]]} {
        set class sync
    } elseif {$start_kind eq "register" && ![get_property $stop is_port] && [is_register_pin $stop]} {
        set class functional
    } else {
        set class other
        dict set facts reason "$start_kind start, end pin $stop_pin"
    }
    return [list $class $facts]
}

set class_names {
    scan_tree   "a  scan shift within one tree"
    scan_across "b  scan shift across trees"
    port        "c  port inputs"
    macro       "d  macro inputs"
    sync        "e  synchronizer inputs"
    functional  "f  register to register"
    other       "g  other"
}
foreach {class title} $class_names {
    set count($class)  0
    set groups($class) 0
    set worst($class)  ""
}

set lines {}
set others {}
set mixed 0
foreach chain $chains {
    lassign $chain head members
    set names [lmap inst $members {$inst getName}]
    set output [signal_pin $head out]
    set ends {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set ends [find_timing_paths -through [get_pins "[$head getName]/[[$output getMTerm] getName]"] \
            -path_delay min -scenes $hold_corner -group_path_count 20 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack]
    }
    if {[llength $ends] == 0} {
        set class other
        set slack ""
        set facts [dict create start - end - launch - capture - launch_root - capture_root - \
            launch_latency 0 capture_latency 0 reason "no timed hold path"]
    } else {
        set worst_end [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst_end slack]} {
                set worst_end $end
            }
        }
        lassign [path_class $worst_end] class facts
        set slack [get_property $worst_end slack]
        set kinds [lsort -unique [lmap end $ends {lindex [path_class $end] 0}]]
        if {[llength $kinds] > 1} {
            incr mixed
        }
    }

    incr count($class) [llength $members]
    incr groups($class)
    if {$slack ne "" && ($worst($class) eq "" || $slack < $worst($class))} {
        set worst($class) $slack
    }
    set slack_text -
    if {$slack ne ""} {
        set slack_text [format %.2f $slack]
    }
    lappend lines [format "%-11s %3d %8s %7.1f %7.1f  %-9s %-9s %-32s %-32s %s -> %s  (%s)" \
        $class [llength $members] $slack_text \
        [dict get $facts launch_latency] [dict get $facts capture_latency] \
        [dict get $facts launch] [dict get $facts capture] \
        [dict get $facts launch_root] [dict get $facts capture_root] \
        [dict get $facts start] [dict get $facts end] [join $names ,]]
    if {$class eq "other"} {
        lappend others "  [join $names { }]: [dict get $facts start] -> [dict get $facts end] ([dict get $facts reason])"
    }
}

# ==========================================================================
# Report
# ==========================================================================
set file [open $hold_report w]
puts $file "# [file tail $hold_db], mode $mode, worst hold path of each chain at the $hold_corner corner, times in ps"
puts $file "# early: launching edge at the start register, or at the port; late: capturing edge at the end"
puts $file [format "# %-9s %3s %8s %7s %7s  %-9s %-9s %-32s %-32s %s" \
    class bufs slack early late launch capture "launch root" "capture root" "start -> end  (buffers from the head)"]
puts $file [join [lsort -index 0 $lines] "\n"]
close $file

puts ""
puts [format "%-32s %8s %7s %14s" class buffers chains "worst hold ps"]
set total 0
foreach {class title} $class_names {
    set slack_text -
    if {$worst($class) ne ""} {
        set slack_text [format %+.2f $worst($class)]
    }
    puts [format "%-32s %8d %7d %14s" $title $count($class) $groups($class) $slack_text]
    incr total $count($class)
}
puts [format "%-32s %8d %7d" total $total [llength $chains]]
if {[llength $others] > 0} {
    puts "other chains:"
    puts [join $others "\n"]
}
puts "$mixed chains reach endpoints of more than one class and count in the class of their worst path"

verdict "total" [expr {$total == [llength $buffers] && $chained == [llength $buffers]}] \
    "$total classed, $chained in chains, [llength $buffers] hold buffers in the database"
puts "hold_classes: list of chains in $hold_report"
exit [expr {$failures > 0}]
