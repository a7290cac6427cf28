# ==========================================================================
# eri_engine.toml : sign-off configuration of the flat block
# ==========================================================================

include = "signoff/eri_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/eri_engine.v"
def   = "build/final/eri_engine.def"
gds   = "build/final/eri_engine.gds"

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
# Macros, by the project's own simulation models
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
