# Four-state reset run of the top

FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_RTL := rtl/imd3cal_pkg.sv $(filter-out rtl/imd3cal_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOUR_STATE_COPY := $(FOUR_STATE_BUILD)/selftest/rtl
FOUR_STATE_FILES ?= $(ROOT)/tests/four_state/files.f

.PHONY: four-state four-state-selftest

# $(call four_state_run,FOLDER,RTL_FILES,DEFINES)
define four_state_run
@mkdir -p $(1)
@cd $(1) && $(call four_state_sim,$(abspath $(2)),$(3),$(FOUR_STATE_FILES),four_state_tb) \
    > sim.log 2>&1; echo $$? > exit.txt
@grep -h "^four_state:" $(1)/sim.log || true
endef

four-state:
	@echo "$@: top RTL from unknown registers through both resets"
	$(call four_state_run,$(FOUR_STATE_BUILD)/run,$(FOUR_STATE_RTL),)
	@if [ "$$(cat $(FOUR_STATE_BUILD)/run/exit.txt)" = 0 ] && grep -qx "four_state: PASS" $(FOUR_STATE_BUILD)/run/sim.log; \
	then echo "$@: PASS"; \
	else echo "$@: FAIL (exit $$(cat $(FOUR_STATE_BUILD)/run/exit.txt), log in $(FOUR_STATE_BUILD)/run/sim.log)"; exit 1; fi

# Leave one control register unreset in a copy of the RTL; the run must fail on it
four-state-selftest:
	@echo "$@: copy of the RTL with one control register unreset"
	@python3 tests/four_state/unreset_copy.py --rtl rtl --out $(FOUR_STATE_COPY) \
	    || { echo "$@: FAIL (no copy)"; exit 1; }
	$(call four_state_run,$(FOUR_STATE_BUILD)/selftest,$(FOUR_STATE_RTL:rtl/%=$(FOUR_STATE_COPY)/%),FOUR_STATE_UNRESET)
	@if [ "$$(cat $(FOUR_STATE_BUILD)/selftest/exit.txt)" != 0 ] && grep -qx "four_state: FAIL" $(FOUR_STATE_BUILD)/selftest/sim.log \
	    && grep -q "^four_state: cycle [0-9]*: .* is " $(FOUR_STATE_BUILD)/selftest/sim.log; \
	then echo "$@: PASS (the unreset register was found)"; \
	else echo "$@: FAIL (the unreset copy was not caught, log in $(FOUR_STATE_BUILD)/selftest/sim.log)"; exit 1; fi
