# Release 1.4 sources: the released sources with the patches applied

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_SOURCES := rtl tb model tests
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# Copy the released sources and apply each patch. A hunk that applies only
# at an offset or with fuzz stops the stage, as one that does not apply.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell git ls-files $(ECO_SOURCES) 2>/dev/null)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_SOURCES) | xargs -0 cp --parents -t $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_BUILD)/patch.log 2>&1 \
	        || { cat $(ECO_BUILD)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	    if grep -q "^Hunk" $(ECO_BUILD)/patch.log; then cat $(ECO_BUILD)/patch.log; echo "eco: $$patch applies only with offsets or fuzz"; exit 1; fi; \
	    sed "s|^|$$patch: |" $(ECO_BUILD)/patch.log; \
	done
	@touch $@

# Release 1.4 model, bench, four-state run and mutant answers on the copy

ECO_BENCH_BUILD := $(ECO_BUILD)/sim
ECO_BENCH_RUNS := $(BENCH_RUNS) abandon_saturation
ECO_THREADS ?= 4

.PHONY: eco-model eco-sim eco-four-state eco-mutants eco-netlist-sim eco-netlist-sim-selftest

eco-model: $(ECO_SRC)/applied
	@echo "eco-model: model test of the patched copy"
	cd $(ECO_SRC) && python3 tests/test_model.py

# Build the copy's bench from the copy, with the gated clock checkers
$(ECO_BENCH_BUILD)/obj/$(BENCH_TOP): $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_BUILD)
	@echo "eco-sim: building the patched bench in $(ECO_BENCH_BUILD)"
	cd $(ECO_SRC) && $(SIM_VERILATE) $(BENCH_BUILD_FLAGS) -f $(BENCH_LIST) $(BENCH_CHECKERS) --top $(BENCH_TOP) \
	    -Mdir $(abspath $(ECO_BENCH_BUILD))/obj -o $(BENCH_TOP) > $(abspath $(ECO_BENCH_BUILD))/build.log 2>&1 \
	    || { tail -n 30 $(abspath $(ECO_BENCH_BUILD))/build.log; exit 1; }

# Run every run of sim and the new one, replaying the copy's case folder
eco-sim: BENCH_RUN_FLAGS += +case_dir=$(ECO_SRC)/tests/cases
eco-sim: $(ECO_BENCH_BUILD)/obj/$(BENCH_TOP)
	@echo "eco-sim: $(words $(ECO_BENCH_RUNS)) runs of the patched bench on the patched RTL"
	$(call bench_runs,$(ECO_BENCH_BUILD),$(ECO_BENCH_RUNS))

# Run the copy's four-state bench, which reads revision 2 in ID
eco-four-state: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory four-state FOUR_STATE_BUILD=$(ECO_BUILD)/four_state FOUR_STATE_RTL='$(ECO_RTL)' \
	    FOUR_STATE_FILES=$(abspath $(ECO_SRC))/tests/four_state/files.f EQUIV_THREADS=$(ECO_THREADS)

# Run the bench answers from the copy, with the answers to the new lines.
# The patches leave the bank's sources and its unit test as released, so
# the bank answers and the proof run on the released tree, once the copy is
# seen to hold the same files.
ECO_MUTANT_BUILD := $(ECO_BUILD)/mutants
ECO_BANK_SAME := $(BANK_RTL) $(shell git ls-files tests/bank 2>/dev/null)

eco-mutants: $(ECO_SRC)/applied
	@for file in $(ECO_BANK_SAME); do cmp -s $$file $(ECO_SRC)/$$file \
	    || { echo "eco-mutants: $(ECO_SRC)/$$file differs from the released file"; exit 1; }; done
	@echo "eco-mutants: the copy holds the released bank and bank unit test ($(words $(ECO_BANK_SAME)) files)"
	@rc=0; \
	$(MAKE) --no-print-directory mutant-bench MUTANT_SCRIPTS=$(ECO_SRC)/tests/mutants MUTANT_BUILD=$(ECO_MUTANT_BUILD) \
	    MUTANT_BENCH_BUILD=$(ECO_MUTANT_BUILD)/bench || rc=1; \
	for target in mutant-bank mutant-proofs mutant-proofs-selftest; do \
	    $(MAKE) --no-print-directory $$target MUTANT_BUILD=$(ECO_MUTANT_BUILD)/bank MUTANT_THREADS=3 || rc=1; \
	done; \
	if [ $$rc = 0 ]; then echo "eco-mutants: PASS"; else echo "eco-mutants: FAIL"; fi; \
	exit $$rc

# Run the new test on a netlist of the top, with the routed bank in all six
# places and cell models written from the kit's Liberty
ECO_SIM_NETLIST ?= $(BUILD)/imd3cal_eco/final.v
ECO_SIM_BANK_NETLIST ?= $(BUILD)/cal_bank/final.v
ECO_SIM_TEST ?= abandon_saturation
ECO_NETSIM_BUILD := $(ECO_BUILD)/netsim
ECO_NETSIM_CELLS := $(ECO_NETSIM_BUILD)/cells/asap7_cells.v

