# Gated clock count of the testbench, seen to fail and to pass

BENCH_SELFTEST_BUILD := $(BUILD)/bench_selftest
BENCH_SELFTEST_FAILING := unbound silent unchecked
BENCH_SELFTEST_CASES := $(BENCH_SELFTEST_FAILING) resized
BENCH_SELFTEST_SCRIPT := tests/bench/gate_selftest.py
BENCH_GATE_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BENCH_GATE_LIBERTY := $(sort $(wildcard $(BENCH_GATE_PLATFORM)/lib/NLDM/*.lib*))

.PHONY: bench-gate-cells bench-selftest

# Every clock gate cell of the kit, in any size and flavour, must have a checker
bench-gate-cells:
	@test -n "$(BENCH_GATE_LIBERTY)" || { echo "bench-gate-cells: no Liberty under $(BENCH_GATE_PLATFORM)"; exit 1; }
	@echo "bench-gate-cells: $(words $(BENCH_GATE_LIBERTY)) Liberty files under $(BENCH_GATE_PLATFORM)/lib/NLDM"
	@python3 $(BENCH_SELFTEST_SCRIPT) cells --checker $(BENCH_CHECKERS) $(BENCH_GATE_LIBERTY)

# Build the bench for one case and run scan_shift, whose idle window judges
# the count first
$(BENCH_SELFTEST_BUILD)/%/scan_shift.log: $(BENCH_SOURCES) $(BENCH_SELFTEST_SCRIPT) rtl/clock_gate.sv
	@echo "bench-selftest: case $*"
	python3 $(BENCH_SELFTEST_SCRIPT) prepare $* --out $(BENCH_SELFTEST_BUILD)/$*
	$(call bench_build,$(SIM_VERILATE),$(BENCH_SELFTEST_BUILD)/$*,,-f $(abspath $(BENCH_SELFTEST_BUILD)/$*/files.f))
	-$(BENCH_SELFTEST_BUILD)/$*/obj/$(BENCH_TOP) $(BENCH_RUN_FLAGS) +test=scan_shift +period_ns=$(BENCH_PERIOD) > $@ 2>&1

# Judge every case, then the cell check on the copy without cell binds
bench-selftest: $(BENCH_SELFTEST_CASES:%=$(BENCH_SELFTEST_BUILD)/%/scan_shift.log)
	@test -n "$(BENCH_GATE_LIBERTY)" || { echo "bench-selftest: no Liberty under $(BENCH_GATE_PLATFORM)"; exit 1; }
	@rc=0; \
	for case in $(BENCH_SELFTEST_CASES); do \
	    python3 $(BENCH_SELFTEST_SCRIPT) judge $$case --log $(BENCH_SELFTEST_BUILD)/$$case/scan_shift.log || rc=1; \
	done; \
	if python3 $(BENCH_SELFTEST_SCRIPT) cells --checker $(BENCH_SELFTEST_BUILD)/unchecked/gated_clock_check.sv \
	        $(BENCH_GATE_LIBERTY) > $(BENCH_SELFTEST_BUILD)/unchecked/cells.txt 2>&1; then \
	    cat $(BENCH_SELFTEST_BUILD)/unchecked/cells.txt; echo "bench-selftest: FAIL (the cell check passed a checker with no cell binds)"; rc=1; \
	elif grep -q "gate cells unbound" $(BENCH_SELFTEST_BUILD)/unchecked/cells.txt; then \
	    tail -n 1 $(BENCH_SELFTEST_BUILD)/unchecked/cells.txt; echo "bench-selftest: the cell check failed on the copy with no cell binds, as it must"; \
	else cat $(BENCH_SELFTEST_BUILD)/unchecked/cells.txt; echo "bench-selftest: FAIL (the cell check failed for another reason)"; rc=1; fi; \
	if [ $$rc = 0 ]; then echo "bench-selftest: PASS"; else echo "bench-selftest: FAIL"; fi; \
	exit $$rc
