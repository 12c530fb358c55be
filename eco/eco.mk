# ===========================================================================
# eco.mk
# Lane mute as a metal-only change on the base layout
# ===========================================================================

ECO_DIR      = $(BUILD)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL      = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: eco eco-src eco-synth eco-layout eco-check-base

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The RTL, model and bench are copied and patched, so that rtl/ and tb/
# keep building the base layout. The copy's design description names the
# patched files.
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv) design.json $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/awc_|"$(ECO_SRC)/tb/awc_|' \
	  -e 's|"tb/lysekil_|"$(ECO_SRC)/tb/lysekil_|' design.json > $(ECO_DIR)/design.json
	touch $@

# ---------------------------------------------------------------------------
# Patched netlist
# ---------------------------------------------------------------------------

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/$(TOP).v: $(ECO_SRC)/.patched $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(ECO_SYNTH) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(ECO_SYNTH)/synth.log 2>&1 \
	|| { tail -n 40 $(ECO_SYNTH)/synth.log; exit 1; }
	cat $(ECO_SYNTH)/cell_count.rpt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The change starts from the signed-off base, which the unchanged flow
# rebuilds; its final DEF must be that base's.
ECO_BASE_SHA256 = aad57aaaff0d1ec620e674829f1aa4d541027644262e0ecf9342eb783e60454f

ECO_RESULTS = $(LAYOUT_DIR)/results/asap7/lysekil_awc/eco
ECO_LOGS    = $(LAYOUT_DIR)/logs/asap7/lysekil_awc/eco
ECO_REPORTS = $(LAYOUT_DIR)/reports/asap7/lysekil_awc/eco
ECO_FINAL   = $(ECO_DIR)/final
ECO_INPUTS  = eco/mute.tcl eco/eco.mk flow/query.tcl flow/config.mk

eco: layout-final eco-src eco-synth
	$(MAKE) --no-print-directory eco-layout

eco-check-base:
	echo "$(ECO_BASE_SHA256)  $(LAYOUT_FINAL)/lysekil_awc.def" | sha256sum --check --status \
	  || { echo "eco: $(LAYOUT_FINAL)/lysekil_awc.def is not the signed-off base"; exit 1; }

# The change runs again when the base or the script changes, by content.
eco-layout: eco-check-base
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	{ echo $(ECO_BASE_SHA256); sha256sum $(ECO_INPUTS); } > $(ECO_RESULTS)/inputs.new
	if cmp -s $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sum && [ -f $(ECO_FINAL)/lysekil_awc.gds ]; then \
	  rm $(ECO_RESULTS)/inputs.new; echo "eco: layout up to date"; exit 0; fi; \
	rm -f $(ECO_RESULTS)/inputs.sum $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* $(ECO_FINAL)/*; \
	$(LAYOUT_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath eco/mute.tcl) ECO_FLOW=$(LAYOUT_HOOKS) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DB=../base/6_final.odb ECO_SDC=../base/6_1_fill.sdc run > /dev/null; \
	grep -q "ECO-0021" $(ECO_LOGS)/6_0_eco.log && [ -f $(ECO_RESULTS)/6_1_fill.odb ] \
	  || { grep -E "ERROR|Error|error:" $(ECO_LOGS)/6_0_eco.log | tail -n 20; echo "eco: the change failed"; exit 1; }; \
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	cd $(ECO_RESULTS) && echo "read_db 6_final.odb; write_def 6_final.def" > write_def.tcl && \
	  $(OPENROAD_EXE) -no_init -exit write_def.tcl > /dev/null || exit 1; cd $(CURDIR); \
	for kind in def gds v; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/lysekil_awc.$$kind; done; \
	cp $(ECO_REPORTS)/eco_spares.rpt $(ECO_FINAL)/; \
	mv $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sum
