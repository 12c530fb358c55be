# ==========================================================================
# Makefile
# Build of the Lysekil-AWC block
# ==========================================================================

TOP       := lysekil_awc
BUILD     := build
SYNTH_DIR := $(BUILD)/synth

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_PACKAGE := rtl/awc_pkg.sv
RTL_FILES   := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

SDC_FUNC  := constraints/$(TOP)_func.sdc

# The one layout is built for the 1.5 GHz grade: synthesis and the layout
# flow read the core period of 666 ps from CORE_PERIOD_PS in the SDC. Each
# grade's sign-off configuration sets its own period.
CORE_PERIOD_PS ?= 666
export CORE_PERIOD_PS

include tools/tools.mk

.PHONY: all synth early clean-synth
.DELETE_ON_ERROR:

all: synth

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_DIR)/period.txt
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cell_count.rpt

# Constraints of every mode against the synthesized netlist
early: $(SYNTH_DIR)/$(TOP).v
	signoff run signoff/$(TOP).toml --early $<

# The period is an input of synthesis like a file: a changed value rebuilds
$(SYNTH_DIR)/period.txt: FORCE
	@mkdir -p $(@D)
	@echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

clean-synth:
	rm -rf $(SYNTH_DIR)

-include flow/flow.mk
include tools/equiv.mk
-include flow/reports.mk
-include tests/mtbf.mk
-include flow/handoff.mk
-include flow/tables.mk
-include flow/enable_groups.mk
-include eco/eco.mk
include tests/formal/formal.mk

# The scan enable report reads the parasitics that make signoff extracts
# first, since the sign-off run empties its own folder
SCAN_ENABLE_SPEF_SS = $(BUILD)/signoff/parasitics/parasitics/SS.spef
SCAN_ENABLE_SPEF_FF = $(BUILD)/signoff/parasitics/parasitics/FF.spef
include tests/scan_enable.mk
include tests/reset_sweep/probe.mk

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

SIGNOFF_CONFIG     := signoff/$(TOP).toml
SIGNOFF_CONFIG_1G5 := signoff/$(TOP)_1g5.toml
SIGNOFF_JOBS   ?= 4
PLACED_DIR      = $(LAYOUT_RESULTS)

.PHONY: ci check-function check-early check-floorplan check-layout-run signoff check-ir-bumps-1g5

# Bench with coverage and mutants, and the design description
check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function

# Constraints and taps on the routed layout
check-early: layout-final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(LAYOUT_FINAL)/$(TOP).def \
	  --out $(BUILD)/signoff/early

# Floorplan and scan targets, and the same check on broken layouts
check-floorplan: layout-def
	python3 tests/check_floorplan.py \
	  --floorplan $(PLACED_DIR)/2_1_floorplan.def --placed $(PLACED_DIR)/3_5_place_dp.def \
	  --config flow/config.mk --south flow/pins/south.txt \
	  --chains $(PLACED_DIR)/scan_chains.txt --order $(PLACED_DIR)/scan_order.txt
	bash tests/check_floorplan_bad.sh \
	  $(PLACED_DIR)/2_1_floorplan.def $(PLACED_DIR)/3_5_place_dp.def \
	  --config flow/config.mk --south flow/pins/south.txt \
	  --chains $(PLACED_DIR)/scan_chains.txt --order $(PLACED_DIR)/scan_order.txt

# Slack at both core periods and router markers of the routed layout against
# the open items
FINAL_REPORTS = $(LAYOUT_DIR)/reports/asap7/lysekil_awc/base
check-layout-run: layout-final
	python3 tests/check_layout_run.py --summary $(FINAL_REPORTS)/6_final_summary.rpt \
	  --grades $(FINAL_REPORTS)/6_final_grades.rpt \
	  --drc $(FINAL_REPORTS)/5_route_drc.rpt --pending signoff/pending
	bash tests/check_layout_run_bad.sh $(FINAL_REPORTS)/6_final_summary.rpt $(FINAL_REPORTS)/6_final_grades.rpt

ci: check-function check-reset-sweep-short synth layout-final check-early check-floorplan check-layout-run check-equiv

-include tests/checks.mk

# Full sign-off from a clean checkout: synthesis, the layout to GDS, the
# hand-off views from the sign-off extraction, then the sign-off command
# under the configuration of each grade, the project's own checks and the
# synchronizer MTBF at both core periods. A release is make signoff
# SIGNOFF_FLAGS=--release, which compares the figures of each configuration
# with runs/signoff.csv; the record is written by a run of its own. The two
# configurations run side by side, and every own check runs even when an
# earlier one fails.
SIGNOFF_FLAGS      ?=
SIGNOFF_PARASITICS  = $(BUILD)/signoff/parasitics
SIGNOFF_LOGS        = $(BUILD)/signoff

signoff: synth layout-final
	mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics --out $(SIGNOFF_PARASITICS) \
	  > $(SIGNOFF_LOGS)/parasitics.log 2>&1 || { tail -n 20 $(SIGNOFF_LOGS)/parasitics.log; exit 1; }
	$(MAKE) -j 3 handoff-layout handoff-sdc handoff-liberty HANDOFF_THREADS=2 \
	  HANDOFF_PARASITICS=$(SIGNOFF_PARASITICS)/parasitics > $(SIGNOFF_LOGS)/views.log 2>&1 \
	  || { tail -n 20 $(SIGNOFF_LOGS)/views.log; exit 1; }
	status=0; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/base \
	    > $(SIGNOFF_LOGS)/base.log 2>&1; } & base=$$!; \
	{ signoff run $(SIGNOFF_CONFIG_1G5) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/base_1g5 > $(SIGNOFF_LOGS)/base_1g5.log 2>&1; } & grade=$$!; \
	{ $(MAKE) -k layout-checks mtbf-grades > $(SIGNOFF_LOGS)/checks_layout.log 2>&1; } & checks=$$!; \
	wait $$base || status=1; \
	wait $$grade || status=1; \
	wait $$checks || { status=1; echo "own checks failed"; }; \
	$(MAKE) check-ir-bumps check-ir-bumps-1g5 > $(SIGNOFF_LOGS)/checks_drop.log 2>&1 \
	  || { status=1; echo "drop check failed"; }; \
	tail -n 4 $(SIGNOFF_LOGS)/base.log; \
	tail -n 4 $(SIGNOFF_LOGS)/base_1g5.log; \
	grep -h -E "^(bad input caught|[a-z ]+: (PASS|FAIL|pass)|MTBF)" \
	  $(SIGNOFF_LOGS)/checks_layout.log $(SIGNOFF_LOGS)/checks_drop.log; \
	exit $$status

# The drop of the 1.5 GHz grade, with its scaled memory power and the power
# of its own sign-off run
check-ir-bumps-1g5:
	$(MAKE) check-ir-bumps IR_LIMITS=signoff/lysekil_awc_1g5.limits.toml \
	  IR_POWER=$(BUILD)/signoff/base_1g5/power/instances.tsv IR_OUT=$(BUILD)/ir_bumps_1g5
