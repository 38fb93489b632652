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

TOP_STAGES := $(TOP_COMMON) flow/common/layout.tcl flow/common/scenes.tcl $(TOP_FLOW)/timing.tcl $(LAYOUT_HOOKS)
TOP_BANK_VIEWS := $(foreach corner,SS TT FF,$(BUILD)/cal_bank/views/cal_bank_$(corner).lib)
TOP_BANK_GDS ?= $(BUILD)/cal_bank/final.gds
TOP_VIEWS := $(TOP_BUILD)/views
TOP_FINAL := $(TOP_BUILD)/final.def $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef
TOP_LEFS = $(addprefix $(TOP_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
           asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_BANK_LEF)
TOP_CELL_GDS = $(addprefix $(TOP_PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
               asap7sc7p5t_28_SL_220121a.gds)
TOP_ENV = IMD3CAL_BUILD=$(abspath $(TOP_BUILD)) IMD3CAL_BANK_LEF=$(abspath $(TOP_BANK_LEF)) IMD3CAL_BANK_LIB=$(abspath $(TOP_BANK_LIB)) IMD3CAL_THREADS=$(PNR_THREADS)

.PHONY: top-synth top-floorplan top-place top-spares top-cts top-route top-eco top-final top-gds top-views top-handoff top-force

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_floorplan.def
top-place: $(TOP_BUILD)/3_place.def runs/imd3cal_placed.png
top-spares: $(TOP_BUILD)/3_spares.def
top-cts: $(TOP_BUILD)/4_cts.def
top-route: $(TOP_BUILD)/5_route.def
top-eco: $(TOP_BUILD)/6_eco.def
top-final: $(TOP_BUILD)/final.def runs/imd3cal_routed.png runs/imd3cal_spares.png
top-gds: $(TOP_BUILD)/final.gds
top-views: $(TOP_VIEWS)/imd3cal.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/imd3cal_$(corner).lib)
top-handoff: top-gds top-views $(TOP_FINAL)

# A stage reruns only when the checksum of its inputs changes.
# $(call top_checksum,SUM_FILE,INPUTS)
define top_checksum
@mkdir -p $(dir $(1))
@{ $(TOOL_VERSIONS); sha256sum $(2); } > $(1).new 2>&1 || { cat $(1).new; rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# Both levels' flows in CI, the bank's first, since the top reads its views
ci-flow: top-handoff
handoff: top-handoff

# Synthesize with the bank as a box
$(TOP_BUILD)/synth.sum: top-force $(TOP_BANK_LEF) $(TOP_BANK_VIEWS)
	$(call top_checksum,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/common/asap7.tcl $(TOP_BANK_LIB))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.sum
	$(call run_synth,imd3cal,$(TOP_RTL),flow/constraints/imd3cal_func.sdc,$(TOP_BUILD)/synth,$(TOP_BANK_LIB) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib,cal_bank,)
	cp $(TOP_BUILD)/synth/imd3cal.v $@

# Place the banks, pins and power grid
$(TOP_BUILD)/floorplan.sum: top-force $(TOP_NETLIST)
	$(call top_checksum,$@,$(TOP_NETLIST) $(TOP_BANK_LEF) $(wildcard $(TOP_BANK_LIB)) $(TOP_SDC) $(TOP_COMMON) flow/common/layout.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl)

$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_BUILD = $(abspath $(TOP_BUILD))
$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_NETLIST = $(abspath $(TOP_NETLIST))
$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_BANK_LEF = $(abspath $(TOP_BANK_LEF))
$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_BANK_LIB = $(abspath $(TOP_BANK_LIB))
$(TOP_BUILD)/2_floorplan.def: export IMD3CAL_THREADS = $(PNR_THREADS)
$(TOP_BUILD)/2_floorplan.def: $(TOP_BUILD)/floorplan.sum
	$(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

# Place the cells for timing
$(TOP_BUILD)/place.sum: top-force $(TOP_BUILD)/2_floorplan.def
	$(call top_checksum,$@,$(TOP_BUILD)/2_floorplan.def $(TOP_BANK_LEF) $(wildcard $(TOP_BANK_LIB)) $(TOP_SDC) $(TOP_COMMON) flow/common/layout.tcl flow/common/scan_stitch.tcl $(TOP_FLOW)/place.tcl)

$(TOP_BUILD)/3_place.def: export IMD3CAL_BUILD = $(abspath $(TOP_BUILD))
$(TOP_BUILD)/3_place.def: export IMD3CAL_BANK_LEF = $(abspath $(TOP_BANK_LEF))
$(TOP_BUILD)/3_place.def: export IMD3CAL_BANK_LIB = $(abspath $(TOP_BANK_LIB))
$(TOP_BUILD)/3_place.def: export IMD3CAL_THREADS = $(PNR_THREADS)
$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/place.sum
	$(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)

# Lift the placement fences and insert the spare groups
$(TOP_BUILD)/spares.sum: top-force $(TOP_BUILD)/3_place.def
	$(call top_checksum,$@,$(TOP_BUILD)/3_place.def $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) $(TOP_SDC) $(TOP_STAGES) flow/common/spares.tcl $(TOP_FLOW)/spares.tcl)

$(TOP_BUILD)/3_spares.def: $(TOP_BUILD)/spares.sum
	$(call run_layout,$(TOP_FLOW)/spares.tcl,$(TOP_BUILD)/spares.log,$(TOP_ENV))

# Build the clock tree and repair setup and hold in both modes
$(TOP_BUILD)/cts.sum: top-force $(TOP_BUILD)/3_spares.def
	$(call top_checksum,$@,$(TOP_BUILD)/3_spares.def $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) $(TOP_SDC) $(TOP_STAGES) $(TOP_FLOW)/cts.tcl)

$(TOP_BUILD)/4_cts.def: $(TOP_BUILD)/cts.sum
	$(call run_layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/cts.log,$(TOP_ENV))

# Route globally and in detail, fill the rows and time the routed top
$(TOP_BUILD)/route.sum: top-force $(TOP_BUILD)/4_cts.def
	$(call top_checksum,$@,$(TOP_BUILD)/4_cts.def $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) $(TOP_SDC) $(TOP_STAGES) $(TOP_FLOW)/route.tcl)

