# ==========================================================================
# eri_engine_eco1.toml : sign-off configuration of ECO 1
# ==========================================================================
# ECO 1 is a metal-only change on the release 1.0 layout. Its design is the
# patched copy of the released sources, and files.synth the synthesized
# patched RTL.

include = "signoff/eri_engine_eco1.limits.toml"
design  = "eco/eco1/design.json"

# The RTL match runs out of time on the five FP32 multipliers as for the
# released block.
patience = 4

[files]
synth = "build/eco1/synth/eri_engine.v"
def   = "build/eco1/final/eri_engine.def"
gds   = "build/eco1/final/eri_engine.gds"

# ==========================================================================
# Against release 1.0
# ==========================================================================
# Only metal changes: every cell, pin and port keeps its place, the clock
# trees keep their cells and sinks, and nothing on M8 and M9 moves.
[frozen]
start  = "build/final/eri_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func_on"
sdc  = ["flow/constraints/eri_engine.sdc"]

[[mode]]
name = "func_off"
sdc  = ["flow/constraints/eri_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/eri_engine.sdc"]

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
# flow/scripts/bump_sources.py from the layout's DEF.
[power]
mode     = "func_on"
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
sources.VDD_AON = [["M9", 28.600, 119.755], ["M9", 36.600, 119.755], ["M9", 228.600, 119.755], ["M9", 236.600, 119.755]]
sources.VDD_ERI = [["M9", 24.600, 17.325], ["M9", 32.600, 17.325], ["M9", 80.600, 65.610], ["M9", 88.600, 65.610], ["M9", 128.600, 17.325], ["M9", 128.600, 108.125], ["M9", 136.600, 17.325], ["M9", 136.600, 108.125], ["M9", 176.600, 65.610], ["M9", 184.600, 65.610], ["M9", 224.600, 17.325], ["M9", 232.600, 17.325]]
sources.VSS = [["M9", 30.000, 65.610], ["M9", 38.000, 65.610], ["M9", 74.000, 111.370], ["M9", 74.000, 118.355], ["M9", 78.000, 16.025], ["M9", 78.000, 109.525], ["M9", 82.000, 111.370], ["M9", 82.000, 118.355], ["M9", 86.000, 16.025], ["M9", 86.000, 109.525], ["M9", 126.000, 65.610], ["M9", 134.000, 65.610], ["M9", 174.000, 16.025], ["M9", 174.000, 109.525], ["M9", 178.000, 111.370], ["M9", 178.000, 118.355], ["M9", 182.000, 16.025], ["M9", 182.000, 109.525], ["M9", 186.000, 111.370], ["M9", 186.000, 118.355], ["M9", 230.000, 65.610], ["M9", 238.000, 65.610]]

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

# ==========================================================================
# Faults of the new clear term
# ==========================================================================
# Each drops part of the term from the patched copy. The bench's
# ecc_restart run sees the whole term or the hold on ECC_STATUS bit 1
# missing; the error pulse alone only moves the clear by one cycle, which
# the datapath control unit test checks.
[[fault]]
name  = "eco1_clear_term_dropped"
build = "make eco1-src && cp rtl/core_regs.v build/eco1/src/rtl/core_regs.v"
fails = "bench"

[[fault]]
name  = "eco1_seen_term_dropped"
build = "make eco1-src && sed -i 's/= uncorrectable_event | uncorrectable_seen;/= uncorrectable_event;/' build/eco1/src/rtl/core_regs.v && grep -q 'table_closed = uncorrectable_event;' build/eco1/src/rtl/core_regs.v"
fails = "bench"

[[fault]]
name    = "eco1_event_term_dropped"
build   = "make eco1-src && sed -i 's/= uncorrectable_event | uncorrectable_seen;/= uncorrectable_seen;/' build/eco1/src/rtl/core_regs.v && grep -q 'table_closed = uncorrectable_seen;' build/eco1/src/rtl/core_regs.v"
command = "make eco1-unit"
says    = "FAIL  unit core_control"
