# imd3cal top flow

TOP_BUILD := $(BUILD)/imd3cal
TOP_FLOW := flow/imd3cal
TOP_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TOP_RTL := rtl/imd3cal_pkg.sv $(filter-out rtl/imd3cal_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := flow/constraints/imd3cal_func.sdc flow/constraints/imd3cal_shift.sdc
TOP_BANK_LEF ?= $(BUILD)/cal_bank/views/cal_bank.lef
TOP_BANK_LIB ?= $(BUILD)/cal_bank/views/cal_bank_SS.lib
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_COMMON := flow/common/asap7.tcl $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl

.PHONY: top-synth top-floorplan top-place top-force

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_floorplan.def
top-place: $(TOP_BUILD)/3_place.def runs/imd3cal_placed.png

# A stage reruns only when the checksum of its inputs changes.
# $(call top_checksum,SUM_FILE,INPUTS)
define top_checksum
@mkdir -p $(dir $(1))
@{ $(TOOL_VERSIONS); sha256sum $(2); } > $(1).new 2>&1 || { cat $(1).new; rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# Synthesize with the bank as a box
$(TOP_BUILD)/synth.sum: top-force
	$(call top_checksum,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/common/asap7.tcl $(wildcard $(TOP_BANK_LIB)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.sum
	$(call run_synth,imd3cal,$(TOP_RTL),flow/constraints/imd3cal_func.sdc,$(TOP_BUILD)/synth,$(TOP_BANK_LIB) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib,cal_bank,)
	cp $(TOP_BUILD)/synth/imd3cal.v $@

# Place the banks, pins and power grid
$(TOP_BUILD)/floorplan.sum: top-force $(TOP_NETLIST)
	$(call top_checksum,$@,$(TOP_NETLIST) $(TOP_BANK_LEF) $(wildcard $(TOP_BANK_LIB)) $(TOP_SDC) $(TOP_COMMON) flow/common/layout.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl)

$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_NETLIST = $(abspath $(TOP_NETLIST))
$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_BANK_LEF = $(abspath $(TOP_BANK_LEF))
$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_BANK_LIB = $(abspath $(TOP_BANK_LIB))
$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_THREADS = $(PNR_THREADS)
$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/floorplan.sum
	$(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

# Place the cells for timing
$(TOP_BUILD)/place.sum: top-force $(TOP_BUILD)/2_floorplan.def
	$(call top_checksum,$@,$(TOP_BUILD)/2_floorplan.def $(TOP_BANK_LEF) $(wildcard $(TOP_BANK_LIB)) $(TOP_SDC) $(TOP_COMMON) flow/common/layout.tcl flow/common/scan_stitch.tcl $(TOP_FLOW)/place.tcl)

$(TOP_BUILD)/3_place.def: export IMD3CAL_BANK_LEF = $(abspath $(TOP_BANK_LEF))
$(TOP_BUILD)/3_place.def: export IMD3CAL_BANK_LIB = $(abspath $(TOP_BANK_LIB))
$(TOP_BUILD)/3_place.def: export IMD3CAL_THREADS = $(PNR_THREADS)
$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/place.sum
	$(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)

# Draw the placed top
runs/imd3cal_placed.png: $(TOP_BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen IMD3CAL_PICTURE_DEF=$< IMD3CAL_PICTURE_PNG=$@ IMD3CAL_BANK_LEF=$(TOP_BANK_LEF) \
	openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Hold both levels to the floorplan targets, and the check to bad inputs
.PHONY: floorplan-check
floorplan-check:
	python3 tests/floorplan/check_floorplan.py
	python3 tests/floorplan/test_bad_inputs.py