$(TOP_BUILD)/5_route.def: $(TOP_BUILD)/route.sum
	$(call run_layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route.log,$(TOP_ENV))

# Repair the last timing misses and router markers on the routed top
$(TOP_BUILD)/eco.sum: top-force $(TOP_BUILD)/5_route.def
	$(call top_checksum,$@,$(TOP_BUILD)/5_route.def $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) $(TOP_SDC) $(TOP_STAGES) $(TOP_FLOW)/eco.tcl)

$(TOP_BUILD)/6_eco.def: $(TOP_BUILD)/eco.sum
	$(call run_layout,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco.log,$(TOP_ENV))

# Write the final database, netlist and parasitics, time every corner and
# stop on what sign-off would refuse
$(TOP_BUILD)/final.sum: top-force $(TOP_BUILD)/6_eco.def
	$(call top_checksum,$@,$(TOP_BUILD)/6_eco.def $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) $(TOP_SDC) $(TOP_STAGES) \
	    flow/common/gate.tcl flow/common/spares.tcl $(wildcard signoff/pending) $(TOP_FLOW)/final.tcl)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.sum
	$(call run_layout,$(TOP_FLOW)/final.tcl,$(TOP_BUILD)/final.log,$(TOP_ENV))
	@cat $(TOP_BUILD)/final_summary.rpt $(TOP_BUILD)/final_gate.rpt

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def

# Merge the cells' and the banks' layouts into the routed top
$(TOP_BUILD)/gds.sum: top-force $(TOP_BUILD)/final.def $(TOP_BANK_GDS)
	$(call top_checksum,$@,$(TOP_BUILD)/final.def $(TOP_BANK_LEF) $(TOP_BANK_GDS) flow/common/merge_gds.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sum
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	    -rd def=$(abspath $(TOP_BUILD)/final.def) -rd top=imd3cal -rd lefs='$(abspath $(TOP_LEFS))' \
	    -rd blocks='$(abspath $(TOP_BANK_GDS))' -rd cells='$(TOP_CELL_GDS)' \
	    -rd allow_empty='fakeram_256x64' -rd out=$(abspath $@) > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@grep "^merge_gds: $(abspath $@)" $(TOP_BUILD)/gds.log

# Abstract and timing views, one corner a session, from the final database
# and its parasitics. The views' constraints leave out the driving cells,
# which write_timing_model would count into every arc.
$(TOP_VIEWS)/imd3cal_views.sdc: flow/constraints/imd3cal_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_BUILD)/views.sum: top-force $(TOP_BUILD)/final.def
	$(call top_checksum,$@,$(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) flow/constraints/imd3cal_func.sdc $(TOP_COMMON) $(TOP_FLOW)/views.tcl)

$(TOP_VIEWS)/imd3cal.lef: $(TOP_BUILD)/views.sum
	@mkdir -p $(@D)
	$(call run_layout,$(TOP_FLOW)/views.tcl,$(TOP_VIEWS)/lef.log,$(TOP_ENV) IMD3CAL_CORNER=LEF)

