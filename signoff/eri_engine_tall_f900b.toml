# ==========================================================================
# eri_engine_tall_f900b.toml : sign-off configuration of revision B
# ==========================================================================
# Revision B of the 900 MHz grade is release 1.3's netlist laid out again
# with its hold fixed at the causes. Design description, modes, port
# budgets, macros, scan, feed points and crossings are the grade's; the
# limits are the grade's with the goals on power and cell area added.

include = "signoff/eri_engine_tall_f900b.limits.toml"
design  = "flow/f900/design.json"

# The RTL match runs out of time on the five FP32 multipliers as for the
# released block.
patience = 4

[files]
synth = "build/f900/synth/eri_engine.v"
def   = "build/f900b/final/eri_engine.def"
gds   = "build/f900b/final/eri_engine.gds"

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func_on"
sdc  = ["flow/f900/eri_engine_tall_f900.sdc"]

[[mode]]
name = "func_off"
sdc  = ["flow/f900/eri_engine_tall_f900.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/f900/eri_engine_tall_f900.sdc"]

# ==========================================================================
# Port budgets beyond the specification's
# ==========================================================================
# Scan shift keeps the functional port budgets on the 10 ns clocks, and the
# scan ports get 0.2 ns in every mode.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name     = "row_in_*"
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "row_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "qin_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "iout_*"
modes     = ["shift"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "pwr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ==========================================================================
# Macros, by the project's own simulation models on the kit's abstracts
# ==========================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# ==========================================================================
# Scan, added after synthesis
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# ==========================================================================
# Power and IR drop
# ==========================================================================
# The (dd|dd) window of the workload run is the peak load. Feed points are
# the M9 straps under each bump's 16 um pad, written by
# flow/tall/bump_sources.py from the layout's DEF; the grade keeps the tile's
# bumps and M9 straps.
[power]
mode     = "func_on"
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
sources.VDD_AON = [["M9", 60.600, 184.950], ["M9", 68.600, 184.950], ["M9", 156.600, 184.950], ["M9", 164.600, 184.950]]
sources.VDD_ERI = [["M9", 8.600, 34.400], ["M9", 8.600, 134.400], ["M9", 16.600, 34.400], ["M9", 16.600, 134.400], ["M9", 56.600, 84.400], ["M9", 64.600, 84.400], ["M9", 112.600, 34.400], ["M9", 112.600, 134.400], ["M9", 120.600, 34.400], ["M9", 120.600, 134.400], ["M9", 160.600, 84.400], ["M9", 168.600, 84.400]]
sources.VSS = [["M9", 6.000, 84.400], ["M9", 10.000, 178.350], ["M9", 10.000, 186.350], ["M9", 14.000, 84.400], ["M9", 18.000, 178.350], ["M9", 18.000, 186.350], ["M9", 62.000, 34.400], ["M9", 62.000, 134.400], ["M9", 70.000, 34.400], ["M9", 70.000, 134.400], ["M9", 106.000, 178.350], ["M9", 106.000, 186.350], ["M9", 110.000, 84.400], ["M9", 114.000, 178.350], ["M9", 114.000, 186.350], ["M9", 118.000, 84.400], ["M9", 158.000, 34.400], ["M9", 158.000, 134.400], ["M9", 166.000, 34.400], ["M9", 166.000, 134.400]]

# ==========================================================================
# Clock-domain crossings
# ==========================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "row_rst_n", "apb_rst_n"]
reason = "reset pins, asynchronous at the pin, each into the two-flop reset synchronizer of its clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aon.u_apb.xreq", "u_aon.u_pwr.stop_req", "u_aon.u_pwr.reset_hold", "u_eri.u_core_regs.xack", "u_eri.u_sequencer.stop_ack"]
gated_by = ["u_eri.u_reset_sync.stage2", "u_aon.u_apb_rst_sync.stage2"]
reason = "four-phase request and stop handshakes and the datapath reset hold: levels held until answered, through two-flop synchronizers cleared by their domain's synchronized reset"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_apb.xaddr", "u_aon.u_apb.xwdata", "u_aon.u_apb.xwrite"]
reason = "held for the whole forwarded access; the datapath samples them only after the synchronized xreq has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_eri.u_core_regs.xrdata", "u_eri.u_core_regs.xerr"]
reason = "held while xack is high; the APB slave samples them only after the synchronized xack has risen"

[[crossing]]
scheme = "static"
from   = ["u_aon.u_pwr.clamp_release"]
reason = "the clamp enable changes only after the drain, when every clamped output is already zero, and before any transfer after power-up"
