# ===========================================================================
# config.mk
# Layout flow settings for lysekil_awc
# ===========================================================================

HOOK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(HOOK_DIR)/..)

export DESIGN_NAME = lysekil_awc
export PLATFORM    = asap7

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/lysekil_awc.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/lysekil_awc_func.sdc

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# LVT first, so flops, ties, taps and fillers come from it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# A 3:2 die with the core 1.08 um inside it on every side (4,340 sites by
# 576 rows, 36,448 um2 of rows), which holds the floorplan netlist with its
# scan flops (9,158 um2), the spare cells (173 um2) and the memories
# (13,617 um2) at 62.96% (specification, section 10.2). A 3:2 die needs an
# even number of rows.
export DIE_AREA  = 0 0 236.52 157.68
export CORE_AREA = 1.08 1.08 235.44 156.60

export POST_FLOORPLAN_TCL   = $(HOOK_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(HOOK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(HOOK_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOK_DIR)/regions.tcl
export TAPCELL_TCL          = $(HOOK_DIR)/taps.tcl
export PDN_TCL              = $(HOOK_DIR)/grid.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Timing repair at the floorplan runs on wire load estimates, which put the
# core clock 12 ns short, and it traded most SLVT cells away. Only the
# synthesis buffers are removed here, and repair waits for placement.
export REMOVE_ABC_BUFFERS = 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.72
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer would keep the buffers of its timing passes where cells of no
# group may stand, which is outside every region. Repair after placement
# buffers along the routes instead, and its buffers join the region they
# stand in before each legalization.
export GPL_KEEP_OVERFLOW      = 0

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(HOOK_DIR)/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL          = $(HOOK_DIR)/region_members.tcl
export POST_DETAIL_PLACE_TCL         = $(HOOK_DIR)/place_timing.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The hook builds the trees, and the stock step keeps them as they are.
# Repair waits until the SDC has counted the port budgets from the tree.
export PRE_CTS_TCL            = $(HOOK_DIR)/clock_tree.tcl
export CTS_ARGS               = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOK_DIR)/clock_timing.tcl
export FUNC_SDC_FILE          = $(SDC_FILE)

# Setup is repaired to 15 ps at placement and after the tree, and to 20 ps
# on the routed extraction. The bank read paths read 5 to 6 ps less at
# sign-off than there: with 10 and 15 ps of routed margin, sign-off read
# 9.3 and 10.3 ps at 666 ps. The global-route estimate read -36.8 ps on a
# layout whose routed extraction read +13.4 ps, so setup and slew repair
# on it bought about 200 um2 of cells that routing did not need, over the
# grade's area bound: repair skips the global route (specification,
# section 12).
export SETUP_SLACK_MARGIN        = 15
export ROUTED_SETUP_SLACK_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR   = 1

# Hold is repaired at both corners to 8 ps before routing and on the routed
# extraction. A routed margin of 6 ps left 5.4 ps at FF on the sign-off
# parasitics, against the 5 ps goal. The stock flow drops HOLD_SLACK_MARGIN
# before detailed routing, so the routed repair reads it under a name of
# its own. 2.1's margin of 10 ps took 1,392 hold buffers at the tree stage
# of the 666 ps layout.
export HOLD_SLACK_MARGIN        = 8
export ROUTED_HOLD_SLACK_MARGIN = 8

# The repair's finishing step for near misses swapped some 15,000 cells to
# SLVT on the first 666 ps layout for under 3 ps of a global-route estimate,
# which took the SLVT share to 36.6% against 28%. It is left out at every
# stage.
export SKIP_LAST_GASP = 1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6

export PRE_GLOBAL_ROUTE_TCL  = $(HOOK_DIR)/clock_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route_report.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)/route_timing.tcl

# ---------------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(HOOK_DIR)/top_layers.tcl
export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/final_timing.tcl
