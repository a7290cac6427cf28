# ==========================================================================
# cts_repair.tcl : port budgets and timing repair behind the trees
# ==========================================================================

source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

set block [ord::get_db_block]

# Port delays count from the mean clock arrival at the registers, which is
# known only now. The flow clears SDC_FILE before this step.
set ::clock_tree_built 1
source $::env(ERI_SDC_FILE)
set_propagated_clock [all_clocks]

# ==========================================================================
# Port buffers
# ==========================================================================
# Placement repair leaves about 200 input ports, most of the row bus, with
# no buffer of their own, and the scan outputs of the switched chains are
# driven straight from their clamps. Sign-off asks for a buffer at every
# port that switches, so each port without one gets it here.
buffer_ports -inputs

set buffer_cell BUFx4_ASAP7_75t_R
set buffered 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $buffer_cell -net [$net getName]
    incr buffered
}
puts "cts_repair: $buffered output ports buffered"

# ==========================================================================
# Repair
# ==========================================================================
# The nets across the domain border are held against restructuring, which
# also keeps repair from buffering them. The scan chains end on long nets
# to the clamps at the north edge, whose slew only buffers mend, so the
# hold is lifted for the design repair alone and the border is checked
# after it.
estimate_parasitics -placement
hold_boundary 0
repair_design_helper
hold_boundary 1

repair_timing_helper

sort_new_cells
detailed_placement
check_placement -verbose
connect_supplies

set unclamped [unclamped_loads]
if {[llength $unclamped] > 0} {
    error "cts_repair: [llength $unclamped] always-on loads of switched nets, first [lrange $unclamped 0 4]"
}

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_skew
