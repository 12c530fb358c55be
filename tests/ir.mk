# ===========================================================================
# ir.mk
# Static drop with the supply fed at the bumps
# ===========================================================================

IR_DEF        ?= $(or $(CHECKS_DEF),$(or $(BUILD),build)/layout/final/lysekil_awc.def)
IR_POWER      ?= $(or $(BUILD),build)/signoff/base/power/instances.tsv
IR_LIMITS     ?= signoff/lysekil_awc.limits.toml
IR_OUT        ?= $(or $(BUILD),build)/ir_bumps
IR_THREADS    ?= 2
IR_TIMER      ?= openroad
IR_BUMP_PITCH ?= 40
IR_BUMP_PAD   ?= 20

IR_SOURCES = $(IR_OUT)/sources.toml

.PHONY: check-ir-bumps bump-sources

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# The scratch configuration is the shared sign-off settings with the feed
# points added to [power], for a run with --only power,ir.
bump-sources:
	mkdir -p $(IR_OUT)
	python3 tests/bump_sources.py --def $(IR_DEF) --pitch $(IR_BUMP_PITCH) --pad $(IR_BUMP_PAD) \
	  --out $(IR_SOURCES)
	awk -v sources=$(IR_SOURCES) '{ print } /^\[power\]$$/ { while ((getline line < sources) > 0) print line; found = 1 } \
	  END { if (!found) exit 1 }' signoff/lysekil_awc_common.toml > $(IR_OUT)/lysekil_awc.toml
	@echo "feed points in $(IR_SOURCES), configuration copy in $(IR_OUT)/lysekil_awc.toml"

# ---------------------------------------------------------------------------
# Drop
# ---------------------------------------------------------------------------

check-ir-bumps: bump-sources
	CHECK_DEF=$(IR_DEF) CHECK_POWER=$(IR_POWER) CHECK_SOURCES=$(IR_SOURCES) \
	CHECK_LIMITS=$(IR_LIMITS) CHECK_OUT=$(IR_OUT) QT_QPA_PLATFORM=offscreen \
	  $(IR_TIMER) -no_splash -no_init -threads $(IR_THREADS) -exit tests/ir_bumps.tcl \
	  > $(IR_OUT)/ir_bumps.log 2>&1; \
	status=$$?; grep -E "^power:|^rail |^IR drop:|Error" $(IR_OUT)/ir_bumps.log; exit $$status
	TIMER=$(IR_TIMER) bash tests/ir_bumps_bad.sh $(IR_DEF) $(IR_POWER) $(IR_LIMITS) \
	  $(IR_OUT)/bad $(IR_THREADS)
