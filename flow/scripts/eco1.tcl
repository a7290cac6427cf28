# ==========================================================================
# eco1.tcl : ECO 1 on spare gates of the released layout
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set start_db   $::env(ECO1_START_DB)
set result_db  $::env(RESULTS_DIR)/6_1_fill.odb
set failed_db  $::env(RESULTS_DIR)/6_1_fill-failed.odb
set report_file $::env(REPORTS_DIR)/eco1.rpt
set started    [clock seconds]

# A result of an earlier run must never reach the final report.
file delete -force $result_db $failed_db

set report [open $report_file w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc fail {text} {
    note "FAIL  $text"
    close $::report
    error "eco1: $text"
}

if {![file exists $start_db]} {
    fail "missing $start_db"
}

# ==========================================================================
# Database and constraints
# ==========================================================================
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $start_db
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
source $::env(FLOORPLAN_TCL_DIR)/boys_access.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ERI_SDC_FILE)
set_propagated_clock [all_clocks]

# ==========================================================================
# Cells and nets of the change
# ==========================================================================
# TABLE_VALID's next state gains AND NOT (uncorrectable_event OR
# uncorrectable_seen). The scan flops have QN alone, so the two error
# registers give their complements and the term is an AND of three. Of the
# spare cluster, the OA22 with A2 and B2 left on the tie-low net is an AND
# of the complements, and the AO22 with B1 and B2 left there an AND of that
# with the released next state.
set cluster      u_eri.u_spare_17
set target_flop  {u_eri.u_core_regs.table_valid$_DFFE_PP_}
set event_flop   {u_eri.u_core_regs.uncorrectable_event$_DFF_P_}
set seen_flop    {u_eri.u_core_regs.uncorrectable_seen$_DFF_P_}
set open_name    u_eri.u_core_regs.eco1_no_error_n
set next_name    u_eri.u_core_regs.eco1_table_valid_next

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

set and_errors [find_inst $cluster.oa22]
set and_next   [find_inst $cluster.ao22]
set flop       [find_inst $target_flop]
set tie_low    [$block findNet $cluster.low]
if {$tie_low eq "NULL"} {
    fail "no tie net $cluster.low"
}

# The cluster must be the switched domain's and still unused.
foreach gate [list $and_errors $and_next] {
    if {![in_eri_group $gate] || [[pin_net $gate VDD] getName] ne "VDD_ERI"} {
        fail "[$gate getName] is not in the switched domain"
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_low} {
            fail "[$gate getName]/[[$iterm getMTerm] getName] is not on $cluster.low"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            fail "[$gate getName]/[[$iterm getMTerm] getName] already drives a net"
        }
    }
}
if {![in_eri_group $flop]} {
    fail "$target_flop is not in the switched domain"
}

set released_next [pin_net $flop D]
set event_n       [pin_net [find_inst $event_flop] QN]
set seen_n        [pin_net [find_inst $seen_flop] QN]

# Distances from the cluster, in um
set dbu [$block getDbUnitsPerMicron]
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    format %.1f [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}
note "eco1: $cluster at [lmap value [$and_errors getLocation] {expr {$value / double($dbu)}}] um"
foreach name [list $target_flop $event_flop $seen_flop] {
    note [format "  %-48s %6s um" $name [distance $and_errors [find_inst $name]]]
}

# ==========================================================================
# Timing before the change
# ==========================================================================
proc extract {stem} {
    define_process_corner -ext_model_index 0 X
    if {[catch {log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        fail "extraction: $message"
    }
    write_spef $::env(OBJECTS_DIR)/$stem.spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(OBJECTS_DIR)/$stem.spef
    }
}

# Slacks in ps
proc timing_state {} {
    set state {}
    foreach corner [sta::corners] {
        set name [$corner name]
        dict set state "setup $name" [format %.2f [worst_slack -max -corner $name]]
        dict set state "hold $name"  [format %.2f [worst_slack -min -corner $name]]
    }
    dict set state "setup ends failing" [sta::endpoint_violation_count max]
    dict set state "hold ends failing"  [sta::endpoint_violation_count min]
    return $state
}

proc path_slack {through corner kind} {
    set paths [find_timing_paths -through $through -corner $corner -path_delay $kind]
    if {[llength $paths] == 0} {
        return "untimed"
    }
    format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]
}

extract eco1_before
set before [timing_state]
set target_d "$target_flop/D"
set slack_before [list [path_slack $target_d slow max] [path_slack $target_d fast min]]

# ==========================================================================
# Netlist change
# ==========================================================================
# dont_touch on the gates and the tie net keeps repair away from the
# spares, and it also refuses any new connection, so it is lifted for the
# change and set again after it.
set held [list $and_errors $and_next $tie_low]
foreach object $held {
    $object setDoNotTouch 0
}

