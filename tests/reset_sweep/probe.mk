# ===========================================================================
# probe.mk
# Reset faults run on the old and fixed bench
# ===========================================================================

# Seeds 1 to 20 hold the three on which the bench of release 2.0 races
RESET_PROBE_SEEDS ?= 1-20
RESET_PROBE_JOBS  ?= 4

.PHONY: probe-reset
probe-reset:
	mkdir -p $(or $(CHECKS_OUT),build/checks)
	bash tests/reset_sweep/probe.sh $(or $(CHECKS_OUT),build/checks)/reset_probe $(RESET_PROBE_SEEDS) \
	  "$(CHECKS_SIMULATOR)" "$(CHECKS_COMPILED)" $(RESET_PROBE_JOBS)

# Loader faults at a reset on reset_load and on the runs that end in its phase
RESET_PROBE_LOAD_JOBS ?= 3

.PHONY: probe-reset-load
probe-reset-load:
	mkdir -p $(or $(CHECKS_OUT),build/checks)
	bash tests/reset_sweep/probe_load.sh $(or $(CHECKS_OUT),build/checks)/reset_probe_load $(RESET_PROBE_SEEDS) \
	  "$(CHECKS_SIMULATOR)" "$(CHECKS_COMPILED)" $(RESET_PROBE_LOAD_JOBS)
