# ===========================================================================
# scan_enable.mk
# Scan enable delay at the slow and fast corners
# ===========================================================================

SCAN_ENABLE_OUT     ?= $(or $(BUILD),build)/checks/scan_enable
SCAN_ENABLE_FINAL   ?= $(or $(BUILD),build)/layout/final
SCAN_ENABLE_DEF     ?= $(SCAN_ENABLE_FINAL)/lysekil_awc.def
SCAN_ENABLE_NETLIST ?= $(SCAN_ENABLE_FINAL)/lysekil_awc.v
SCAN_ENABLE_SPEF_SS ?= $(or $(BUILD),build)/signoff/base/parasitics/SS.spef
SCAN_ENABLE_SPEF_FF ?= $(or $(BUILD),build)/signoff/base/parasitics/FF.spef
SCAN_ENABLE_SDC     ?= constraints/lysekil_awc_shift.sdc
SCAN_ENABLE_LIMITS  ?= signoff/lysekil_awc.limits.toml
SCAN_ENABLE_TIMER   ?= openroad
SCAN_ENABLE_THREADS ?= 2

# One session for each corner, named by its Liberty
scan_enable_session = CHECK_DEF=$(SCAN_ENABLE_DEF) CHECK_SPEF=$(SCAN_ENABLE_SPEF_$(1)) \
  CHECK_SDC=$(SCAN_ENABLE_SDC) CHECK_CORNER=$(2) \
  CHECK_LISTING=$(SCAN_ENABLE_OUT)/scan_enable_$(1).pins CHECK_REPORT=$(SCAN_ENABLE_OUT)/scan_enable_$(1).rpt \
  $(SCAN_ENABLE_TIMER) -no_init -threads $(SCAN_ENABLE_THREADS) -exit tests/scan_enable.tcl \
  > $(SCAN_ENABLE_OUT)/scan_enable_$(1).log 2>&1

.PHONY: check-scan-enable
check-scan-enable:
	mkdir -p $(SCAN_ENABLE_OUT)
	rm -f $(SCAN_ENABLE_OUT)/scan_enable_SS.* $(SCAN_ENABLE_OUT)/scan_enable_FF.*
	status=0; \
	$(call scan_enable_session,SS,slow) & slow=$$!; \
	$(call scan_enable_session,FF,fast) & fast=$$!; \
	wait $$slow || status=1; \
	wait $$fast || status=1; \
	grep -h -E "^scan enable|^Error" $(SCAN_ENABLE_OUT)/scan_enable_SS.log $(SCAN_ENABLE_OUT)/scan_enable_FF.log; \
	exit $$status
	python3 tests/scan_enable.py --netlist $(SCAN_ENABLE_NETLIST) --sdc $(SCAN_ENABLE_SDC) \
	  --limits $(SCAN_ENABLE_LIMITS) \
	  --run $(SCAN_ENABLE_OUT)/scan_enable_SS.rpt $(SCAN_ENABLE_OUT)/scan_enable_SS.pins \
	  --run $(SCAN_ENABLE_OUT)/scan_enable_FF.rpt $(SCAN_ENABLE_OUT)/scan_enable_FF.pins
	TIMER=$(SCAN_ENABLE_TIMER) bash tests/scan_enable_bad.sh $(SCAN_ENABLE_DEF) $(SCAN_ENABLE_SPEF_SS) \
	  $(SCAN_ENABLE_NETLIST) $(SCAN_ENABLE_OUT)/scan_enable_SS.rpt $(SCAN_ENABLE_OUT)/scan_enable_SS.pins \
	  $(SCAN_ENABLE_OUT)/bad $(SCAN_ENABLE_THREADS)
