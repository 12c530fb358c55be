# ===========================================================================
# formal.mk
# Formal cases of the crossing error survivor
# ===========================================================================

FORMAL_OUT ?= $(or $(BUILD),build)/formal
FORMAL_DIR := tests/formal

# The error reply select in the crossing and its two mutants
FORMAL_FIND     := reply_error_q <= c_error[command_channel_q];
FORMAL_SURVIVOR := reply_error_q <= c_error[{command_channel_q[1], 1'b0}];
FORMAL_BAD      := reply_error_q <= 1'b1;

.PHONY: check-formal-survivor formal-survivor-proof formal-survivor-trace formal-survivor-bad \
        formal-mutate-bad

# Every case runs, and the target fails if any case ends other than expected.
check-formal-survivor:
	@status=0; \
	for case in mutate-bad survivor-proof survivor-trace survivor-bad; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) formal-$$case || status=1; \
	done; \
	cat $(FORMAL_OUT)/*/*.result > $(FORMAL_OUT)/results.txt; \
	cat $(FORMAL_OUT)/results.txt; \
	exit $$status

# ---------------------------------------------------------------------------
# Mutated copies
# ---------------------------------------------------------------------------

$(FORMAL_OUT)/mutants/survivor/awc_cdc.sv: rtl/awc_cdc.sv $(FORMAL_DIR)/mutate.py
	python3 $(FORMAL_DIR)/mutate.py $< $@ --find "$(FORMAL_FIND)" --replace "$(FORMAL_SURVIVOR)"

$(FORMAL_OUT)/mutants/bad/awc_cdc.sv: rtl/awc_cdc.sv $(FORMAL_DIR)/mutate.py
	python3 $(FORMAL_DIR)/mutate.py $< $@ --find "$(FORMAL_FIND)" --replace "$(FORMAL_BAD)"

# The substitution must refuse a file in which the pattern is missing, here
# the survivor copy itself.
formal-mutate-bad: $(FORMAL_OUT)/mutants/survivor/awc_cdc.sv
	mkdir -p $(FORMAL_OUT)/mutate
	if python3 $(FORMAL_DIR)/mutate.py $< $(FORMAL_OUT)/mutate/awc_cdc.sv \
	  --find "$(FORMAL_FIND)" --replace "$(FORMAL_BAD)"; then \
	  echo "mutate: a missing pattern was not refused"; exit 1; \
	fi
	printf '%-24s %-8s %-8s %6d s  %s\n' mutate/missing REFUSED ok 0 "pattern absent" \
	  > $(FORMAL_OUT)/mutate/mutate.result

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# Models of one case: folder, mutant, bus rule, lemma, narrowed search and
# the flop pair assertion
define formal_models
	rm -rf $(FORMAL_OUT)/$(1)
	mkdir -p $(FORMAL_OUT)/$(1)
	FORMAL_OUT=$(FORMAL_OUT)/$(1) FORMAL_GATE_CDC=$(FORMAL_OUT)/mutants/$(2)/awc_cdc.sv \
	FORMAL_HREADY_RULE=$(3) FORMAL_USE_LEMMA=$(4) FORMAL_NARROW=$(5) \
	  yosys -c $(FORMAL_DIR)/control_unit.tcl > $(FORMAL_OUT)/$(1)/model.log 2>&1 \
	  || { tail -n 20 $(FORMAL_OUT)/$(1)/model.log; exit 1; }
	python3 $(FORMAL_DIR)/pair_flops.py $(FORMAL_OUT)/$(1)/miter_open.il $(FORMAL_OUT)/$(1)/miter.il \
	  --top survivor_check --gold u_miter.gold. --gate u_miter.gate. $(6)
	cp $(FORMAL_DIR)/survivor.sby $(FORMAL_OUT)/$(1)/
endef

# With the bus rule the lemma and the miter must pass.
formal-survivor-proof: $(FORMAL_OUT)/mutants/survivor/awc_cdc.sv
	$(call formal_models,proof,survivor,1,1,0,--assert-equal)
	bash $(FORMAL_DIR)/expect.sh $(FORMAL_OUT)/proof lemma PASS
	bash $(FORMAL_DIR)/expect.sh $(FORMAL_OUT)/proof miter PASS

# Without the bus rule the miter must fail at an AHB output, with a trace.
formal-survivor-trace: $(FORMAL_OUT)/mutants/survivor/awc_cdc.sv
	$(call formal_models,trace,survivor,0,0,1,)
	bash $(FORMAL_DIR)/expect.sh $(FORMAL_OUT)/trace search FAIL port_equal

# A visible mutant must fail the flow of the proof case.
formal-survivor-bad: $(FORMAL_OUT)/mutants/bad/awc_cdc.sv
	$(call formal_models,bad,bad,1,1,0,--assert-equal)
	bash $(FORMAL_DIR)/expect.sh $(FORMAL_OUT)/bad lemma PASS
	bash $(FORMAL_DIR)/expect.sh $(FORMAL_OUT)/bad miter FAIL
