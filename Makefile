# IMD3 calibration engine

SHELL := /bin/bash
.DEFAULT_GOAL := all
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8

include tools/tools.mk
include flow/cal_bank/cal_bank.mk
include flow/imd3cal/imd3cal.mk
include tb/bench.mk
include flow/equiv.mk
include tests/scan/scan.mk
include tests/flat_timing/flat_timing.mk
include tests/latency/latency.mk
include tests/power/power.mk
include tests/vt_share/vt_share.mk

.PHONY: all test signoff clean ci-flow ci-floorplan handoff

all: handoff

handoff: bank-handoff top-place

# Flow at full size, as far as each level goes
ci-flow: bank-handoff top-place

# Floorplan and scan targets of both levels
ci-floorplan: floorplan-check

clean:
	rm -rf $(BUILD)/*

# Every level to GDS, then the sign-off command and the own scripts. Each
# level's run records its figures in runs/signoff.csv, which is committed
# after the run; set SIGNOFF_RECORD empty to compare with it instead.
SIGNOFF_RECORD ?= --record

signoff: handoff
	signoff run signoff/cal_bank.toml -j $(THREADS) $(SIGNOFF_RECORD)
	signoff run signoff/imd3cal.toml -j $(THREADS) $(SIGNOFF_RECORD)
	$(MAKE) flat-timing latency power vt-share scan-bank scan-top floorplan-check ci-equiv
