# ===========================================================================
# probe.mk
# Reset faults run with and without the step-off
# ===========================================================================

# Seeds of both probes, which hold the runs that the bad inputs require
RESET_PROBE_SEEDS ?= 1-20
RESET_PROBE_JOBS  ?= 4

.PHONY: probe-reset
probe-reset:
	mkdir -p $(or $(CHECKS_OUT),build/checks)
	bash tests/reset_sweep/probe.sh $(or $(CHECKS_OUT),build/checks)/reset_probe $(RESET_PROBE_SEEDS) \
	  "$(CHECKS_SIMULATOR)" "$(CHECKS_COMPILED)" $(RESET_PROBE_JOBS)

# Loader faults at a reset on the load tests and the runs that end in a load phase
RESET_PROBE_LOAD_JOBS ?= 3

.PHONY: probe-reset-load
probe-reset-load:
	mkdir -p $(or $(CHECKS_OUT),build/checks)
	bash tests/reset_sweep/probe_load.sh $(or $(CHECKS_OUT),build/checks)/reset_probe_load $(RESET_PROBE_SEEDS) \
	  "$(CHECKS_SIMULATOR)" "$(CHECKS_COMPILED)" $(RESET_PROBE_LOAD_JOBS)
