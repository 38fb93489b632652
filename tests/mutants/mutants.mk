# Answers to the mutants that survive the sign-off bench

MUTANT_BUILD := $(BUILD)/mutants
MUTANT_BENCH_BUILD ?= $(BUILD)/bench_mut
MUTANT_THREADS ?= 3
MUTANT_SCRIPTS := tests/mutants

# mutants that no port value shows, proved equal to the released bank
MUTANT_PROOFS := top28_cube_bit2
# a mutant that changes tap_out, which the proof must reject
MUTANT_SELFTEST := selftest_cube_bit12

MUTANT_EQUIV = $(EQUIV_DRIVER) --threads $(MUTANT_THREADS) --work $(MUTANT_BUILD)/proofs \
    --template $(EQUIV_BANK_JOB) --top cal_bank --rtl $(BANK_RTL) --flavours '$(BANK_VT)' --macro fakeram_256x64

.PHONY: mutant-bench mutant-bank mutant-proofs mutant-proofs-selftest mutants

# Each killing run of the bench, with the released RTL passing every run first
mutant-bench:
	@mkdir -p $(MUTANT_BUILD) $(MUTANT_BENCH_BUILD)
	python3 $(MUTANT_SCRIPTS)/kills.py bench --out $(MUTANT_BUILD) --bench-out $(MUTANT_BENCH_BUILD) \
	    --builder '$(SIM_VERILATE)' --build-flags '$(BENCH_BUILD_FLAGS)' --run-flags '$(BENCH_RUN_FLAGS)' \
	    --period $(BENCH_PERIOD)

# Each killing case of the bank unit test
mutant-bank:
	@mkdir -p $(MUTANT_BUILD)
	python3 $(MUTANT_SCRIPTS)/kills.py bank --out $(MUTANT_BUILD) --threads $(MUTANT_THREADS)

# Synthesize the changed bank as the flow does, with stages as hints
$(MUTANT_BUILD)/%/synth/cal_bank.v: export SYNTH_STAGES = $(abspath $(MUTANT_BUILD)/$*/stages)
$(MUTANT_BUILD)/%/synth/cal_bank.v: $(MUTANT_SCRIPTS)/apply.py $(BANK_RTL) $(BANK_SDC) tools/synth.tcl
	python3 $(MUTANT_SCRIPTS)/apply.py $* --out $(MUTANT_BUILD)/$*
	rm -rf $(MUTANT_BUILD)/$*/stages
	$(call run_synth,cal_bank,$(addprefix $(MUTANT_BUILD)/$*/,$(BANK_RTL)),$(BANK_SDC),$(MUTANT_BUILD)/$*/synth,,,$(BANK_VT))

mutant-proofs mutant-proofs-selftest: SYNTH_THREADS = $(MUTANT_THREADS)

mutant-proofs: $(foreach m,$(MUTANT_PROOFS),$(MUTANT_BUILD)/$(m)/synth/cal_bank.v)
	@rc=0; \
	for m in $(MUTANT_PROOFS); do \
	    $(MUTANT_EQUIV) --name $$m --stages $(MUTANT_BUILD)/$$m/stages --netlist $(MUTANT_BUILD)/$$m/synth/cal_bank.v \
	        || rc=1; \
	done; \
	if [ $$rc = 0 ]; then echo "$@: PASS ($(words $(MUTANT_PROOFS)) proved equal to the released bank)"; \
	else echo "$@: FAIL"; fi; \
	exit $$rc

# The proof must find the change that reaches tap_out
mutant-proofs-selftest: $(MUTANT_BUILD)/$(MUTANT_SELFTEST)/synth/cal_bank.v
	@$(MUTANT_EQUIV) --name $(MUTANT_SELFTEST) --stages $(MUTANT_BUILD)/$(MUTANT_SELFTEST)/stages \
	    --netlist $(MUTANT_BUILD)/$(MUTANT_SELFTEST)/synth/cal_bank.v; rc=$$?; \
	if [ $$rc = 1 ] && grep -qx "verdict NOT-EQUIVALENT" $(MUTANT_BUILD)/proofs/$(MUTANT_SELFTEST)/result.txt; \
	then echo "$@: PASS (the changed bank was found not equivalent)"; \
	else echo "$@: FAIL (exit $$rc, where 1 for not equivalent was expected)"; exit 1; fi

# Every answer, all run whatever fails
mutants:
	@rc=0; \
	for target in mutant-bench mutant-bank mutant-proofs mutant-proofs-selftest; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || rc=1; \
	done; \
	exit $$rc
