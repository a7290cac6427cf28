# ==========================================================================
# eri_engine_eco2.toml : sign-off configuration of ECO 2
# ==========================================================================
# ECO 2 is a metal-only change on the release 1.1 layout. Its design is the
# copy of the sources with ECO 1's and ECO 2's patches, and files.synth the
# synthesized copy. The drc check fails on the Boys table's M4.W.5 markers,
# the open item of releases 1.0 and 1.1. signoff/pending has no row for
# this configuration, because it is a file of releases 1.0 to 1.3, which
# the frozen-file checks hold byte for byte.

include = "signoff/eri_engine_eco2.limits.toml"
design  = "eco/eco2/design.json"

# The RTL match runs out of time on the five FP32 multipliers as for the
# released block.
patience = 4

[files]
synth = "build/eco2/synth/eri_engine.v"
def   = "build/eco2/final/eri_engine.def"
gds   = "build/eco2/final/eri_engine.gds"

# ==========================================================================
# Against release 1.1
# ==========================================================================
# Only metal changes: every cell, pin and port keeps its place, the clock
# trees keep their cells and sinks, and nothing on M8 and M9 moves.
[frozen]
start  = "build/eco1/final/eri_engine.def"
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
reason = "four-phase request and stop handshakes and the datapath reset hold: levels held until answered, each through a two-flop synchronizer; the stop_req and stop_ack synchronizers are cleared by their domain's synchronized reset, while u_eri.u_core_regs.u_xreq_sync and u_aon.u_apb.u_xack_sync are never cleared, so a request or acknowledge raised before a reset of the receiving side is still seen after it"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_apb.xaddr", "u_aon.u_apb.xwdata", "u_aon.u_apb.xwrite"]
reason = "loaded while xreq is low and held for the whole forwarded access, with no reset; the datapath samples them only after the synchronized xreq has risen"

[[crossing]]
scheme = "qualified"
from   = ["u_eri.u_core_regs.xrdata", "u_eri.u_core_regs.xerr"]
reason = "loaded only in an access cycle, which never comes while xack is high, and never cleared by the datapath reset; the APB slave samples them only after the synchronized xack has risen, and xack stays high across a datapath reset until xreq falls"

[[crossing]]
scheme = "static"
from   = ["u_aon.u_pwr.clamp_release"]
reason = "the clamp enable changes only when no register takes a clamped output: it engages after the drain, once the stop acknowledge has been taken and no forwarded access is outstanding, after which the power controller goes to OFF whatever stop_ack shows, and it releases after the datapath reset has held for four apb_clk cycles, before any transfer; the outputs that may be high at either change (stop_ack as the clamps engage, the held xrdata and xerr, iout_data and the chain outputs) are taken only under xack, iout_valid or scan mode, which are low then, since xack falls within three core_clk cycles of power-up while xreq is low"

# ==========================================================================
# Faults of the mend
# ==========================================================================
# Each puts back part of release 1.1's reset on the forwarded access. The
# bench's access_reset run sees the answer cleared, or an access performed
# both before and after the reset.
[[fault]]
name  = "eco2_answer_cleared"
build = "make eco2-src && sed -i 's/^        if (access) begin$/        if (!rst_n) begin xrdata <= 32'\\''d0; xerr <= 1'\\''b0; end else if (access) begin/' build/eco2/src/rtl/core_regs.v && grep -q 'if (!rst_n) begin xrdata' build/eco2/src/rtl/core_regs.v"
fails = "bench"

[[fault]]
name  = "eco2_xack_cleared"
build = "make eco2-src && sed -i 's/^        if (access & rst_n)$/        if (!rst_n) xack <= 1'\\''b0; else if (access)/' build/eco2/src/rtl/core_regs.v && grep -q 'if (!rst_n) xack <=' build/eco2/src/rtl/core_regs.v"
fails = "bench"

[[fault]]
name  = "eco2_request_taken_again"
build = "make eco2-src && sed -i 's/access <= request_seen & ~xack;/access <= request_seen;/' build/eco2/src/rtl/core_regs.v && grep -q 'access <= request_seen;' build/eco2/src/rtl/core_regs.v"
fails = "bench"
