# ===========================================================================
# eco.mk
# Synchronizer ECO on the released layout
# ===========================================================================

ECO_DIR      = $(BUILD)/eco
ECO_RTL_DIR  = $(ECO_DIR)/rtl
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL      = $(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL_FILES)))

.PHONY: eco-rtl eco-synth

# ---------------------------------------------------------------------------
# Patched RTL
# ---------------------------------------------------------------------------

# The frozen RTL is copied and the patches are applied to the copy, so that
# rtl/ keeps building the released layout.
eco-rtl: $(ECO_RTL_DIR)/.patched

$(ECO_RTL_DIR)/.patched: $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR) $(ECO_DIR)/patch
	mkdir -p $(ECO_DIR)/patch $(ECO_RTL_DIR)
	cp -r rtl $(ECO_DIR)/patch/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/patch < $$patch || exit 1; \
	done
	cp $(ECO_DIR)/patch/rtl/*.sv $(ECO_RTL_DIR)/
	touch $@

# ---------------------------------------------------------------------------
# Patched netlist
# ---------------------------------------------------------------------------

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/$(TOP).v: $(ECO_RTL_DIR)/.patched $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(ECO_SYNTH) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(ECO_SYNTH)/synth.log 2>&1 \
	|| { tail -n 40 $(ECO_SYNTH)/synth.log; exit 1; }
	cat $(ECO_SYNTH)/cell_count.rpt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The ECO starts from the released routed layout, which the unchanged flow
# rebuilds; its final DEF must be the released one.
ECO_BASE_SHA256 = a8f24d53a1841da53ce8e01102f2aa195ce928c07794b9982c0cadb38a037bd6

ECO_RESULTS = $(LAYOUT_DIR)/results/asap7/lysekil_awc/eco
ECO_LOGS    = $(LAYOUT_DIR)/logs/asap7/lysekil_awc/eco
ECO_REPORTS = $(LAYOUT_DIR)/reports/asap7/lysekil_awc/eco
ECO_FINAL   = $(ECO_DIR)/final
ECO_INPUTS  = eco/synchronizers.tcl eco/eco.mk flow/config.mk

.PHONY: eco eco-layout eco-check-base

eco: layout-final eco-synth
	$(MAKE) --no-print-directory eco-layout

eco-check-base:
	echo "$(ECO_BASE_SHA256)  $(LAYOUT_FINAL)/lysekil_awc.def" | sha256sum --check --status \
	  || { echo "eco: $(LAYOUT_FINAL)/lysekil_awc.def is not the released layout"; exit 1; }

# The edit runs again when the start or the script changes, by content.
eco-layout: eco-check-base
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	{ echo $(ECO_BASE_SHA256); sha256sum $(ECO_INPUTS); } > $(ECO_RESULTS)/inputs.new
	if cmp -s $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sum && [ -f $(ECO_FINAL)/lysekil_awc.gds ]; then \
	  rm $(ECO_RESULTS)/inputs.new; echo "eco: layout up to date"; exit 0; fi; \
	rm -f $(ECO_RESULTS)/inputs.sum $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* $(ECO_FINAL)/*; \
	$(LAYOUT_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath eco/synchronizers.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DB=../base/6_final.odb ECO_SDC=../base/6_1_fill.sdc run > /dev/null; \
	grep -q "ECO-0008" $(ECO_LOGS)/6_0_eco.log && [ -f $(ECO_RESULTS)/6_1_fill.odb ] \
	  || { grep -E "ERROR|Error|error:" $(ECO_LOGS)/6_0_eco.log | tail -n 20; echo "eco: the edit failed"; exit 1; }; \
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	cd $(ECO_RESULTS) && echo "read_db 6_final.odb; write_def 6_final.def" > write_def.tcl && \
	  $(OPENROAD_EXE) -no_init -exit write_def.tcl > /dev/null || exit 1; cd $(CURDIR); \
	for kind in def gds v; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/lysekil_awc.$$kind; done; \
	cp $(ECO_REPORTS)/eco_changes.txt $(ECO_FINAL)/; \
	mv $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sum