$(ECO_NETSIM_CELLS): tests/latency/liberty_cells.py $(CHECKS_OWN_MODELS)
	@mkdir -p $(dir $@)
	@test -n "$(CHECKS_CELL_LIBERTY)" || { echo "eco-netlist-sim: no Liberty under $(CHECKS_PLATFORM)"; exit 1; }
	python3 tests/latency/liberty_cells.py $(foreach model,$(CHECKS_OWN_MODELS),--skip $(basename $(notdir $(model)))) \
	    --out $@ $(CHECKS_CELL_LIBERTY) > $(dir $@)liberty_cells.log || { tail -n 5 $(dir $@)liberty_cells.log; exit 1; }
	@tail -n 1 $(dir $@)liberty_cells.log

# $(call eco_netlist_run,FOLDER,TOP_NETLIST,PLUSARGS): leave the exit code in
# exit.txt and the seconds in seconds.txt
define eco_netlist_run
@rm -rf $(1)
@mkdir -p $(1)
@for file in $(2) $(ECO_SIM_BANK_NETLIST); do test -s $$file || { echo "eco-netlist-sim: $$file is missing"; exit 1; }; done
python3 tests/latency/sim_netlists.py --top $(2) --bank $(ECO_SIM_BANK_NETLIST) --out $(1)/netlists
@{ for file in $(ECO_NETSIM_CELLS) $(addprefix $(ECO_SRC)/,$(CHECKS_OWN_MODELS)) $(1)/netlists/imd3cal.v \
    $(foreach bank,0 1 2 3 4 5,$(1)/netlists/cal_bank_copy$(bank).v) $(ECO_SRC)/tb/imd3cal_ref_pkg.sv $(ECO_SRC)/tb/imd3cal_tb.sv; do \
    test -s $$file && readlink -f $$file || { echo "missing $$file" >&2; exit 1; }; done; } > $(1)/files.f
@echo "eco-netlist-sim: $(ECO_SIM_TEST) on $(2), log in $(1)/sim.log"
@start=$$(date +%s); \
cd $(1) && $(SIM_RUN) $(call sim_list,files.f) $(call sim_top,$(BENCH_TOP)) $(call sim_threads,$(ECO_THREADS)) $(SIM_GATE_OPTIONS) \
    +test=$(ECO_SIM_TEST) +period_ns=$(BENCH_PERIOD) $(3) > sim.log 2>&1; echo $$? > exit.txt; \
echo $$(( $$(date +%s) - start )) > seconds.txt
@grep -v "^- " $(1)/sim.log | grep "\] \(MISMATCH\|ABANDONS\|first\)" | head -n 8 || true
endef

eco-netlist-sim: $(ECO_SRC)/applied $(ECO_NETSIM_CELLS)
	$(call eco_netlist_run,$(ECO_NETSIM_BUILD)/run,$(ECO_SIM_NETLIST),)
	@verdict=$$(grep -v '^- ' $(ECO_NETSIM_BUILD)/run/sim.log | tail -n 1); \
	if [ "$$(cat $(ECO_NETSIM_BUILD)/run/exit.txt)" = 0 ] && [ "$$verdict" = "BENCH PASS" ]; \
	then echo "eco-netlist-sim: PASS ($(ECO_SIM_TEST) in $$(cat $(ECO_NETSIM_BUILD)/run/seconds.txt) s)"; \
	else echo "eco-netlist-sim: FAIL (exit $$(cat $(ECO_NETSIM_BUILD)/run/exit.txt), last line '$$verdict')"; exit 1; fi

# Fail release 1.3's final netlist on both counts: ID reads revision 1,
# and the count wraps at the 65,536th abandon
ECO_NETSIM_RELEASED ?= $(BUILD)/imd3cal/final.v

eco-netlist-sim-selftest: $(ECO_SRC)/applied $(ECO_NETSIM_CELLS)
	$(call eco_netlist_run,$(ECO_NETSIM_BUILD)/selftest,$(ECO_NETSIM_RELEASED),+max_errors=100)
	@log=$(ECO_NETSIM_BUILD)/selftest/sim.log; \
	if [ "$$(cat $(ECO_NETSIM_BUILD)/selftest/exit.txt)" != 0 ] && grep -q "^BENCH FAIL" $$log \
	        && grep -q "MISMATCH ID read 1d3c0216 after the core reset" $$log \
	        && grep -q "MISMATCH ABANDONS read 00000000 after 65536 abandons, expected 0000ffff" $$log; \
	then echo "eco-netlist-sim-selftest: PASS (release 1.3's netlist failed on ID and on the wrapped count, in $$(cat $(ECO_NETSIM_BUILD)/selftest/seconds.txt) s)"; \
	else echo "eco-netlist-sim-selftest: FAIL (release 1.3's netlist was not failed on both counts, log in $$log)"; exit 1; fi
