# Observation read latency of the routed netlists

include tests/flat_timing/layouts.mk
include tests/latency/cells.mk

LATENCY_BUILD ?= $(BUILD)/checks/latency
LATENCY_BOUND := 7
LATENCY_LAGS := 64
LATENCY_SPLICED_BANK := 3
LATENCY_SOURCES := tests/latency/latency_tb.sv tests/latency/sim_netlists.py tests/latency/probes.py

.PHONY: latency latency-selftest

# $(call latency_run,FOLDER,SPLICE_OPTION)
define latency_run
@mkdir -p $(1)
python3 tests/latency/sim_netlists.py --top $(CHECKS_TOP_NETLIST) --bank $(CHECKS_BANK_NETLIST) --out $(1)/netlists $(2)
python3 tests/latency/probes.py --bank $(CHECKS_BANK_NETLIST) --out $(1)/latency_probes.sv
@{ for file in $(CHECKS_CELLS) $(CHECKS_OWN_MODELS) $(1)/netlists/imd3cal.v $(foreach bank,0 1 2 3 4 5,$(1)/netlists/cal_bank_copy$(bank).v) \
    $(1)/latency_probes.sv tests/latency/latency_tb.sv; do test -s $$file && readlink -f $$file || { echo "missing $$file" >&2; exit 1; }; done; } > $(1)/files.f
@echo "latency: simulating the top and six bank copies at lags 0 to $$(($(LATENCY_LAGS) - 1)), log in $(1)/sim.log"
cd $(1) && $(SIM_RUN) $(call sim_list,files.f) $(call sim_top,latency_tb) \
    $(call sim_defines,LATENCY_LAGS=$(LATENCY_LAGS)) $(call sim_threads,$(CHECKS_THREADS)) > sim.log 2>&1 \
    || { tail -n 20 sim.log; exit 1; }
@grep "^latency: \(capture 0 \|correlation\|FAIL\|DONE\|[0-9]* correlations\)" $(1)/sim.log
endef

latency: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(CHECKS_CELLS) $(LATENCY_SOURCES)
	@echo "latency: netlists $(CHECKS_TOP_NETLIST) and $(CHECKS_BANK_NETLIST)"
	$(call latency_run,$(LATENCY_BUILD)/run,)
	python3 tests/latency/latency_check.py --log $(LATENCY_BUILD)/run/sim.log --bound $(LATENCY_BOUND) --lags $(LATENCY_LAGS)

# Splice one more register stage into one bank's obs_data; the check must
# find that bank one cycle late at every lag and the others on time
latency_other_banks := $(filter-out $(LATENCY_SPLICED_BANK),0 1 2 3 4 5)

latency-selftest: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(CHECKS_CELLS) $(LATENCY_SOURCES)
	@echo "$@: bank $(LATENCY_SPLICED_BANK) with one more obs_data stage"
	$(call latency_run,$(LATENCY_BUILD)/selftest,--splice-bank $(LATENCY_SPLICED_BANK))
	@if python3 tests/latency/latency_check.py --log $(LATENCY_BUILD)/selftest/sim.log --bound $(LATENCY_BOUND) --lags $(LATENCY_LAGS) \
	        > $(LATENCY_BUILD)/selftest/check.txt; then \
	    cat $(LATENCY_BUILD)/selftest/check.txt; echo "$@: FAIL (the spliced copy passed)"; exit 1; \
	elif grep -q "the banks differ" $(LATENCY_BUILD)/selftest/check.txt \
	        && grep -qx "FIGURE obs_read_latency_cycles_bank$(LATENCY_SPLICED_BANK) 7" $(LATENCY_BUILD)/selftest/check.txt \
	        && grep -qx "FIGURE obs_read_latency_lags $(LATENCY_LAGS)" $(LATENCY_BUILD)/selftest/check.txt \
	        && test "$$(grep -cx "FIGURE obs_read_latency_cycles_bank[$(subst $() ,,$(latency_other_banks))] 6" $(LATENCY_BUILD)/selftest/check.txt)" = 5; then \
	    grep "bank [0-9]:\|differ\|lag *r\|^latency check: *[0-9]" $(LATENCY_BUILD)/selftest/check.txt; \
	    echo "$@: PASS (bank $(LATENCY_SPLICED_BANK) was found one cycle late at every lag, the others on time)"; \
	else cat $(LATENCY_BUILD)/selftest/check.txt; echo "$@: FAIL (the run failed for another reason)"; exit 1; fi
