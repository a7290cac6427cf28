# ==========================================================================
# eco2.tcl : ECO 2, forwarded access across a core reset
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set start_db    $::env(ECO2_START_DB)
set result_db   $::env(RESULTS_DIR)/6_1_fill.odb
set failed_db   $::env(RESULTS_DIR)/6_1_fill-failed.odb
set report_file $::env(REPORTS_DIR)/eco2.rpt
set started     [clock seconds]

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
    error "eco2: $text"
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
# Netlist lookups
# ==========================================================================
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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driver"
}

proc master {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master $inst]]} {
        fail "[$inst getName] is a [master $inst], not $pattern"
    }
}

# Polarity of a net against a flip-flop's QN, through buffers and
# inverters: "same" or "inverted"
proc polarity {net flop} {
    set inverted 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set cell [driver $net]
        if {$cell eq $flop} {
            return [expr {$inverted ? "inverted" : "same"}]
        }
        if {[string match BUF* [master $cell]]} {
            set net [pin_net $cell A]
        } elseif {[string match INV* [master $cell]]} {
            set net [pin_net $cell A]
            set inverted [expr {!$inverted}]
        } else {
            fail "net [$net getName] is not a buffered copy of [$flop getName]/QN"
        }
    }
    fail "net [$net getName] is too deep below [$flop getName]/QN"
}