$(TOP_VIEWS)/imd3cal_%.lib: $(TOP_BUILD)/views.sum $(TOP_VIEWS)/imd3cal_views.sdc
	@mkdir -p $(@D)
	$(call run_layout,$(TOP_FLOW)/views.tcl,$(TOP_VIEWS)/$*.log,$(TOP_ENV) IMD3CAL_CORNER=$*)

# Draw the routed top with its signal layers, then rewrite it with a
# palette to keep it small
runs/imd3cal_routed.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl flow/common/png_palette.py
	QT_QPA_PLATFORM=offscreen IMD3CAL_PICTURE_DEF=$< IMD3CAL_PICTURE_PNG=$(TOP_BUILD)/routed.png IMD3CAL_BANK_LEF=$(TOP_BANK_LEF) \
	IMD3CAL_PICTURE_HIDDEN='M1 M8 M9 V1 V7 V8 V9 Pad' \
	openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/routed_picture.log; exit 1; }
	python3 flow/common/png_palette.py $(TOP_BUILD)/routed.png $@
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Draw the routed top's cells with the spare groups marked
runs/imd3cal_spares.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl flow/common/spare_picture.py flow/common/png_palette.py
	QT_QPA_PLATFORM=offscreen IMD3CAL_PICTURE_DEF=$< IMD3CAL_PICTURE_PNG=$(TOP_BUILD)/spares.png IMD3CAL_BANK_LEF=$(TOP_BANK_LEF) \
	IMD3CAL_PICTURE_DIE=1 IMD3CAL_PICTURE_HIDDEN='M1 M4 M5 M6 M7 M8 M9 V1 V4 V5 V6 V7 V8 V9 Pad' \
	openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/spare_picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/spare_picture.log; exit 1; }
	python3 flow/common/spare_picture.py $(TOP_BUILD)/spares.png $(TOP_BUILD)/spares.rpt \
	    0 0 $$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $<) $(TOP_BUILD)/spares_marked.png
	python3 flow/common/png_palette.py $(TOP_BUILD)/spares_marked.png $@
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Draw the placed top
runs/imd3cal_placed.png: $(TOP_BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen IMD3CAL_PICTURE_DEF=$< IMD3CAL_PICTURE_PNG=$@ IMD3CAL_BANK_LEF=$(TOP_BANK_LEF) \
	openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Hold both levels to the floorplan and spare targets and the top's bump
# sources to its grid, the checks to bad inputs and damaged spare layouts,
# and the stage gate to a faulty bank
SPARE_CASES := $(BUILD)/checks/spares
.PHONY: floorplan-check gate-selftest spare-layouts
floorplan-check: gate-selftest spare-layouts
	python3 tests/floorplan/check_floorplan.py --build $(BUILD)
	python3 tests/floorplan/test_bad_inputs.py --build $(BUILD) --layout-cases $(SPARE_CASES)
	python3 flow/imd3cal/bumps.py --check --def $(BUILD)/imd3cal/final.def

# Copy the routed bank twice, once less a group and once with a spare flop
# driving a spare gate, for the floorplan and scan self tests
spare-layouts:
	@mkdir -p $(SPARE_CASES)
	$(call run_layout,tests/floorplan/spare_cases.tcl,$(SPARE_CASES)/removed.log,SPARE_LEVEL=bank SPARE_CASE=removed \
	    SPARE_GROUP=spare_bank_1_0 SPARE_DB=$(abspath $(BUILD)/cal_bank/final.odb) SPARE_OUT=$(abspath $(SPARE_CASES)/removed))
	@grep -h "^spare case:" $(SPARE_CASES)/removed.log
	$(call run_layout,tests/floorplan/spare_cases.tcl,$(SPARE_CASES)/loaded.log,SPARE_LEVEL=bank SPARE_CASE=loaded \
	    SPARE_GROUP=spare_bank_1_1 SPARE_DB=$(abspath $(BUILD)/cal_bank/final.odb) SPARE_OUT=$(abspath $(SPARE_CASES)/loaded))
	@grep -h "^spare case:" $(SPARE_CASES)/loaded.log

gate-selftest:
	@mkdir -p $(BUILD)/checks/gate
	$(call run_layout,tests/floorplan/gate_selftest.tcl,$(BUILD)/checks/gate/selftest.log,$(BANK_ENV) GATE_SCRATCH=$(BUILD)/checks/gate)
	@grep -E "^(pass|FAIL)|passed" $(BUILD)/checks/gate/selftest.log
