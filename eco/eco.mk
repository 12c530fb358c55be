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
# Reference netlist
# ---------------------------------------------------------------------------

# The base's synthesized netlist with the mute added by the same query, the
# netlist that the change's layout is proved equal to. A new synthesis of
# the patched RTL restructured the FIR products, and one of their bits was
# left undecided by that proof.
ECO_REFERENCE_INPUTS = eco/mute_netlist.tcl eco/mute_query.tcl flow/query.tcl

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/$(TOP).v: $(LAYOUT_RESULTS)/1_synth.odb $(ECO_REFERENCE_INPUTS)
	mkdir -p $(ECO_SYNTH)
	$(LAYOUT_FLOW) RUN_SCRIPT=$(abspath eco/mute_netlist.tcl) ECO_FLOW=$(LAYOUT_HOOKS) \
	  ECO_NETLIST=$(abspath $@) RUN_LOG_NAME_STEM=eco_reference run > $(ECO_SYNTH)/reference.log 2>&1 \
	  || { tail -n 20 $(ECO_SYNTH)/reference.log; rm -f $@; exit 1; }
	grep -q "ECO-0031" $(ECO_SYNTH)/reference.log || { tail -n 20 $(ECO_SYNTH)/reference.log; rm -f $@; exit 1; }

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
ECO_INPUTS  = eco/mute.tcl eco/mute_query.tcl eco/eco.mk flow/query.tcl flow/config.mk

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

# ---------------------------------------------------------------------------
# Mute check
# ---------------------------------------------------------------------------

# The patched bench's underrun run fails on the base RTL and on the base's
# routed netlist, whose lanes are not muted, and passes on the change. The
# three builds run side by side, since each takes about 16 minutes.
MUTE_WORK    = $(ECO_DIR)/mute_check
MUTE_THREADS ?= 3

.PHONY: check-mute

check-mute: $(ECO_SRC)/.patched
	status=0; \
	python3 tests/mute_check.py --design $(ECO_DIR)/design.json --rtl $(RTL_FILES) \
	  --expect fail --label "base RTL" --work $(MUTE_WORK)/base_rtl --threads $(MUTE_THREADS) \
	  > $(MUTE_WORK)_base_rtl.log 2>&1 & rtl=$$!; \
	python3 tests/mute_check.py --design $(ECO_DIR)/design.json --netlist $(LAYOUT_FINAL)/lysekil_awc.v \
	  --expect fail --label "base netlist" --work $(MUTE_WORK)/base_netlist --threads $(MUTE_THREADS) \
	  > $(MUTE_WORK)_base_netlist.log 2>&1 & base=$$!; \
	python3 tests/mute_check.py --design $(ECO_DIR)/design.json --netlist $(ECO_FINAL)/lysekil_awc.v \
	  --expect pass --label "changed netlist" --work $(MUTE_WORK)/changed_netlist --threads $(MUTE_THREADS) \
	  > $(MUTE_WORK)_changed_netlist.log 2>&1 & changed=$$!; \
	wait $$rtl || status=1; wait $$base || status=1; wait $$changed || status=1; \
	tail -q -n 1 $(MUTE_WORK)_base_rtl.log $(MUTE_WORK)_base_netlist.log $(MUTE_WORK)_changed_netlist.log; \
	exit $$status
