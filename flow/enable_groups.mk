# ===========================================================================
# enable_groups.mk
# Enable groups and workload write rates
# ===========================================================================

ENABLE_GROUPS_OUT     ?= $(or $(BUILD),build)/tables
ENABLE_GROUPS_WORK    ?= $(ENABLE_GROUPS_OUT)/enable_groups
ENABLE_GROUPS_THREADS ?= 4

.PHONY: enable-groups enable-groups-bad

enable-groups:
	python3 flow/enable_groups.py --work $(ENABLE_GROUPS_WORK) \
	  --out $(ENABLE_GROUPS_OUT)/enable_groups.rst --threads $(ENABLE_GROUPS_THREADS)

# Reuses the probed bench of enable-groups
enable-groups-bad: enable-groups
	bash tests/enable_groups_bad.sh $(ENABLE_GROUPS_WORK) $(ENABLE_GROUPS_OUT)/enable_groups_bad
