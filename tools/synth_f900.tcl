# ==========================================================================
# synth_f900.tcl : synthesis of the 900 MHz grade at the slow corner
# ==========================================================================
# Run as: gatesyn tools/synth_f900.tcl OUT_DIR LANES FILE...
# The tile's script with the high effort, which kept the build of effort 3
# in the datapath and missed the estimate by 35 ps against 39 at the
# default effort.
# Liberty comes from SYNTH_LIBS (slow corner, three flavours, macros last).

lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# ==========================================================================
# Design
# ==========================================================================
read_rtl -top eri_engine -parameter CONTRACTION_LANES=$lanes -ignore_assertions {*}$sources

# Scan flops replace plain ones after the floorplan, so no flop without a
# scan twin is used. Registers keep their names and are never merged, so
# that equivalence and the RTL comparison see every one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFL* DFFH*_ASAP7_75t_SL DFFH*_ASAP7_75t_L}
set_register_policy keep
set_keep_registers

# The two domains stay apart with the ports of the text, so that no logic
# crosses a domain border, and every cell name starts with the path of its
# domain's instance, because the layout sorts cells into the domains by name.
set_keep_hierarchy -ports eri_core eri_aon
link_design eri_engine

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==========================================================================
# Build
# ==========================================================================
synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/eri_engine.v
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_results
