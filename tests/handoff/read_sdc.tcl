# ==========================================================================
# read_sdc.tcl : stand-alone SDC in a plain timer, both corners
# ==========================================================================
# Reads what an integrator has: the Liberty files of both corners, the
# final netlist and its two SPEF files, then one mode's SDC between two
# marker lines, so that the caller can judge every message of the read.

define_corners ss ff
foreach lib $::env(TIMING_SLOW_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
    read_liberty -corner ff $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design eri_engine
read_spef -corner ss $::env(TIMING_SPEF_SS)
read_spef -corner ff $::env(TIMING_SPEF_FF)

puts "read_sdc: begin"
read_sdc $::env(TIMING_SDC)
puts "read_sdc: end"

report_checks -path_delay max -scenes ss -format slack_only -digits 1
report_checks -path_delay min -scenes ff -format slack_only -digits 1