# Sinks of a cell's output through combinational cells
proc sinks {inst} {
    set found {}
    set pending [list [pin_net $inst Y]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set output [$sink findITerm Y]
            if {[[$sink getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
                lappend found "[$sink getName]/[[$iterm getMTerm] getName]"
            } else {
                lappend pending [$output getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# ==========================================================================
# Cells of the change
# ==========================================================================
# In release 1.1 the datapath reset clears the answer registers (xrdata,
# xerr), the acknowledge xack and the xreq synchronizer. After the change
# they keep their values across the reset, an access cycle that meets the
# reset is not acknowledged, and a request that was acknowledged before
# the reset is not taken again after it.
set regs        u_eri.u_core_regs
set reset_flop  [find_inst {u_eri.u_reset_sync.stage2$_DFF_P_}]
set access_flop [find_inst "$regs.access\$_DFF_P_"]
set xack_flop   [find_inst "$regs.xack\$_DFFE_PP_"]
set xerr_flop   [find_inst "$regs.xerr\$_DFFE_PP_"]
set stage1_flop [find_inst "$regs.u_xreq_sync.stage1\$_DFF_P_"]
set stage2_flop [find_inst "$regs.u_xreq_sync.stage2\$_DFF_P_"]
set cluster     u_eri.u_spare_17
set spare_nor   [find_inst $cluster.nor2]
set allow_name  $regs.eco2_access_allowed

# answer registers' load, the OR of the reset and the access cycle
set xerr_gate [driver [pin_net $xerr_flop D]]
expect_master $xerr_gate AO32*
set load_or [driver [pin_net $xerr_gate A2]]
expect_master $load_or OR2*
set access_net   [pin_net $load_or B]
set load_reset_n [pin_net $load_or A]
set access_inv   [driver $access_net]
expect_master $access_inv INV*
if {[pin_net $access_inv A] ne [pin_net $access_flop QN]} {
    fail "[$load_or getName]/B is not the access cycle"
}
if {[polarity $load_reset_n $reset_flop] ne "same"} {
    fail "[$load_or getName]/A is not the active-high reset"
}
# Database names keep the netlist's escaped brackets.
set answer_sinks [sinks $load_or]
set foreign {}
foreach sink $answer_sinks {
    if {![regexp {^u_eri\.u_core_regs\.(xrdata\\?\[[0-9]+\\?\]|xerr)\$_DFFE_PP_/D$} $sink]} {
        lappend foreign $sink
    }
}
if {[llength $foreign] || [llength $answer_sinks] != 33} {
    fail "[$load_or getName] reaches [llength $answer_sinks] pins, [llength $foreign] of them outside the answer registers"
}

# acknowledge
set xack_gate [driver [pin_net $xack_flop D]]
expect_master $xack_gate AO32*
set held_net [pin_net $xack_gate A2]
if {[pin_net $xack_gate A3] ne $held_net} {
    fail "[$xack_gate getName]/A2 and A3 differ"
}
set held_and [driver $held_net]
expect_master $held_and AND2*
set xreq_sync_net [pin_net $held_and A]
set sync_inv [driver $xreq_sync_net]
expect_master $sync_inv INV*
if {[pin_net $sync_inv A] ne [pin_net $stage2_flop QN]} {
    fail "[$held_and getName]/A is not the synchronized request"
}
if {[polarity [pin_net $held_and B] $reset_flop] ne "inverted"} {
    fail "[$held_and getName]/B is not the active-low reset"
}
set xack_net [pin_net $xack_gate A1]
set xack_inv [driver $xack_net]
expect_master $xack_inv INV*
if {[pin_net $xack_inv A] ne [pin_net $xack_flop QN]} {
    fail "[$xack_gate getName]/A1 is not xack"
}

# request synchronizer
set stage1_gate [driver [pin_net $stage1_flop D]]
expect_master $stage1_gate AND2*
if {[polarity [pin_net $stage1_gate B] $reset_flop] ne "inverted"} {
    fail "[$stage1_gate getName]/B is not the active-low reset"
}
set stage2_gate [driver [pin_net $stage2_flop D]]
expect_master $stage2_gate NOR2*
if {[pin_net $stage2_gate A] ne [pin_net $stage1_flop QN]} {
    fail "[$stage2_gate getName]/A is not [$stage1_flop getName]/QN"
}
set stage2_reset [pin_net $stage2_gate B]
if {[polarity $stage2_reset $reset_flop] ne "same"} {
    fail "[$stage2_gate getName]/B is not the active-high reset"
}

# access cycle
set access_gate [driver [pin_net $access_flop D]]
expect_master $access_gate AND2*
if {[polarity [pin_net $access_gate B] $reset_flop] ne "inverted"} {
    fail "[$access_gate getName]/B is not the active-low reset"
}

# The spare NOR2 of ECO 1's cluster must be the switched domain's and unused.
set tie_low [$block findNet $cluster.low]
if {$tie_low eq "NULL"} {
    fail "no tie net $cluster.low"
}
if {![in_eri_group $spare_nor] || [[pin_net $spare_nor VDD] getName] ne "VDD_ERI"} {
    fail "[$spare_nor getName] is not in the switched domain"
}
foreach iterm [$spare_nor getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_low} {
        fail "[$spare_nor getName]/[[$iterm getMTerm] getName] is not on $cluster.low"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        fail "[$spare_nor getName]/[[$iterm getMTerm] getName] already drives a net"
    }
}

set dbu [$block getDbUnitsPerMicron]
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    format %.1f [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}
note "eco2: $cluster.nor2 at [lmap value [$spare_nor getLocation] {expr {$value / double($dbu)}}] um"
foreach cell [list $access_gate $access_flop $xack_gate $load_or] {
    note [format "  %-48s %6s um" [$cell getName] [distance $spare_nor $cell]]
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

set ends [list \
    "access/D"     "[$access_flop getName]/D" \
    "xack/D"       "[$xack_flop getName]/D" \
    "stage1/D"     "[$stage1_flop getName]/D" \
    "stage2/D"     "[$stage2_flop getName]/D" \
    "answer load"  "[$load_or getName]/Y"]

proc end_slacks {} {
    set slacks {}
    foreach {label pin} $::ends {
        dict set slacks "$label setup slow" [path_slack $pin slow max]
        dict set slacks "$label hold fast"  [path_slack $pin fast min]
    }
    return $slacks
}

extract eco2_before
set before [timing_state]
set ends_before [end_slacks]

# ==========================================================================
# Netlist change
# ==========================================================================
# dont_touch on the spare and the tie net keeps repair away from them, and
# it also refuses any new connection, so it is lifted for the change and
# set again after it.
set held [list $spare_nor $tie_low]
foreach object $held {
    $object setDoNotTouch 0
}

# The request and acknowledge nets cross domains and are dont_touch, which
# refuses a new pin as well. Each net keeps its flag across the move.
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set touched [list $load_reset_n $access_net $held_net $xreq_sync_net \
                 [pin_net $stage1_gate B] [pin_net $stage1_gate A] $stage2_reset \
                 [pin_net $stage1_flop QN] $xack_net [pin_net $access_gate B] $tie_low]

# answer registers loaded in the access cycle alone
reconnect $load_or A $access_net

# acknowledge held until the request falls
reconnect $xack_gate A2 $xreq_sync_net
reconnect $xack_gate A3 $xreq_sync_net

# synchronizer without reset: AND2 of the request with itself, NOR2 of the
# first stage's QN with itself
reconnect $stage1_gate B [pin_net $stage1_gate A]
reconnect $stage2_gate B [pin_net $stage1_flop QN]

# access cycle only while xack is low: NOR2 of the reset and xack
set allowed [odb::dbNet_create $block $allow_name]
reconnect $spare_nor A $load_reset_n
reconnect $spare_nor B $xack_net
[$spare_nor findITerm Y] connect $allowed
reconnect $access_gate B $allowed
lappend touched $allowed

foreach object $held {
    $object setDoNotTouch 1
}

set touched [lsort -unique $touched]
set handle [open $::env(REPORTS_DIR)/eco2_nets.txt w]
puts $handle [join [lmap net $touched {$net getName}] \n]
close $handle
note "eco2: nets touched"
foreach net $touched {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $pins] > 12} {
        set pins [concat [lrange [lsort $pins] 0 11] "and [expr {[llength $pins] - 12}] more"]
    }
    note [format "  %-48s %s" [$net getName] [join $pins " "]]
}

# ==========================================================================
# Routing of the touched nets
# ==========================================================================
# The touched nets lose their wires and are routed again, and every other
# wire is loaded as it is. The Boys table's escape paths come off for the
# route and are drawn again after it.
log_cmd global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[catch {log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt} message]} {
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
set drc_report $::env(REPORTS_DIR)/eco2_drc.rpt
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
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log]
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
extract eco2_after
set after [timing_state]
set ends_after [end_slacks]

note [format "%-30s %10s %10s" "" before after]
dict for {name value} $before {
    note [format "%-30s %10s %10s" $name $value [dict get $after $name]]
}
dict for {name value} $ends_before {
    note [format "%-30s %10s %10s" $name $value [dict get $ends_after $name]]
}
note [format "%-30s %10s %10s" "allowed path setup slow" - [path_slack "$cluster.nor2/Y" slow max]]
note [format "%-30s %10s %10s" "allowed path hold fast" - [path_slack "$cluster.nor2/Y" fast min]]
foreach {kind corner} {max slow min fast} {
    report_checks -through $cluster.nor2/Y -corner $corner -path_delay $kind -fields {slew cap} \
        -digits 2 -format full_clock_expanded > $::env(REPORTS_DIR)/eco2_allowed_${kind}.rpt
}

if {[dict get $after "setup ends failing"] + [dict get $after "hold ends failing"] > 0} {
    write_db $failed_db
    fail "timing fails after the change"
}

# ==========================================================================
# Results
# ==========================================================================
write_db $result_db
note "eco2: [file tail $result_db] written; routing $route_time s, [expr {[clock seconds] - $started}] s in all"
close $report
