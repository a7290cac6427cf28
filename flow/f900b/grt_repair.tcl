# ==========================================================================
# grt_repair.tcl : repair settings after global routing
# ==========================================================================
# The flow's repair after global routing calls repair_timing_helper once,
# for setup and hold together. Here setup is repaired in stages, threshold
# swaps before larger cells and LVT before SLVT (setup_repair.tcl), and
# hold repair then pads only the ends that miss the margin. By default it
# also keeps slack in hand at ends that already meet it, and on the fifth
# layout the ECO stage's repair put in 146 of its 253 buffers after every
# end had met the 7 ps margin (f900b-01).
source [file join [file dirname [info script]] setup_repair.tcl]

rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {args} {
    if {[llength $args] == 0} {
        repair_setup_staged repair_timing_stock
        repair_timing_stock -hold -hold_missed_only
    } else {
        repair_timing_stock {*}$args -hold_missed_only
    }
}
