# Flat timing across the top and its banks

include tests/flat_timing/layouts.mk

FLAT_TIMING_BUILD := $(BUILD)/checks/flat_timing
FLAT_TIMING_PATHS ?= 20
FLAT_TIMING_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_TIMING_SCRIPT := tests/flat_timing/flat_timing.tcl

flat_timing_mode = $(word 1,$(subst -, ,$(1)))
flat_timing_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: flat-timing flat-timing-selftest

# $(call flat_timing_session,LOG,MODE,CORNER,BANK_SPEF[,BANK_SDC])
define flat_timing_session
@mkdir -p $(dir $(1))
@echo "flat timing: $(2) at $(3)"
$(call run_layout,$(FLAT_TIMING_SCRIPT),$(1),FLAT_MODE=$(2) FLAT_CORNER=$(3) \
    FLAT_SDC=flow/constraints/imd3cal_$(2).sdc FLAT_BANK_SDC=$(or $(5),flow/constraints/cal_bank_$(2).sdc) \
    FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_BANK_NETLIST=$(CHECKS_BANK_NETLIST) \
    FLAT_TOP_SPEF=$(call checks_spef,imd3cal,$(3)) FLAT_BANK_SPEF=$(4) \
    FLAT_PATHS=$(FLAT_TIMING_PATHS) FLAT_THREADS=$(CHECKS_THREADS))
@grep -h "^flat: \(PASS\|FAIL\|top parasitics\|with the top\)\|^probe u_bank0" $(1) || true
endef

# Time each mode at each corner in a session of its own
$(FLAT_TIMING_BUILD)/%.log: PNR_THREADS = $(CHECKS_THREADS)
$(FLAT_TIMING_BUILD)/%.log: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(FLAT_TIMING_SCRIPT) \
        flow/constraints/imd3cal_func.sdc flow/constraints/imd3cal_shift.sdc \
        flow/constraints/cal_bank_func.sdc flow/constraints/cal_bank_shift.sdc
	$(call flat_timing_session,$@,$(call flat_timing_mode,$*),$(call flat_timing_corner,$*),$(call checks_spef,cal_bank,$(call flat_timing_corner,$*)))

flat-timing: $(FLAT_TIMING_SESSIONS:%=$(FLAT_TIMING_BUILD)/%.log)
	python3 tests/flat_timing/summary.py \
	    $(foreach session,$(FLAT_TIMING_SESSIONS),--session $(subst -,:,$(session)):$(FLAT_TIMING_BUILD)/$(session).log)

# Time func at SS on three bad inputs. With every bank capacitance twenty
# times too large, the summary must fail on negative slack, and the worst
# setup slack must fall by at least 500 ps from the plain run, which shows
# that the banks' SPEF is read. With the bank's SRAM check derate raised to 8,
# the summary must fail on negative slack while the probe finds the SRAM
# checks grown by that factor in every bank. With the bank's SRAM derates
# naming a library cell that does not exist, the session must stop.
FLAT_TIMING_SELFTEST := $(FLAT_TIMING_BUILD)/selftest
FLAT_TIMING_BAD_SPEF := $(FLAT_TIMING_SELFTEST)/cal_bank_heavy.spef
FLAT_TIMING_HEAVY_SDC := $(FLAT_TIMING_SELFTEST)/cal_bank_heavy_check.sdc
FLAT_TIMING_RENAMED_SDC := $(FLAT_TIMING_SELFTEST)/cal_bank_renamed.sdc

# $(call flat_timing_figure,NAME,FILE)
flat_timing_figure = $$(sed -n 's/^FIGURE $(1) //p' $(2))

