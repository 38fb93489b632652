# Top control unit tests: APB bridge, reset stretch and a smoke run with the banks

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/topctl/tests
PYTHON ?= python3

include $(ROOT)/tools/tools.mk

# bench-lanes, and for the smoke run the observation delay of its capture
CASES := apb-2 apb-1 reset-2 reset-1 smoke-2-17 smoke-2-0 smoke-1-17 smoke-1-0

.PHONY: all clean
all: $(CASES:%=$(BUILD)/%.pass)
	@echo "topctl test: all $(words $(CASES)) cases pass"

bench = $(word 1,$(subst -, ,$(1)))
lanes = $(word 2,$(subst -, ,$(1)))
delay = $(word 3,$(subst -, ,$(1)))
define_for = $(if $(filter 1,$(call lanes,$(1))),$(call sim_defines,IMD3CAL_ONE_LANE))
top_for = $(if $(filter apb,$(1)),apb_bridge_tb,$(if $(filter reset,$(1)),reset_stretch_tb,top_smoke_tb))

SOURCES := files.f top_harness.svh apb_bridge_tb.sv reset_stretch_tb.sv top_smoke_tb.sv top_vectors.py \
           $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/model/imd3cal_model.py

$(BUILD)/%.pass: $(SOURCES)
	@mkdir -p $(BUILD)/$*
	@echo "topctl test $*: $(call top_for,$(call bench,$*)), $(call lanes,$*) lane(s)"
	$(if $(call delay,$*),$(PYTHON) top_vectors.py --lanes $(call lanes,$*) --delay $(call delay,$*) --out $(BUILD)/$*)
	cd $(BUILD)/$* && $(SIM_RUN) $(call sim_list_relative,$(CURDIR)/files.f) $(call define_for,$*) $(CURDIR)/$(call top_for,$(call bench,$*)).sv \
	    $(call sim_include,$(CURDIR)) $(call sim_top,$(call top_for,$(call bench,$*))) +vectors=$(BUILD)/$* > sim.log 2>&1 || { tail -n 20 sim.log; exit 1; }
	@grep -E "^[a-z_]+: (word 0|.*edges)" $(BUILD)/$*/sim.log || true
	@tail -n 1 $(BUILD)/$*/sim.log | grep -qx "$(call top_for,$(call bench,$*)): PASS" || { tail -n 20 $(BUILD)/$*/sim.log; exit 1; }
	@touch $@

clean:
	rm -rf $(BUILD)
