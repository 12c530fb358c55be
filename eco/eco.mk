# ===========================================================================
# eco.mk
# Metal-only changes on the signed-off base layout
# ===========================================================================

# A change is named by ECO_CHANGE, with its script eco/$(ECO_CHANGE).tcl and
# its patches eco/$(ECO_CHANGE)_*.patch against rtl/ and tb/.
ECO_CHANGE  ?=
ECO_DIR      = $(BUILD)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO_CHANGE)_*.patch))

.PHONY: eco eco-name eco-src eco-layout eco-check-base eco-spares check-change

eco-name:
	@[ -n "$(ECO_CHANGE)" ] && [ -f eco/$(ECO_CHANGE).tcl ] \
	  || { echo "eco: name a change with ECO_CHANGE=NAME, whose script is eco/NAME.tcl"; exit 1; }

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The RTL, model and bench are copied and patched, so that rtl/ and tb/
# keep building the base layout. The copy's design description names the
# patched files.
eco-src: eco-name $(ECO_SRC)/.patched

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
# Base guard
# ---------------------------------------------------------------------------

# A change starts from the signed-off base, which the unchanged flow
# rebuilds; its final DEF must be that base's (release 3.2).
ECO_BASE_SHA256 = 11abb93221f33432f518e94b8be649af1f4837c747e849418b2c34f151b85625

eco-check-base:
	echo "$(ECO_BASE_SHA256)  $(LAYOUT_FINAL)/lysekil_awc.def" | sha256sum --check --status \
	  || { echo "eco: $(LAYOUT_FINAL)/lysekil_awc.def is not the signed-off base"; exit 1; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

ECO_RESULTS = $(LAYOUT_DIR)/results/asap7/lysekil_awc/eco
ECO_LOGS    = $(LAYOUT_DIR)/logs/asap7/lysekil_awc/eco
ECO_REPORTS = $(LAYOUT_DIR)/reports/asap7/lysekil_awc/eco
ECO_FINAL   = $(ECO_DIR)/final
ECO_INPUTS  = eco/$(ECO_CHANGE).tcl eco/frame.tcl eco/query.tcl eco/eco.mk flow/query.tcl flow/config.mk
ECO_RUN     = $(LAYOUT_FLOW) ECO_FLOW=$(LAYOUT_HOOKS) \
  ECO_DB=../base/6_final.odb ECO_SDC=../base/6_1_fill.sdc

eco: eco-name layout-final eco-src
	$(MAKE) --no-print-directory eco-layout

# The change runs again when the base or the script changes, by content.
eco-layout: eco-name eco-check-base
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	{ echo $(ECO_BASE_SHA256); sha256sum $(ECO_INPUTS); } > $(ECO_RESULTS)/inputs.new
	if cmp -s $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sum && [ -f $(ECO_FINAL)/lysekil_awc.gds ]; then \
	  rm $(ECO_RESULTS)/inputs.new; echo "eco: layout up to date"; exit 0; fi; \
	rm -f $(ECO_RESULTS)/inputs.sum $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.* $(ECO_FINAL)/*; \
	$(ECO_RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath eco/$(ECO_CHANGE).tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco run > /dev/null; \
	grep -q "ECO-0021" $(ECO_LOGS)/6_0_eco.log && [ -f $(ECO_RESULTS)/6_1_fill.odb ] \
	  || { grep -E "ERROR|Error|error:" $(ECO_LOGS)/6_0_eco.log | tail -n 20; echo "eco: the change failed"; exit 1; }; \
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	cd $(ECO_RESULTS) && echo "read_db 6_final.odb; write_def 6_final.def" > write_def.tcl && \
	  $(OPENROAD_EXE) -no_init -exit write_def.tcl > /dev/null || exit 1; cd $(CURDIR); \
	for kind in def gds v; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/lysekil_awc.$$kind; done; \
	cp $(ECO_REPORTS)/eco_spares.rpt $(ECO_FINAL)/; \
	mv $(ECO_RESULTS)/inputs.new $(ECO_RESULTS)/inputs.sum

# ---------------------------------------------------------------------------
# Spare report
# ---------------------------------------------------------------------------

# The frame run on the routed base with no change: every free spare, by
# region and kind.
ECO_SPARES = $(ECO_DIR)/spares

eco-spares: layout-final
	mkdir -p $(ECO_SPARES)
	$(ECO_RUN) FLOW_VARIANT=spares RUN_SCRIPT=$(abspath eco/spare_report.tcl) \
	  RUN_LOG_NAME_STEM=spare_report run > $(ECO_SPARES)/run.log 2>&1 \
	  || { tail -n 20 $(ECO_SPARES)/run.log; exit 1; }
	grep -q "ECO-0022" $(LAYOUT_DIR)/logs/asap7/lysekil_awc/spares/spare_report.log \
	  || { echo "eco: the spare report did not finish"; exit 1; }
	cp $(LAYOUT_DIR)/reports/asap7/lysekil_awc/spares/eco_spares.rpt $(ECO_SPARES)/
	sed -n '/Free spare cells left/,$$p' $(ECO_SPARES)/eco_spares.rpt | tail -n 6

# ---------------------------------------------------------------------------
# Change check
# ---------------------------------------------------------------------------

# The bench run that tests a change must fail on the base RTL and on the
# base's routed netlist, and pass on the changed netlist. ECO_CHECK_RUN
# gives its plusargs.
ECO_CHECK_RUN ?=
CHANGE_WORK    = $(ECO_DIR)/change_check
CHANGE_THREADS ?= 3

check-change: eco-name $(ECO_SRC)/.patched
	@[ -n "$(ECO_CHECK_RUN)" ] || { echo "eco: give the bench run with ECO_CHECK_RUN"; exit 1; }
	status=0; \
	python3 tests/change_check.py --design $(ECO_DIR)/design.json --rtl $(RTL_FILES) --run "$(ECO_CHECK_RUN)" \
	  --expect fail --label "base RTL" --work $(CHANGE_WORK)/base_rtl --threads $(CHANGE_THREADS) \
	  > $(CHANGE_WORK)_base_rtl.log 2>&1 & rtl=$$!; \
	python3 tests/change_check.py --design $(ECO_DIR)/design.json --netlist $(LAYOUT_FINAL)/lysekil_awc.v \
	  --run "$(ECO_CHECK_RUN)" --expect fail --label "base netlist" --work $(CHANGE_WORK)/base_netlist \
	  --threads $(CHANGE_THREADS) > $(CHANGE_WORK)_base_netlist.log 2>&1 & base=$$!; \
	python3 tests/change_check.py --design $(ECO_DIR)/design.json --netlist $(ECO_FINAL)/lysekil_awc.v \
	  --run "$(ECO_CHECK_RUN)" --expect pass --label "changed netlist" --work $(CHANGE_WORK)/changed_netlist \
	  --threads $(CHANGE_THREADS) > $(CHANGE_WORK)_changed_netlist.log 2>&1 & changed=$$!; \
	wait $$rtl || status=1; wait $$base || status=1; wait $$changed || status=1; \
	tail -q -n 1 $(CHANGE_WORK)_base_rtl.log $(CHANGE_WORK)_base_netlist.log $(CHANGE_WORK)_changed_netlist.log; \
	exit $$status
