# ===========================================================================
# tables.mk
# Power, cell and repair tables of a routed layout
# ===========================================================================

TABLES_FINAL   ?= $(or $(BUILD),build)/layout/final
TABLES_DEF     ?= $(TABLES_FINAL)/lysekil_awc.def
TABLES_NETLIST ?= $(TABLES_FINAL)/lysekil_awc.v
TABLES_SYNTH   ?= $(or $(BUILD),build)/synth/lysekil_awc.v
TABLES_POWER   ?= $(or $(BUILD),build)/signoff/base/power/instances.tsv
TABLES_LIMITS  ?= signoff/lysekil_awc.limits.toml
TABLES_OUT     ?= $(or $(BUILD),build)/tables
FLOW_HOME      ?= /opt/orfs/flow

TABLES_FILES := $(TABLES_OUT)/power_units.rst $(TABLES_OUT)/cell_kinds.rst \
                $(TABLES_OUT)/repair_causes.rst
TABLES_UNITS := flow/units.py flow/cell_kinds.py

.PHONY: tables tables-bad

tables: $(TABLES_FILES)

$(TABLES_OUT)/power_units.rst: flow/power_units.py $(TABLES_UNITS) $(TABLES_POWER) \
                               $(TABLES_NETLIST) $(TABLES_LIMITS)
	mkdir -p $(TABLES_OUT)
	python3 flow/power_units.py --instances $(TABLES_POWER) --netlist $(TABLES_NETLIST) \
	  --limits $(TABLES_LIMITS) --flow-home $(FLOW_HOME) --out $@

$(TABLES_OUT)/cell_kinds.rst: $(TABLES_UNITS) $(TABLES_DEF) $(TABLES_NETLIST)
	mkdir -p $(TABLES_OUT)
	python3 flow/cell_kinds.py $(TABLES_DEF) --by-unit $(TABLES_NETLIST) \
	  --flow-home $(FLOW_HOME) --out $@

$(TABLES_OUT)/repair_causes.rst: flow/repair_causes.py $(TABLES_UNITS) $(TABLES_DEF) \
                                 $(TABLES_NETLIST) $(TABLES_SYNTH)
	mkdir -p $(TABLES_OUT)
	python3 flow/repair_causes.py --def $(TABLES_DEF) --netlist $(TABLES_NETLIST) \
	  --synth $(TABLES_SYNTH) --flow-home $(FLOW_HOME) --out $@

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

tables-bad:
	FLOW_HOME=$(FLOW_HOME) bash tests/power_units_bad.sh $(TABLES_POWER) $(TABLES_NETLIST) \
	  $(TABLES_LIMITS) $(TABLES_OUT)/bad