$(FLAT_TIMING_SELFTEST)/renamed.log: PNR_THREADS = $(CHECKS_THREADS)
$(FLAT_TIMING_SELFTEST)/renamed.log:
	$(call flat_timing_session,$@,func,SS,$(call checks_spef,cal_bank,SS),$(FLAT_TIMING_RENAMED_SDC))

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
	@plain=$(call flat_timing_figure,flat_setup_slack_ps_func_SS,$(FLAT_TIMING_SELFTEST)/plain.txt); \
	heavy=$(call flat_timing_figure,flat_setup_slack_ps_func_SS,$(FLAT_TIMING_SELFTEST)/summary.txt); \
	echo "$@: worst setup slack $$plain ps plain, $$heavy ps heavy"; \
	if grep -q "negative slack" $(FLAT_TIMING_SELFTEST)/summary.txt && [ -n "$$plain" ] && [ -n "$$heavy" ] \
	        && awk -v p="$$plain" -v h="$$heavy" 'BEGIN { exit !(h < p - 500) }'; then \
	    echo "$@: PASS (the heavy parasitics failed on slack)"; \
	else cat $(FLAT_TIMING_SELFTEST)/summary.txt; echo "$@: FAIL (the heavy parasitics did not fail on slack as expected)"; exit 1; fi

	@echo "$@: bank constraints with the SRAM check derate raised to 8"
	sed -E '/-cell_check/ s/-late [0-9.]+/-late 8/' flow/constraints/cal_bank_func.sdc > $(FLAT_TIMING_HEAVY_SDC)
	@grep -q -- "-late 8 -cell_check" $(FLAT_TIMING_HEAVY_SDC) || { echo "$@: FAIL (no SRAM check derate to raise)"; exit 1; }
	$(call flat_timing_session,$(FLAT_TIMING_SELFTEST)/heavy_check.log,func,SS,$(call checks_spef,cal_bank,SS),$(FLAT_TIMING_HEAVY_SDC))
	@if python3 tests/flat_timing/summary.py --session func:SS:$(FLAT_TIMING_SELFTEST)/heavy_check.log \
	        > $(FLAT_TIMING_SELFTEST)/heavy_check.txt; then \
	    cat $(FLAT_TIMING_SELFTEST)/heavy_check.txt; echo "$@: FAIL (the heavy check derate passed)"; exit 1; fi
	@grep "^probe u_bank[0-9] setup into" $(FLAT_TIMING_SELFTEST)/heavy_check.log
	@alone=$(call flat_timing_figure,flat_top_sdc_sram_setup_slack_ps_func_SS,$(FLAT_TIMING_SELFTEST)/heavy_check.txt); \
	own=$(call flat_timing_figure,flat_sram_setup_slack_ps_func_SS,$(FLAT_TIMING_SELFTEST)/heavy_check.txt); \
	misses=$(call flat_timing_figure,flat_derate_probe_misses_func_SS,$(FLAT_TIMING_SELFTEST)/heavy_check.txt); \
	probes=$$(grep -c "^probe u_bank[0-5] setup into .*(x8 expected)" $(FLAT_TIMING_SELFTEST)/heavy_check.log); \
	echo "$@: worst SRAM setup slack $$alone ps with the top's constraints alone, $$own ps with the heavy check derate"; \
	if grep -q "negative slack" $(FLAT_TIMING_SELFTEST)/heavy_check.txt && [ "$$misses" = 0 ] && [ "$$probes" = 6 ] \
	        && awk -v a="$$alone" -v o="$$own" 'BEGIN { exit !(o < a - 300) }'; then \
	    echo "$@: PASS (the heavy check derate reached all six banks and failed on slack)"; \
	else cat $(FLAT_TIMING_SELFTEST)/heavy_check.txt; echo "$@: FAIL (the heavy check derate did not act as expected)"; exit 1; fi

	@echo "$@: bank constraints with the SRAM derates on a renamed library cell"
	sed 's|get_lib_cells \*/fakeram_256x64\]|get_lib_cells */fakeram_256x64_renamed]|' flow/constraints/cal_bank_func.sdc \
	    > $(FLAT_TIMING_RENAMED_SDC)
	@grep -q "fakeram_256x64_renamed" $(FLAT_TIMING_RENAMED_SDC) || { echo "$@: FAIL (no SRAM derate to rename)"; exit 1; }
	@rm -f $(FLAT_TIMING_SELFTEST)/renamed.log
	@if $(MAKE) --no-print-directory $(FLAT_TIMING_SELFTEST)/renamed.log > $(FLAT_TIMING_SELFTEST)/renamed.make.txt 2>&1; then \
	    cat $(FLAT_TIMING_SELFTEST)/renamed.make.txt; echo "$@: FAIL (the renamed SRAM cell passed)"; exit 1; fi
	@if grep "names no cell or net" $(FLAT_TIMING_SELFTEST)/renamed.log; then \
	    echo "$@: PASS (the session stopped on the renamed SRAM cell)"; \
	else tail -n 20 $(FLAT_TIMING_SELFTEST)/renamed.make.txt; echo "$@: FAIL (the session did not stop for the renamed SRAM cell)"; exit 1; fi
