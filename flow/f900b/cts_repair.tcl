# ==========================================================================
# cts_repair.tcl : revision B's clock plan and repair behind the trees
# ==========================================================================
source [file join [file dirname [info script]] .. f900 row_tree.tcl]
source $::env(FLOORPLAN_TCL_DIR)/domains.tcl

set block [ord::get_db_block]

# ==========================================================================
# Row clock trim
# ==========================================================================
# With release 1.2's row tree in place, the routed root net reached the
# west branch clkbuf_3_0__f 4.3 ps later at SS than in release 1.3, and
# the models read the row clock's mean insertion 5.0 ps later than release
# 1.2's (f900b-01, run 7). The branch's LVT twin, the same shape, takes
# about 10 ps off its seven leaves and brings the models' mean back by
# about 5 ps. The root net's wires move these leaves by several ps from
# layout to layout, so the ECO stage chooses the flavour again on the
# routed wires (eco.tcl).
set row_branch [$block findInst clkbuf_3_0__f_row_clk]
if {$row_branch eq "NULL"} {
    error "cts_repair: no row clock branch clkbuf_3_0__f_row_clk"
}
$row_branch swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# ==========================================================================
# Output buffer clock gates
# ==========================================================================
# As in the grade: the gates that iout_ready enables are clocked two
# buffers later than the tree builder put them.
foreach gate {u_eri.u_obuf0.u_clock_gate.g_cell.u_icg u_eri.u_obuf1.u_clock_gate.g_cell.u_icg} {
    set pin [get_pins -quiet $gate/CLK]
    if {$pin eq ""} {
        error "cts_repair: no clock pin $gate/CLK"
    }
    for {set stage 0} {$stage < 2} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name skew_obuf -net_name skew_obuf
    }
}

# ==========================================================================
# Clock plan and scan order
# ==========================================================================
source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] setup_repair.tcl]
set scan_order [file join [file dirname [info script]] scan_reorder.tcl]
if {[file exists $scan_order]} {
    source $scan_order
}

# ==========================================================================
# Port budgets
# ==========================================================================
# Port delays count from the mean clock arrival at the registers, which is
# known only now. The flow clears SDC_FILE before this step.
set ::clock_tree_built 1
source $::env(ERI_SDC_FILE)
set_propagated_clock [all_clocks]
foreach clock {core_clk row_clk apb_clk} {
    puts "cts_repair: reference $clock [get_full_name [lindex [at_mean_arrival $clock] end]]"
}

# ==========================================================================
# Port buffers
# ==========================================================================
# Every port that switches has a buffer of its own, inputs by the repair
# command, outputs here where a clamp or register drives them directly.
buffer_ports -inputs

# Placement gave most data inputs an SLVT port buffer, which the inputs'
# budgets do not need and which costs hold at FF, where the budget's
# reference launches early and the capture clock arrives late by the
# derates. Each data input's buffer is the smallest RVT one.
set swapped 0
set slow_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    if {![regexp {^(row_in_|qin_|iout_ready|apb_p)} [$port getName]]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getInst}] NULL]
    if {[llength $loads] != 1} continue
    set buffer [lindex $loads 0]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    if {[[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
        $buffer swapMaster $slow_buffer
        incr swapped
    }
}
puts "cts_repair: $swapped data input buffers made BUFx2_ASAP7_75t_R"

set buffered 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName]
    incr buffered
}
puts "cts_repair: $buffered output ports buffered"

# ==========================================================================
# Repair
# ==========================================================================
# The border between the domains is held against restructuring except for
# the design repair, which must buffer the scan chain ends at the clamps.
# Setup repair takes threshold swaps first, LVT before SLVT, and larger
# cells only for what these leave (flow/f900b/setup_repair.tcl). Hold
# repair then pads only the ends that miss the margin.
estimate_parasitics -placement
hold_boundary 0
repair_design_helper
hold_boundary 1

repair_setup_staged repair_timing_helper
repair_timing_helper -hold -hold_missed_only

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
