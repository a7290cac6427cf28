# ==========================================================================
# eri_engine_tall_f900.sdc : timing constraints of the 900 MHz grade
# ==========================================================================
# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE: func_on,
# func_off or shift. Without it the flow's own mode applies, which is
# func_on with test_mode and scan_en left free so that shift paths are
# repaired too.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
source /opt/signoff/sdc.tcl

# The tall tile's constraints with core_clk at 1.111 ns (900 MHz). Every
# other clock, budget, uncertainty and derate is as in the tile's; the
# reset and crossing bounds follow the core period.

# ==========================================================================
# Clocks
# ==========================================================================
if {$mode eq "shift"} {
    set core_period 10000
    set row_period  10000
    set apb_period  10000
} else {
    set core_period 1111
    set row_period  1000
    set apb_period  10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name row_clk  -period $row_period  [get_ports row_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 35  [get_clocks core_clk]
set_clock_uncertainty -setup 30  [get_clocks row_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk row_clk apb_clk}]

# ==========================================================================
# Mode
# ==========================================================================
# The clamp enable reaches the clamps through a test-mode gate whose output
# is low while the clamps are engaged. func_off holds it low, so every
# switched output is a constant zero.
switch $mode {
    func_on {
        # functional, domain on
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    func_off {
        # functional, domain off and clamped
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_pins u_aon.u_pwr.u_clamp_gate/Y]
    }
    shift {
        # scan shift, clamps released by test_mode
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
}

# ==========================================================================
# Drivers, loads and derates
# ==========================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {qin_ready iout_* apb_prdata* apb_pready apb_pslverr pwr_ack}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they get a wider derate.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# ==========================================================================
# Row bus interface (row_clk)
# ==========================================================================
set row_clock [at_mean_arrival row_clk]
set row_inputs  [get_ports {row_in_data* row_in_side*}]
set row_outputs [get_ports {row_out_data* row_out_side*}]
set_input_delay  {*}$row_clock -max 500 $row_inputs
set_input_delay  {*}$row_clock -min 0   $row_inputs
set_output_delay {*}$row_clock -max 500 $row_outputs
set_output_delay {*}$row_clock -min 0   $row_outputs

# ==========================================================================
# Quartet and integral streams (core_clk)
# ==========================================================================
set core_clock [at_mean_arrival core_clk]
set stream_inputs [get_ports {qin_valid qin_last qin_data* iout_ready}]
set_input_delay  {*}$core_clock -max 500 [get_ports {qin_valid qin_last qin_data*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {qin_valid qin_last qin_data*}]
set_input_delay  {*}$core_clock -max 560 [get_ports iout_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports iout_ready]
set_output_delay {*}$core_clock -max 500 [get_ports qin_ready]
set_output_delay {*}$core_clock -min 0   [get_ports qin_ready]
set_output_delay {*}$core_clock -max 560 [get_ports {iout_valid iout_last iout_data*}]
set_output_delay {*}$core_clock -min 0   [get_ports {iout_valid iout_last iout_data*}]

# ==========================================================================
# APB and power handshake (apb_clk)
# ==========================================================================
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* pwr_req}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr pwr_ack}]
set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ==========================================================================
# Scan ports
# ==========================================================================
# Chains 0 to 7 shift on core_clk, 8 and 9 on row_clk, 10 on apb_clk.
set scan_delay 200
foreach {first last clock} {0 7 core_clk 8 9 row_clk 10 10 apb_clk} {
    set scan_clock [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay  {*}$scan_clock -max $scan_delay [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$scan_clock -min 0           [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$scan_clock -max $scan_delay [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$scan_clock -min 0           [get_ports "scan_out\[$chain\]"]
    }
}

if {$mode eq "flow"} {
    # test_mode and scan_en only change between test phases, never at speed,
    # and every signed-off mode holds both constant. The flow leaves scan_en
    # free, so that the shift paths through the scan inputs are timed and
    # repaired with the functional ones, and only its own fan-out is cut.
    set_case_analysis 0 [get_ports test_mode]
    set_false_path -from [get_ports scan_en]
}

# ==========================================================================
# Resets
# ==========================================================================
# Every reset pin is asynchronous and reaches only its synchronizer, so it
# gets a bound of one period of the receiving clock and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $row_period  -ignore_clock_latency -from [get_ports row_rst_n]
set_max_delay $apb_period  -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {core_rst_n row_rst_n apb_rst_n}]

# ==========================================================================
# Crossings between apb_clk and core_clk
# ==========================================================================
# Forwarded accesses, the stop handshake and the datapath reset hold cross
# through two-flop synchronizers, with address and data held for the whole
# handshake. One core_clk period bounds each crossing so that the held
# fields settle before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
