# ==========================================================================
# reports.mk
# End-of-life timing reports of a routed layout
# ==========================================================================

REPORTS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

REPORTS_DIR     ?= $(or $(BUILD),build)/reports
REPORTS_INPUT   ?= $(or $(BUILD),build)/layout/final
REPORTS_SIGNOFF ?= $(or $(BUILD),build)/signoff/base
REPORTS_DEF     ?= $(REPORTS_INPUT)/lysekil_awc.def
REPORTS_NETLIST ?= $(REPORTS_INPUT)/lysekil_awc.v
REPORTS_SPEF_SS ?= $(REPORTS_SIGNOFF)/parasitics/SS.spef
REPORTS_SPEF_TT ?= $(REPORTS_SIGNOFF)/parasitics/TT.spef
REPORTS_SPEF_FF ?= $(REPORTS_SIGNOFF)/parasitics/FF.spef
REPORTS_TIMER   ?= openroad
REPORTS_THREADS ?= 3

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

# One corner and mode a session, each on one thread
REPORTS_CHECKS_SS_func  := setup hold electrical clocks
REPORTS_CHECKS_SS_shift := setup hold electrical
REPORTS_CHECKS_FF_func  := hold clocks
REPORTS_CHECKS_FF_shift := hold
REPORTS_CHECKS_TT_func  := clocks

REPORTS_SESSIONS := SS_func SS_shift FF_func FF_shift TT_func
REPORTS_FILES    := $(REPORTS_SESSIONS:%=$(REPORTS_DIR)/%.rpt)
REPORTS_INPUTS   := flow/timing_reports.tcl $(REPORTS_DEF) $(REPORTS_SPEF_SS) $(REPORTS_SPEF_TT) \
                    $(REPORTS_SPEF_FF) constraints/lysekil_awc_func.sdc constraints/lysekil_awc_shift.sdc

# $(call reports_session,corner,mode,checks,sdc,spef,report)
reports_session = REPORT_CORNER=$(1) REPORT_MODE=$(2) REPORT_CHECKS="$(3)" REPORT_SDC=$(4) \
  REPORT_SPEF=$(5) REPORT_FILE=$(6) REPORT_DEF=$(REPORTS_DEF) REPORT_NETLIST=$(REPORTS_NETLIST) \
  REPORT_TOP=$(or $(TOP),lysekil_awc) FLOW_HOME=$(FLOW_HOME) \
  $(REPORTS_TIMER) -no_init -threads 1 -exit flow/timing_reports.tcl

.PHONY: reports reports-bad reports-grades

# Both grades of the one layout: the SDC at 714 ps for the 1.4 GHz part and
# at 666 ps for the 1.5 GHz grade, each into a folder of its own
reports-grades:
	$(MAKE) --no-print-directory -f $(REPORTS_MAKEFILE) reports CORE_PERIOD_PS=714 \
	  REPORTS_DIR=$(REPORTS_DIR)/1g4 REPORTS_SIGNOFF=$(REPORTS_SIGNOFF)
	$(MAKE) --no-print-directory -f $(REPORTS_MAKEFILE) reports CORE_PERIOD_PS=666 \
	  REPORTS_DIR=$(REPORTS_DIR)/1g5 REPORTS_SIGNOFF=$(REPORTS_SIGNOFF)

# The sessions run side by side in a make of this file alone
reports:
	$(MAKE) --no-print-directory -f $(REPORTS_MAKEFILE) -j $(REPORTS_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) TOP=$(or $(TOP),lysekil_awc) $(REPORTS_FILES)

# Corner and mode of a session's report, in its recipe
reports_corner = $(word 1,$(subst _, ,$*))
reports_mode   = $(word 2,$(subst _, ,$*))

$(REPORTS_FILES): $(REPORTS_DIR)/%.rpt: $(REPORTS_INPUTS)
	mkdir -p $(REPORTS_DIR)
	$(call reports_session,$(reports_corner),$(reports_mode),$(REPORTS_CHECKS_$*),constraints/lysekil_awc_$(reports_mode).sdc,$(REPORTS_SPEF_$(reports_corner)),$@) \
	  > $(REPORTS_DIR)/$*.log 2>&1 || { grep -E "^Error" $(REPORTS_DIR)/$*.log | tail -n 5; exit 1; }
	tail -n 1 $(REPORTS_DIR)/$*.log

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

REPORTS_BAD := $(REPORTS_DIR)/bad

# A missing SPEF, and constraints that lost the fabric clock, which leaves
# no path between the clocks, must each stop the session.
reports-bad:
	mkdir -p $(REPORTS_BAD)
	sed '/fabric/d' constraints/lysekil_awc_func.sdc > $(REPORTS_BAD)/no_fabric_clock.sdc
	for case in missing_spef no_fabric_clock; do \
	  case $$case in \
	    missing_spef) sdc=constraints/lysekil_awc_func.sdc; spef=$(REPORTS_BAD)/missing.spef; \
	                  expected="REPORT_SPEF: cannot read" ;; \
	    no_fabric_clock) sdc=$(REPORTS_BAD)/no_fabric_clock.sdc; spef=$(REPORTS_SPEF_SS); \
	                  expected="endpoint group crossings is empty" ;; \
	  esac; \
	  if $(call reports_session,SS,func,setup,$$sdc,$$spef,$(REPORTS_BAD)/$$case.rpt) \
	       > $(REPORTS_BAD)/$$case.log 2>&1; then \
	    echo "timing reports: FAIL $$case was accepted"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(REPORTS_BAD)/$$case.log \
	    || { echo "timing reports: FAIL $$case stopped without '$$expected'"; tail -n 5 $(REPORTS_BAD)/$$case.log; exit 1; }; \
	  echo "timing reports: $$case refused as expected"; \
	done
