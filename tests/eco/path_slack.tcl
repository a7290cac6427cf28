# ==========================================================================
# path_slack.tcl : slack of the ECO 1 paths in one mode and corner
# ==========================================================================
# Reads PATHS_DB with the hand-off parasitics of PATHS_CORNER (ss or ff)
# and the project constraints in PATHS_MODE, and prints the worst setup
# (ss) or hold (ff) slack through each listed pin and of the whole block.

set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)
set spef   $::env(PATHS_DIR)/eri_engine_$corner.spef

foreach path [list $::env(PATHS_DB) $::env(PATHS_SDC) $spef] {
    if {![file exists $path]} {
        puts "FAIL  path_slack: missing $path"
        exit 1
    }
}

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set kind [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]

proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay $::kind]
    if {[llength $paths] == 0} {
        return untimed
    }
    format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

foreach {name through} $::env(PATHS_THROUGH) {
    puts [format "SLACK  %-8s %-3s %-6s %-10s %s" $mode $corner $check $name [worst -through $through]]
    report_checks -through $through -path_delay $kind -digits 1 \
        > $::env(PATHS_DIR)/path_${name}_${mode}_$corner.rpt
}
puts [format "SLACK  %-8s %-3s %-6s %-10s %s" $mode $corner $check block [worst]]
