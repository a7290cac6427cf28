# ==========================================================================
# cts_repair.tcl : release 1.2's row clock tree and the grade's clock skew
# at the output buffers, then the tile's port budgets and repair behind
# the trees
# ==========================================================================
source [file join [file dirname [info script]] row_tree.tcl]

# The tree builder clocks each output buffer's clock gate from the second
# level of the core_clk tree, about 240 ps before the mean arrival at the
# registers at SS, so that the buffer macro behind it is clocked early. The
# gate's enable comes from iout_ready, whose budget counts from the mean
# arrival, and at 1.111 ns its setup failed by 8.1 ps on the first layout
# (f900-01, attempt 1). The paths that the later clock costs have slack to
# give: the macros' read data reach their registers with about 800 ps to
# spare and the gates' enables and the macros' inputs hold with 75 ps and
# more at FF (f900-01). Each gate's clock pin is moved later by a chain of
# buffers on its own leaf, ahead of timing repair, which then sees the new
# arrivals.

set skew_gates {
    u_eri.u_obuf0.u_clock_gate.g_cell.u_icg
    u_eri.u_obuf1.u_clock_gate.g_cell.u_icg
}
set skew_cell   BUFx2_ASAP7_75t_R
set skew_stages 2

foreach gate $skew_gates {
    set pin [get_pins -quiet $gate/CLK]
    if {$pin eq ""} {
        error "cts_repair: no clock pin $gate/CLK"
    }
    for {set stage 0} {$stage < $skew_stages} {incr stage} {
        insert_buffer -buffer_cell $skew_cell -load_pins $pin -buffer_name skew_obuf -net_name skew_obuf
    }
}
puts "cts_repair: [llength $skew_gates] output buffer clock gates delayed by $skew_stages x $skew_cell"

source [file normalize [file join [file dirname [info script]] .. scripts cts_repair.tcl]]
