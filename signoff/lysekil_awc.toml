# ==========================================================================
# lysekil_awc.toml
# Sign-off configuration of the flat level
# ==========================================================================

include = "signoff/lysekil_awc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/lysekil_awc.v"
def   = "build/layout/final/lysekil_awc.def"
gds   = "build/layout/final/lysekil_awc.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lysekil_awc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lysekil_awc_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# --------------------------------------------------------------------------
# Scan, inserted after placement
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by location after the first global placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
mode = "func"