set no_error [odb::dbNet_create $block $open_name]
set next     [odb::dbNet_create $block $next_name]

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

reconnect $and_errors A1 $event_n
reconnect $and_errors B1 $seen_n
[$and_errors findITerm Y] connect $no_error
reconnect $and_next A1 $released_next
reconnect $and_next A2 $no_error
[$and_next findITerm Y] connect $next
reconnect $flop D $next

foreach object $held {
    $object setDoNotTouch 1
}

set touched [list $tie_low $released_next $event_n $seen_n $no_error $next]
set handle [open $::env(REPORTS_DIR)/eco1_nets.txt w]
puts $handle [join [lmap net $touched {$net getName}] \n]
close $handle
note "eco1: nets touched"
foreach net $touched {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    note [format "  %-48s %s" [$net getName] [join [lsort $pins] " "]]
}

# ==========================================================================
# Routing of the touched nets
# ==========================================================================
# The touched nets lose their wires and are routed again, and every other
# wire is loaded as it is. The Boys table's escape paths come off for the
# route and are drawn again after it, as in the timing ECO stage.
log_cmd global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[catch {log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt} message]} {
    fail "global_route: $message"
}

proc strip_escape {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set escapes 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            lappend paths [list [list newPath [$decoder getLayer] [$decoder getWireType]]]
            continue
        }
        if {$op == $odb::dbWireDecoder_POINT} {
            set item [list addPoint {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set item [list addTechVia [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set item [list addVia [$decoder getVia]]
            if {[[$decoder getVia] getName] eq "VIA45_PIN"} {
                incr escapes
                lset paths end 0 escape
            }
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set item [list addRect {*}[$decoder getRect]]
        } else {
            fail "wire of [$net getName] holds code $op, which the escape strip does not copy"
        }
        set path [lindex $paths end]
        lset paths end [lappend path $item]
    }
    if {$escapes != 1} {
        fail "wire of [$net getName] holds $escapes escape vias, 1 expected"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        if {[lindex $path 0] eq "escape"} continue
        foreach item $path {
            $encoder {*}$item
        }
    }
    $encoder end
}

lassign [boys_escape_pins] edge table_pins
foreach iterm $table_pins {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "table pin [[$iterm getMTerm] getName] has no routed net"
    }
    strip_escape $net
}
boys_access_open

set route_started [clock seconds]
set drc_report $::env(REPORTS_DIR)/eco1_drc.rpt
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {[catch {log_cmd detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]} {
    write_db $failed_db
    fail "detailed_route: $message"
}
set route_time [expr {[clock seconds] - $route_started}]

set route_faults 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set route_faults [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
note "router: $route_faults violations, $antenna_nets antenna nets, $route_time s"
if {$route_faults > 0 || $antenna_nets > 0} {
    write_db $failed_db
    fail "routing ended with $route_faults violations and $antenna_nets antenna nets"
}

boys_access_close
if {![design_is_routed -verbose]} {
    write_db $failed_db
    fail "nets left open after routing"
}

# ==========================================================================
# Timing after the change
# ==========================================================================
extract eco1_after
set after [timing_state]
set slack_after [list [path_slack $target_d slow max] [path_slack $target_d fast min]]

note [format "%-30s %10s %10s" "" before after]
dict for {name value} $before {
    note [format "%-30s %10s %10s" $name $value [dict get $after $name]]
}
note [format "%-30s %10s %10s" "table_valid/D setup slow" [lindex $slack_before 0] [lindex $slack_after 0]]
note [format "%-30s %10s %10s" "table_valid/D hold fast" [lindex $slack_before 1] [lindex $slack_after 1]]

# The new path from the error registers and the released path through the
# AO22, each at its worst corner
set paths [list error "$cluster.oa22/Y" released "$cluster.ao22/A1"]
foreach {path through} $paths {
    note [format "%-30s %10s %10s" "$path path setup slow" - [path_slack $through slow max]]
    note [format "%-30s %10s %10s" "$path path hold fast" - [path_slack $through fast min]]
}
foreach {path through} $paths {
    foreach {kind corner} {max slow min fast} {
        set path_file $::env(REPORTS_DIR)/eco1_${path}_${kind}.rpt
        report_checks -through $through -corner $corner -path_delay $kind -fields {slew cap} \
            -digits 2 -format full_clock_expanded > $path_file
    }
}

if {[dict get $after "setup ends failing"] + [dict get $after "hold ends failing"] > 0} {
    write_db $failed_db
    fail "timing fails after the change"
}

# ==========================================================================
# Results
# ==========================================================================
write_db $result_db
note "eco1: [file tail $result_db] written; routing $route_time s, [expr {[clock seconds] - $started}] s in all"
close $report
