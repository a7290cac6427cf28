# ==========================================================================
# setup_repair.tcl : setup repair by threshold voltage before area
# ==========================================================================
# A full setup repair sizes every cell of the design together as soon as
# one end misses the margin: after global routing on the eighth layout,
# 11 ends 6 ps under the 20 ps margin (none failing) brought 2,273 cells
# to a larger size, 745 buffers and 299 rebuilt cones, 100 um2 in all.
# Threshold swaps cost no area. Setup repair therefore runs in stages,
# each only while setup is still under the margin:
#   1. threshold swaps alone, SLVT cells barred (RVT to LVT);
#   2. threshold swaps alone, SLVT cells allowed;
#   3. the full repair, with every move.
# SLVT cells so stay the last threshold, but come before a larger cell;
# the ECO stage's recovery swaps back those with setup to spare.
# Hold repair is not called here.

proc setup_under_margin {} {
    expr {[worst_slack -max] < $::env(SETUP_SLACK_MARGIN)}
}

proc repair_setup_staged {repair} {
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    if {![setup_under_margin]} {
        puts "setup_repair: setup meets its margin, no repair"
        return
    }
    set_dont_use $slvt
    puts "setup_repair: stage 1, threshold swaps without SLVT cells"
    $repair -setup -sequence vt_swap
    unset_dont_use $slvt
    set_dont_use $::env(DONT_USE_CELLS)
    foreach {stage text args} {
        2 "threshold swaps with SLVT cells" {-sequence vt_swap}
        3 "full repair" {}
    } {
        if {![setup_under_margin]} {
            puts [format "setup_repair: margin met after stage %d, %.2f ps" \
                [expr {$stage - 1}] [worst_slack -max]]
            return
        }
        puts "setup_repair: stage $stage, $text"
        $repair -setup {*}$args
    }
    puts [format "setup_repair: after stage 3, %.2f ps" [worst_slack -max]]
}
