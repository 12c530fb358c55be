# ==========================================================================
# lysekil_awc.toml
# Sign-off configuration of the flat level
# ==========================================================================

include = "signoff/lysekil_awc.limits.toml"
design  = "design.json"
patience = 3

[vars]
synth = "build/synth"
final = "build/layout/final"

[files]
synth = "$synth/lysekil_awc.v"
def   = "$final/lysekil_awc.def"
gds   = "$final/lysekil_awc.gds"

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

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_rst.g_sync.stage_q", "u_core_rst_in_fabric.g_sync.stage_q", "u_core_rst_async.g_async.release_q"]
modes  = ["func"]
reason = "the core reset pin, synchronized in both domains and in the load_ready gate"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_rst.g_sync.stage_q", "u_fabric_rst_in_core.g_sync.stage_q"]
modes  = ["func"]
reason = "the fabric reset pin, synchronized in both domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req_q", "u_cdc.ack_q", "u_cdc.fabric_xrst_q"]
gated_by = ["u_cdc.exchange_q"]
reason = "request and acknowledge levels of the four-phase handshake, and the fabric crossing reset of the reset exchange; the core side's synchronizer is cleared while the reset exchange holds it"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.payload_*", "u_cdc.reply_*"]
reason = "transaction payload and reply, held while the request or acknowledge level that qualifies them is up"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain moves from clk_core to clk_fabric"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ, so only htrans[1] is read"
