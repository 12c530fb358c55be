# ===========================================================================
# mtbf.mk
# Synchronizer MTBF at the slow corner
# ===========================================================================

MTBF_OUT     ?= $(or $(BUILD),build)/mtbf
MTBF_THREADS ?= 2
MTBF_FINAL   ?= $(or $(BUILD),build)/layout/final
MTBF_DEF     ?= $(MTBF_FINAL)/lysekil_awc.def
MTBF_NETLIST ?= $(MTBF_FINAL)/lysekil_awc.v
MTBF_SPEF    ?= $(MTBF_OUT)/lysekil_awc.spef
MTBF_SDC     ?= constraints/lysekil_awc_func.sdc

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: mtbf mtbf-bad mtbf-grades

# Both grades of the one layout: the 1.5 GHz grade's 666 ps in MTBF_OUT, the
# 1.4 GHz part's 714 ps in MTBF_OUT/1g4 (specification, section 12)
mtbf-grades:
	$(MAKE) mtbf CORE_PERIOD_PS=666
	$(MAKE) mtbf CORE_PERIOD_PS=714 MTBF_OUT=$(MTBF_OUT)/1g4

# Characterization, timing and the figures, then the bad characterizations,
# which must be refused
mtbf: $(MTBF_SPEF)
	python3 tests/mtbf/mtbf.py --netlist $(MTBF_NETLIST) --spef $(MTBF_SPEF) --sdc $(MTBF_SDC) \
	  --work $(MTBF_OUT) --threads $(MTBF_THREADS)
	bash tests/mtbf/missed_window_bad.sh $(MTBF_OUT)/bad
	bash tests/mtbf/joined_bad.sh $(MTBF_NETLIST) $(MTBF_OUT)/joined_bad

mtbf-bad:
	bash tests/mtbf/missed_window_bad.sh $(MTBF_OUT)/bad
	bash tests/mtbf/joined_bad.sh $(MTBF_NETLIST) $(MTBF_OUT)/joined_bad

# ---------------------------------------------------------------------------
# Parasitics, unless a sign-off run's are given
# ---------------------------------------------------------------------------

$(MTBF_OUT)/lysekil_awc.spef: $(MTBF_DEF) tests/extract.tcl
	mkdir -p $(MTBF_OUT)
	CHECK_DEF=$(MTBF_DEF) CHECK_SPEF=$@ \
	  openroad -no_init -threads $(MTBF_THREADS) -exit tests/extract.tcl \
	  > $(MTBF_OUT)/extract.log 2>&1 || { tail -n 20 $(MTBF_OUT)/extract.log; exit 1; }
