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
