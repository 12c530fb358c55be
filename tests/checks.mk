# ===========================================================================
# checks.mk
# The project's own checks beside the sign-off command
# ===========================================================================

include tools/own_checks.mk
include tests/ir.mk

CHECKS_OUT     ?= $(or $(BUILD),build)/checks
CHECKS_THREADS ?= 3
CHECKS_RESULTS ?= $(or $(BUILD),build)/layout/results/asap7/lysekil_awc/base
CHECKS_FINAL   ?= $(or $(BUILD),build)/layout/final
CHECKS_DEF     ?= $(CHECKS_FINAL)/lysekil_awc.def
CHECKS_NETLIST ?= $(CHECKS_FINAL)/lysekil_awc.v
CHECKS_SPEF    ?= $(CHECKS_OUT)/lysekil_awc.spef
CHECKS_CHAINS  ?= $(CHECKS_RESULTS)/scan_chains.txt
CHECKS_ORDER   ?= $(CHECKS_RESULTS)/scan_order.txt
CHECKS_DESIGN  ?= design.json
CHECKS_TIMER   ?= openroad
CHECKS_STA     ?= sta

CHECKS_LAYOUT_ENV = CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF)

.PHONY: own-checks check-scan-shift check-reset-x check-gate-idle check-clock-slew check-clock-skew \
        check-clock-layers check-cell-mix check-derates check-ir-bumps check-lef-pins check-spare-reach \
        check-spare-reach-placed

# Every check runs on the final layout, then on its bad input, which it must
# be seen to fail. All but the drop check run without the sign-off command's
# results.
LAYOUT_CHECKS = check-scan-shift check-reset-x check-gate-idle check-clock-slew check-clock-skew \
                check-clock-layers check-cell-mix check-derates check-lef-pins check-spare-reach \
                check-formal-survivor check-reset-sweep probe-reset probe-reset-load check-scan-enable \
                check-spare-reach-placed

.PHONY: layout-checks
layout-checks: $(LAYOUT_CHECKS)
own-checks: $(LAYOUT_CHECKS) check-ir-bumps

# ---------------------------------------------------------------------------
# Drop-in replacement
# ---------------------------------------------------------------------------

# The LEF abstract that make signoff builds keeps the pin names, edges and
# order of release 1.3
CHECKS_LEF ?= $(or $(BUILD),build)/handoff/lysekil_awc.lef

check-lef-pins:
	python3 tests/lef_pins.py $(CHECKS_LEF) signoff/release13_lef_pins.txt
	bash tests/lef_pins_bad.sh $(CHECKS_LEF) signoff/release13_lef_pins.txt $(CHECKS_OUT)/lef_pins_bad

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

SPARE_LEF = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

check-spare-reach: check-spare-reach-placed
	mkdir -p $(CHECKS_OUT)
	python3 tests/spare_reach.py --def $(CHECKS_DEF) --lef $(SPARE_LEF) --clusters 75 \
	  --report $(CHECKS_OUT)/spare_reach.rpt
	bash tests/spare_reach_bad.sh $(CHECKS_DEF) $(CHECKS_OUT)/spare_reach_bad $(SPARE_LEF)

# The same bounds on the legal placement after the clock tree, before routing
check-spare-reach-placed:
	mkdir -p $(CHECKS_OUT)
	python3 tests/spare_reach.py --def $(CHECKS_RESULTS)/4_cts_placed.def --lef $(SPARE_LEF) --clusters 75 \
	  --report $(CHECKS_OUT)/spare_reach_placed.rpt

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

$(CHECKS_SPEF): $(CHECKS_DEF) tests/extract.tcl
	mkdir -p $(CHECKS_OUT)
	CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$@ \
	  $(CHECKS_TIMER) -no_init -threads $(CHECKS_THREADS) -exit tests/extract.tcl \
	  > $(CHECKS_OUT)/extract.log 2>&1 || { tail -n 20 $(CHECKS_OUT)/extract.log; exit 1; }

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

check-scan-shift:
	python3 tests/scan_shift.py --netlist $(CHECKS_NETLIST) \
	  --chains $(CHECKS_CHAINS) --order $(CHECKS_ORDER) \
	  --work $(CHECKS_OUT)/scan_shift --threads $(CHECKS_THREADS)
	bash tests/scan_shift_bad.sh $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_ORDER) \
	  $(CHECKS_OUT)/scan_shift_bad $(CHECKS_THREADS)

check-reset-x:
	python3 tests/reset_x.py --root . --design $(CHECKS_DESIGN) --simulator "$(CHECKS_SIMULATOR)" \
	  --work $(CHECKS_OUT)/reset_x
	bash tests/reset_x_bad.sh $(CHECKS_OUT)/reset_x_bad "$(CHECKS_SIMULATOR)"

# The bench's reset tests over many seeds in both simulators, then the same
# sweep on the bench without its step-off, on the bench without its step-off
# and guard, and on a design whose load_ready stays high for an edge into
# the reset
RESET_SWEEP_SEEDS ?= 1-200
RESET_SWEEP_JOBS  ?= 6

