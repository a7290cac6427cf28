# ==========================================================================
# grt_repair.tcl : repair settings after global routing
# ==========================================================================
# SLVT cells are barred from the repair that follows; what setup still
# misses is repaired in the ECO stage, which takes them last.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
puts "grt_repair: [llength [get_lib_cells *_ASAP7_75t_SL]] SLVT cells barred from repair"

# Hold repair pads only the ends that miss the margin. By default it also
# keeps slack in hand at ends that already meet it, and on the fifth
# layout the ECO stage's repair put in 146 of its 253 buffers after every
# end had met the 7 ps margin (f900b-01).
rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {args} {
    repair_timing_stock {*}$args -hold_missed_only
}
