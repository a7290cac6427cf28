# ==========================================================================
# check_final.tcl : figures of the routed block that sign-off does not give
# ==========================================================================
# Reads the final database, its constraints and its extracted parasitics
# from the flow's results (FINAL_DB and FINAL_SPEF may name others), and
# prints one PASS or FAIL line per check:
#   utilization  standard cells (fill, decap and taps left out) and macros
#                over the core, against the 52% that the floorplan starts at
#   slvt share   SLVT cells among the standard cells that hold logic, at
#                most 35%
#   clock NAME   for each clock and corner, the earliest and latest arrival
#                of the clock at its registers and macros (insertion delay)
#                and their spread, as figures; a clock that cannot be
#                reported fails
# Exits with 1 if any check fails or cannot be made.

source $::env(SCRIPTS_DIR)/load.tcl

set final_db   [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set final_sdc  [expr {[info exists ::env(FINAL_SDC)] ? $::env(FINAL_SDC) : "$::env(RESULTS_DIR)/6_final.sdc"}]
set final_spef [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]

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

foreach path [list $final_db $final_sdc $final_spef] {
    if {![file exists $path]} {
        puts [format "%-4s  %-22s %s" FAIL inputs "missing $path"]
        exit 1
    }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $final_db
read_sdc $final_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $final_spef
}

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [string match DECAP* [$master getName]]
                  || [string match FILLER* [$master getName]]
                  || [string match TAPCELL* [$master getName]]}]
}

# ==========================================================================
check "utilization" {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![physical_only $master]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    list [expr {$cell_area > 0}] [format "%.1f%%: cells %.0f um2 and macros %.0f um2 over a core of %.0f um2 (the floorplan starts at 52%%)" \
        $percent [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}]]
}

check "slvt share" {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]
    list [expr {$cells > 0 && $share <= 35.0}] [format "%.1f%% (at most 35%%): %d SLVT of %d cells" $share $slvt $cells]
}

# Insertion delay is the propagated arrival of the rising clock at the
# register and macro clock pins, as report_clock_latency gives it with the
# 5% derates of the constraints (earliest with the early derate, latest
# with the late one); the spread is the latest minus the earliest.
proc clock_latency {clock_name corner_name} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock_name -scenes $corner_name -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s*([-0-9.]+)\s+skew} $text -> low high skew]} {
        error "no latency for $clock_name at $corner_name in: [string range $text 0 200]"
    }
    return [list $low $high $skew]
}

foreach clock_name {core_clk row_clk apb_clk} {
    check "clock $clock_name" {
        if {[get_clocks -quiet $clock_name] eq ""} {
            error "no clock $clock_name"
        }
        set parts {}
        foreach corner [sta::corners] {
            lassign [clock_latency $clock_name [$corner name]] low high skew
            lappend parts [format "%s: insertion %.1f to %.1f ps, spread %.1f ps" [$corner name] $low $high $skew]
        }
        list 1 [join $parts "; "]
    }
}

puts "check_final: $checks checks, $failures failed"
exit [expr {$failures > 0}]
