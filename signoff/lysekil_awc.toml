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
# Ports not covered by the specification's entries: clock and reset drivers,
# the functional ports in shift (held to their functional budgets), and the
# scan ports in func
# --------------------------------------------------------------------------

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac*"
modes = ["shift"]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "trigger"
modes = ["shift"]
input_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.430]
output_ns = [0.0, 1.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
