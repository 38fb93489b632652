# Flat timing across the top and its banks

include tests/flat_timing/layouts.mk

FLAT_TIMING_BUILD := $(BUILD)/checks/flat_timing
FLAT_TIMING_PATHS ?= 20
FLAT_TIMING_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_TIMING_SCRIPT := tests/flat_timing/flat_timing.tcl

flat_timing_mode = $(word 1,$(subst -, ,$(1)))
flat_timing_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: flat-timing flat-timing-selftest

# $(call flat_timing_session,LOG,MODE,CORNER,BANK_SPEF)
define flat_timing_session
@mkdir -p $(dir $(1))
@echo "flat timing: $(2) at $(3)"
$(call run_layout,$(FLAT_TIMING_SCRIPT),$(1),FLAT_MODE=$(2) FLAT_CORNER=$(3) \
    FLAT_SDC=flow/constraints/imd3cal_$(2).sdc FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
    FLAT_BANK_NETLIST=$(CHECKS_BANK_NETLIST) FLAT_TOP_SPEF=$(call checks_spef,imd3cal,$(3)) \
    FLAT_BANK_SPEF=$(4) FLAT_PATHS=$(FLAT_TIMING_PATHS) FLAT_THREADS=$(CHECKS_THREADS))
@grep -h "^flat: \(PASS\|FAIL\|top parasitics\)" $(1) || true
endef

# Time each mode at each corner in a session of its own
$(FLAT_TIMING_BUILD)/%.log: PNR_THREADS = $(CHECKS_THREADS)
$(FLAT_TIMING_BUILD)/%.log: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(FLAT_TIMING_SCRIPT) \
        flow/constraints/imd3cal_func.sdc flow/constraints/imd3cal_shift.sdc
	$(call flat_timing_session,$@,$(call flat_timing_mode,$*),$(call flat_timing_corner,$*),$(call checks_spef,cal_bank,$(call flat_timing_corner,$*)))

flat-timing: $(FLAT_TIMING_SESSIONS:%=$(FLAT_TIMING_BUILD)/%.log)
	python3 tests/flat_timing/summary.py \
	    $(foreach session,$(FLAT_TIMING_SESSIONS),--session $(subst -,:,$(session)):$(FLAT_TIMING_BUILD)/$(session).log)

# Time func at SS with every bank capacitance twenty times too large. The
# summary must fail on negative slack, and the worst setup slack must fall by
# at least 500 ps from the plain run, which shows that the banks' SPEF is read.
FLAT_TIMING_BAD_SPEF := $(FLAT_TIMING_BUILD)/selftest/cal_bank_heavy.spef
FLAT_TIMING_SELFTEST := $(FLAT_TIMING_BUILD)/selftest

flat-timing-selftest: PNR_THREADS = $(CHECKS_THREADS)
flat-timing-selftest: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(FLAT_TIMING_BUILD)/func-SS.log
	@echo "$@: bank parasitics with every capacitance scaled by 20"
	@mkdir -p $(FLAT_TIMING_SELFTEST)
	python3 tests/flat_timing/scale_spef.py --factor 20 $(call checks_spef,cal_bank,SS) $(FLAT_TIMING_BAD_SPEF)
	$(call flat_timing_session,$(FLAT_TIMING_SELFTEST)/func-SS.log,func,SS,$(FLAT_TIMING_BAD_SPEF))
	@python3 tests/flat_timing/summary.py --session func:SS:$(FLAT_TIMING_BUILD)/func-SS.log > $(FLAT_TIMING_SELFTEST)/plain.txt || true
	@if python3 tests/flat_timing/summary.py --session func:SS:$(FLAT_TIMING_SELFTEST)/func-SS.log \
	        > $(FLAT_TIMING_SELFTEST)/summary.txt; then \
	    cat $(FLAT_TIMING_SELFTEST)/summary.txt; echo "$@: FAIL (the heavy parasitics passed)"; exit 1; fi
	@plain=$$(sed -n 's/^FIGURE flat_setup_slack_ps_func_SS //p' $(FLAT_TIMING_SELFTEST)/plain.txt); \
	heavy=$$(sed -n 's/^FIGURE flat_setup_slack_ps_func_SS //p' $(FLAT_TIMING_SELFTEST)/summary.txt); \
	echo "$@: worst setup slack $$plain ps plain, $$heavy ps heavy"; \
	if grep -q "negative slack" $(FLAT_TIMING_SELFTEST)/summary.txt && [ -n "$$plain" ] && [ -n "$$heavy" ] \
	        && awk -v p="$$plain" -v h="$$heavy" 'BEGIN { exit !(h < p - 500) }'; then \
	    echo "$@: PASS (the heavy parasitics failed on slack)"; \
	else cat $(FLAT_TIMING_SELFTEST)/summary.txt; echo "$@: FAIL (the heavy parasitics did not fail on slack as expected)"; exit 1; fi
