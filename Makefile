# IMD3 calibration engine

SHELL := /bin/bash
.DEFAULT_GOAL := all
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8

include tools/tools.mk
include flow/cal_bank/cal_bank.mk
include flow/imd3cal/imd3cal.mk
include flow/corner_views.mk
include tb/bench.mk
include tests/bench/bench_selftest.mk
include flow/equiv.mk
include tests/scan/scan.mk
include tests/flat_timing/flat_timing.mk
include tests/latency/latency.mk
include tests/power/power.mk
include tests/vt_share/vt_share.mk
include tests/handoff/handoff.mk
include tests/hold_classes/hold_classes.mk
include tests/mutants/mutants.mk

.PHONY: all test signoff clean ci-flow ci-floorplan handoff

all: handoff

handoff: bank-handoff top-place

# Flow at full size, as far as each level goes
ci-flow: bank-handoff top-place

# Floorplan and scan targets of both levels
ci-floorplan: floorplan-check

clean:
	rm -rf $(BUILD)/*

# Every level to GDS, then the sign-off command and the own scripts. The
# bank's whole run comes first, because the top's check of its levels needs
# the bank's own verdict on the same GDS. The top's run then goes side by
# side with the own scripts. Each run records its figures in
# runs/signoff.csv, which is committed after the run. Set SIGNOFF_RECORD
# empty to compare with the file instead.
SIGNOFF_RECORD ?= --record
SIGNOFF_THREADS ?= $(THREADS)

signoff: handoff
	@mkdir -p $(BUILD)
	@echo "signoff: cal_bank, then imd3cal beside the own scripts, on $(SIGNOFF_THREADS) threads; logs in $(BUILD)/signoff_*.log and $(BUILD)/own_checks.log"
	@rc=0; \
	signoff run signoff/cal_bank.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(BUILD)/signoff_cal_bank.log 2>&1 || rc=1; \
	cat $(BUILD)/signoff_cal_bank.log; \
	signoff run signoff/imd3cal.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(BUILD)/signoff_imd3cal.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory flat-timing latency power power-selftest vt-share scan-bank scan-top floorplan-check ci-equiv mutants > $(BUILD)/own_checks.log 2>&1 || rc=1; \
	wait $$top || rc=1; \
	cat $(BUILD)/own_checks.log $(BUILD)/signoff_imd3cal.log; \
	exit $$rc

