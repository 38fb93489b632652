# Bank unit test: one bank against the reference model

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/bank_rtl/tests
PYTHON ?= python3
# file list of the bank and the bench, with paths from the list's own folder
FILES ?= $(CURDIR)/files.f

include $(ROOT)/tools/tools.mk

# lanes, bank and lag of each case
CASES := 2-3-37 2-0-13 2-5-0 2-1-63 2-2-6 2-4-23 \
         1-3-37 1-0-13 1-5-0 1-1-63 1-2-6 1-4-23

.PHONY: all clean selftest
all: $(CASES:%=$(BUILD)/%.pass)
	@echo "bank test: all $(words $(CASES)) cases pass"

lanes = $(word 1,$(subst -, ,$(1)))
bank = $(word 2,$(subst -, ,$(1)))
lag = $(word 3,$(subst -, ,$(1)))
define_for = $(if $(filter 1,$(call lanes,$(1))),$(call sim_defines,IMD3CAL_ONE_LANE))

$(BUILD)/%.pass: bank_tb.sv bank_monitor.sv bank_vectors.py $(FILES) $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/model/imd3cal_model.py
	@mkdir -p $(BUILD)/$*
	@echo "bank test $*: $(call lanes,$*) lane(s), bank $(call bank,$*), lag $(call lag,$*)"
	$(PYTHON) bank_vectors.py --lanes $(call lanes,$*) --bank $(call bank,$*) --lag $(call lag,$*) \
	    --out $(BUILD)/$* > $(BUILD)/$*/expected.txt
	cd $(BUILD)/$* && $(SIM_RUN) $(call sim_list_relative,$(FILES)) $(call define_for,$*) $(call sim_top,bank_tb) \
	    +vectors=$(BUILD)/$* > sim.log 2>&1 || { tail -n 20 sim.log; exit 1; }
	@tail -n 1 $(BUILD)/$*/sim.log | grep -qx "BENCH PASS" || { tail -n 20 $(BUILD)/$*/sim.log; exit 1; }
	@touch $@

# Self test: copies of the bank, each changed to break one rule, must fail
# the check of that rule, and the unchanged copy must pass
SELFTEST := $(BUILD)/selftest
SELFTEST_CASE := 2-3-37
MUTANTS := $(shell $(PYTHON) mutate.py list)

$(SELFTEST)/vectors/params.hex: bank_vectors.py $(ROOT)/model/imd3cal_model.py
	@mkdir -p $(@D)
	$(PYTHON) bank_vectors.py --lanes $(call lanes,$(SELFTEST_CASE)) --bank $(call bank,$(SELFTEST_CASE)) \
	    --lag $(call lag,$(SELFTEST_CASE)) --out $(@D) > $(@D)/expected.txt

# A failing run is the expected outcome here, so the log is judged below.
$(SELFTEST)/%/sim.log: mutate.py bank_tb.sv bank_monitor.sv files.f $(wildcard $(ROOT)/rtl/*.sv) \
                       $(SELFTEST)/vectors/params.hex
	@echo "bank selftest $*: case $(SELFTEST_CASE)"
	$(PYTHON) mutate.py prepare $* --out $(SELFTEST)/$*
	cd $(SELFTEST)/$* && $(SIM_RUN) $(call sim_list,files.f) $(call define_for,$(SELFTEST_CASE)) \
	    $(call sim_top,bank_tb) +vectors=$(SELFTEST)/vectors > sim.log 2>&1 || true

selftest: $(MUTANTS:%=$(SELFTEST)/%/sim.log)
	$(PYTHON) mutate.py judge --dir $(SELFTEST) $(MUTANTS)

clean:
	rm -rf $(BUILD)
