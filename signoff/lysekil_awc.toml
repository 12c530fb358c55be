# ==========================================================================
# lysekil_awc.toml
# Sign-off configuration of the flat level, 1.4 GHz part
# ==========================================================================

include = ["signoff/lysekil_awc.limits.toml", "signoff/lysekil_awc_common.toml"]

# --------------------------------------------------------------------------
# Modes: the SDC reads the core period of this grade from CORE_PERIOD_PS
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lysekil_awc_func.sdc"]
vars = { CORE_PERIOD_PS = "714" }

[[mode]]
name = "shift"
sdc  = ["constraints/lysekil_awc_shift.sdc"]
vars = { CORE_PERIOD_PS = "714" }

# --------------------------------------------------------------------------
# Release 3.0 goals at 1.4 GHz
# --------------------------------------------------------------------------

# 576 rows of 4,340 sites inside a 236.52 x 157.68 um die, held from 2.1
[[goal]]
figure = "die_area_um2"
max    = 37295

# At the 1.4 GHz period. The layout of the 1.5 GHz grade takes more logic
# and SLVT cells than that of 2.1 (89.3 mW, 91 mW bound): its first run
# read 92.8 mW (specification, section 12)
[[goal]]
figure = "power_mw"
max    = 93

# The one layout serves both grades, so the bound is the grade's: the
# 666 ps logic and its repair take the cells over 2.1's bound of 11,972 um2
# (specification, section 12)
[[goal]]
figure = "cell_area_um2"
max    = 12330

[[goal]]
figure = "placed_cells"
max    = 88000

# At 714 ps, with the end-of-life derate
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

# --------------------------------------------------------------------------
# Outline, ports, pins and pin order of release 2.1
# --------------------------------------------------------------------------

# Outline, rows, memories and pins of the release 2.1 layout, written by
# tests/pin_frame.py from its final DEF (SHA-256 008e71ef...). Release 3.0
# takes the place of 2.1 in the chip, so the outline, the ports and the pin
# shapes, edges and order stay as they were; the memories may move.
[frozen]
start  = "signoff/release21_frame.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 replaces release 2.1 in the chip with the same outline, ports and pins"
