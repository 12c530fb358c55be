# ===========================================================================
# equiv.mk
# Equivalence of the final netlist to the RTL
# ===========================================================================

BUILD ?= build
SYNTH ?= gatesyn
EQUIV ?= eqcheck

EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/layout/final/$(TOP).v
EQUIV_STAGES  ?= $(BUILD)/synth/stages
EQUIV_DESIGN  ?= design.json
EQUIV_THREADS  = 4
EQUIV_BUDGET   = 1200

EQUIV_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')
EQUIV_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["macros"]))')

# Scan outputs, which the RTL ties low
EQUIV_SCAN_OUTPUTS = scan_out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Every threshold that the layout may size into, at the corner of synthesis
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

EQUIV_LIBS = $(foreach vt,RVT LVT SLVT, \
               $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_comma := ,
equiv_space := $() $()
EQUIV_LIB_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)')))

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

.PHONY: check-equiv equiv-run

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs in in/ below.
# Every exit code but 0 fails the target, including 2 for no answer. The
# stages of synthesis are required as hints, because without them the search
# ends with no answer.
check-equiv: layout-final
	$(MAKE) --no-print-directory equiv-run

equiv-run:
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "check-equiv: no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	ls $(EQUIV_LIBS) > /dev/null
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(abspath $(EQUIV_RTL)) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(TOP) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))

	sed -e "s|@TOP@|$(TOP)|g" \
	    -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
	    -e "s|@HINTS@|$$(realpath $(EQUIV_STAGES))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml

	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml
