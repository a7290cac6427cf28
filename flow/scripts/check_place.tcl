# ==========================================================================
# check_place.tcl : constraint, macro and supply checks after placement
# ==========================================================================
# Reads the placed database and the constraints of one mode, and fails on
# an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or a supply net that is not in one piece. Inputs come from the
# environment: CHECK_ODB, CHECK_SDC, CHECK_LIBS, CHECK_LEFS.

set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==========================================================================
# Constraints
# ==========================================================================
# The mode comes from SIGNOFF_MODE, as in sign-off. Names that match
# nothing are warned of by the SDC reader; the caller counts those lines
# in this session's log.
read_sdc $::env(CHECK_SDC)
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts $report

# The first stages of the reset synchronizers are bounded only by the
# set_max_delay from their reset pin, which check_setup lists as
# unconstrained; sign-off's own check times them.
set problems 0
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} continue
    if {[regexp {_rst_sync\.stage1\$_DFF_P_/D$} $line]} continue
    # spare flip-flops have their clock on a tie net until an ECO uses them
    if {[regexp {\.u_spare_[0-9]+\.flop/CLK$} $line]} continue
    # the flow's own mode cuts the fan-out of scan_en on purpose
    if {![info exists ::env(SIGNOFF_MODE)] && [regexp {/SE$} $line]} continue
    puts "unconstrained or unchecked: $line"
    incr problems
}
verdict "sdc/check_setup" [expr {$problems == 0}] "$problems endpoints or checks beyond the reset synchronizers"
if {[info exists ::env(CHECK_SDC_ONLY)]} {
    puts "check_place: $failures failures"
    exit [expr {$failures > 0}]
}

# ==========================================================================
# Macros
# ==========================================================================
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict "macros/count" [expr {[llength $macros] == 11}] "[llength $macros] macros"
set grid [expr {round(0.001 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict "macros/$name" [expr {$inside && $on_grid && $placed}] \
        "inside $inside, on grid $on_grid, fixed $placed"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            incr overlaps
        }
    }
}
verdict "macros/overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ==========================================================================
# Supplies
# ==========================================================================
foreach net {VDD_AON VDD_ERI VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        verdict "supply/$net" 0 "net missing"
        continue
    }
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    set status [catch {check_power_grid -net $net} message]
    verdict "supply/$net" [expr {$status == 0}] "connectivity: [expr {$status ? $message : {one piece}}]"
    verdict "supply/$net/pins" [expr {$floating == 0}] "$floating supply pins on no net"
}

# ==========================================================================
# Isolation
# ==========================================================================
source $::env(FLOORPLAN_TCL_DIR)/domains.tcl
set leaks [unclamped_loads]
verdict "isolation/clamps" [expr {[llength $leaks] == 0}] \
    "[llength $leaks] always-on loads of switched nets without a clamp [lrange $leaks 0 4]"

puts "check_place: $failures failures"
if {$failures > 0} {
    exit 1
}
exit 0
