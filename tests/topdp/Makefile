# Top datapath unit tests: crossbar, lag search and LMS update against the model

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/topdp/tests
PYTHON ?= python3

include $(ROOT)/tools/tools.mk

BENCHES := obs_crossbar lag_search_max4 lag_search lms_update
RTL := $(wildcard $(ROOT)/rtl/*.sv)

STATE_SEEDS := 1 2 3 4
STATEFUL := obs_crossbar lag_search lms_update

.PHONY: all clean
all: $(BENCHES:%=$(BUILD)/%.pass) $(STATEFUL:%=$(BUILD)/%.random) $(BENCHES:%=$(BUILD)/%.rejects)
	@echo "topdp test: all $(words $(BENCHES)) benches pass, also from random register values, and reject a wrong value"

# Write the model's values, and a copy with one wrong value a bench
$(BUILD)/good/done: expect.py $(ROOT)/model/imd3cal_model.py
	@mkdir -p $(@D)
	$(PYTHON) expect.py $(@D)
	@touch $@

$(BUILD)/bad/done: expect.py $(ROOT)/model/imd3cal_model.py
	@mkdir -p $(@D)
	$(PYTHON) expect.py --corrupt $(@D) > /dev/null
	@touch $@

# Run a bench on the model's values
$(BUILD)/%.pass: %.f tb_%.sv $(RTL) $(BUILD)/good/done
	@echo "topdp test $*"
	$(SIM_RUN) $(call sim_list_relative,$(CURDIR)/$*.f) $(call sim_top,tb_$*) $(call sim_seed,1) +vectors=$(BUILD)/good > $(BUILD)/$*.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$*.log; exit 1; }
	@grep -E "^tb_$*: PASS" $(BUILD)/$*.log || { tail -n 20 $(BUILD)/$*.log; exit 1; }
	@touch $@

# Run it again from random register values in the unit, which only its reset may settle
$(BUILD)/%.random: %.f tb_%.sv $(RTL) $(BUILD)/good/done
	@for seed in $(STATE_SEEDS); do \
	    echo "topdp test $* from random state $$seed"; \
	    $(SIM_RUN) $(call sim_list_relative,$(CURDIR)/$*.f) $(call sim_top,tb_$*) $(call sim_seed,1) $(call sim_random_start,$$seed,$*) \
	        +vectors=$(BUILD)/good > $(BUILD)/$*.random.log 2>&1 || { tail -n 20 $(BUILD)/$*.random.log; exit 1; }; \
	    grep -E "^tb_$*: PASS" $(BUILD)/$*.random.log || { tail -n 20 $(BUILD)/$*.random.log; exit 1; }; \
	done
	@touch $@

# Run it on the wrong value, which it must reject
$(BUILD)/%.rejects: %.f tb_%.sv $(RTL) $(BUILD)/bad/done
	@echo "topdp test $* on a wrong value"
	@if $(SIM_RUN) $(call sim_list_relative,$(CURDIR)/$*.f) $(call sim_top,tb_$*) $(call sim_seed,1) +vectors=$(BUILD)/bad > $(BUILD)/$*.bad.log 2>&1; then \
	    echo "topdp test $*: accepted a wrong value"; exit 1; fi
	@grep -m 1 -o -E "tb_$*: FAIL.*" $(BUILD)/$*.bad.log \
	    || { tail -n 20 $(BUILD)/$*.bad.log; echo "topdp test $*: did not run on the wrong value"; exit 1; }
	@touch $@

clean:
	rm -rf $(BUILD)