.PHONY: check-reset-sweep check-reset-sweep-short
check-reset-sweep:
	mkdir -p $(CHECKS_OUT)
	python3 tests/reset_sweep/sweep.py --seeds $(RESET_SWEEP_SEEDS) --simulator "$(CHECKS_SIMULATOR)" \
	  --compiled "$(CHECKS_COMPILED)" --jobs $(RESET_SWEEP_JOBS) --work $(CHECKS_OUT)/reset_sweep \
	  --report $(CHECKS_OUT)/reset_sweep.rpt > $(CHECKS_OUT)/reset_sweep.log 2>&1; \
	status=$$?; tail -n 6 $(CHECKS_OUT)/reset_sweep.log; exit $$status
	bash tests/reset_sweep/sweep_bad.sh $(CHECKS_OUT)/reset_sweep_bad $(RESET_SWEEP_SEEDS) \
	  "$(CHECKS_SIMULATOR)" "$(CHECKS_COMPILED)" $(RESET_SWEEP_JOBS)

# Seeds 1 to 20 hold the runs that the bad inputs require
check-reset-sweep-short:
	$(MAKE) check-reset-sweep RESET_SWEEP_SEEDS=1-20

# The bench's runs with the check that an idle channel's gated clock stays
# still, which sign-off's bench cannot hold because it may not reach inside
# the design
check-gate-idle:
	python3 tests/gate_idle.py --root . --design $(CHECKS_DESIGN) --simulator "$(CHECKS_SIMULATOR)" \
	  --work $(CHECKS_OUT)/gate_idle
	bash tests/gate_idle_bad.sh $(CHECKS_OUT)/gate_idle_bad "$(CHECKS_SIMULATOR)"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

check-clock-slew: $(CHECKS_SPEF)
	TIMER=$(CHECKS_TIMER) bash tests/clock_slew.sh $(CHECKS_DEF) $(CHECKS_SPEF) \
	  $(CHECKS_OUT)/clock_slew $(CHECKS_THREADS)
	TIMER=$(CHECKS_TIMER) bash tests/clock_timing_bad.sh $(CHECKS_DEF) $(CHECKS_SPEF) \
	  $(CHECKS_OUT)/clock_slew_bad slew

check-clock-skew: $(CHECKS_SPEF)
	$(CHECKS_LAYOUT_ENV) CHECK_SDC=constraints/lysekil_awc_func.sdc CHECK_CORNER=slow \
	CHECK_REPORT=$(CHECKS_OUT)/clock_skew.rpt \
	  $(CHECKS_TIMER) -no_init -threads $(CHECKS_THREADS) -exit tests/clock_skew.tcl \
	  > $(CHECKS_OUT)/clock_skew.log 2>&1; \
	status=$$?; grep -E "^clk_|clock skew:|Error" $(CHECKS_OUT)/clock_skew.log; exit $$status
	TIMER=$(CHECKS_TIMER) bash tests/clock_timing_bad.sh $(CHECKS_DEF) $(CHECKS_SPEF) \
	  $(CHECKS_OUT)/clock_skew_bad skew
	TIMER=$(CHECKS_TIMER) bash tests/clock_timing_bad.sh $(CHECKS_DEF) $(CHECKS_SPEF) \
	  $(CHECKS_OUT)/clock_skew_bad skew-memory

check-clock-layers:
	mkdir -p $(CHECKS_OUT)
	python3 tests/clock_layers.py --def $(CHECKS_DEF) --report $(CHECKS_OUT)/clock_layers.rpt
	bash tests/clock_layers_bad.sh $(CHECKS_DEF) $(CHECKS_OUT)/clock_layers_bad

# ---------------------------------------------------------------------------
# Cells and constraints
# ---------------------------------------------------------------------------

check-cell-mix:
	python3 tests/cell_mix.py --netlist $(CHECKS_NETLIST) --def $(CHECKS_DEF)
	bash tests/cell_mix_bad.sh $(CHECKS_NETLIST) $(CHECKS_DEF) $(CHECKS_OUT)/cell_mix_bad

check-derates:
	mkdir -p $(CHECKS_OUT)
	for mode in func shift; do \
	  CHECK_NETLIST=$(CHECKS_NETLIST) CHECK_SDC=constraints/lysekil_awc_$$mode.sdc \
	  CHECK_WRITTEN=$(CHECKS_OUT)/derates_$$mode.sdc \
	    $(CHECKS_STA) -no_init -exit tests/derates.tcl > $(CHECKS_OUT)/derates_$$mode.log 2>&1; \
	  status=$$?; grep -E "^derates:|expected|missing|Error" $(CHECKS_OUT)/derates_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	TIMER=$(CHECKS_STA) bash tests/derates_bad.sh $(CHECKS_NETLIST) $(CHECKS_OUT)/derates_bad
