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

include tools/tools.mk

.PHONY: all synth early clean-synth
.DELETE_ON_ERROR:

all: synth

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cell_count.rpt

# Constraints of every mode against the synthesized netlist
early: $(SYNTH_DIR)/$(TOP).v
	signoff run signoff/$(TOP).toml --early $<

clean-synth:
	rm -rf $(SYNTH_DIR)

-include flow/flow.mk
