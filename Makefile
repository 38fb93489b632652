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

.PHONY: all test signoff clean

all: bank-place top-place

clean:
	rm -rf $(BUILD)/*
