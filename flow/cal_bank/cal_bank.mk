# Bank partition flow

BANK_BUILD := $(BUILD)/cal_bank
BANK_FLOW := flow/cal_bank
BANK_RTL ?= rtl/imd3cal_pkg.sv rtl/cal_bank.sv rtl/cal_lane.sv rtl/lane_accumulators.sv \
            rtl/bank_config.sv rtl/bank_read.sv rtl/bank_readout.sv rtl/clock_gate.sv rtl/sram_256x64.sv
BANK_VT ?= RVT LVT
BANK_SDC := flow/constraints/cal_bank_func.sdc
BANK_SDC_SHIFT := flow/constraints/cal_bank_shift.sdc
BANK_NETLIST := $(BANK_BUILD)/1_synth.v
BANK_VIEWS := $(BANK_BUILD)/views
BANK_CORNERS ?= SS TT FF
BANK_COMMON := flow/common/asap7.tcl flow/common/layout.tcl $(BANK_FLOW)/settings.tcl $(LAYOUT_HOOKS)
BANK_PICTURE := runs/cal_bank_placed.png
BANK_ROUTED_PICTURE := runs/cal_bank_routed.png
BANK_SPARE_PICTURE := runs/cal_bank_spares.png
BANK_DIE := 129.276 114.750
BANK_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BANK_LEFS = $(addprefix $(BANK_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
            asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x64.lef)
BANK_CELL_GDS = $(addprefix $(BANK_PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)
BANK_GDS := $(BANK_BUILD)/final.gds
BANK_FINAL := $(BANK_BUILD)/final.def $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.v $(BANK_BUILD)/final.spef
BANK_ENV = BANK_BUILD=$(abspath $(BANK_BUILD)) BANK_SDC=$(abspath $(BANK_SDC)) BANK_SDC_SHIFT=$(abspath $(BANK_SDC_SHIFT)) BANK_VT='$(BANK_VT)'
BANK_VIEW_ENV = BANK_BUILD=$(abspath $(BANK_BUILD)) BANK_SDC=$(abspath $(BANK_VIEWS)/cal_bank_views.sdc) BANK_VT='$(BANK_VT)'
BANK_HANDOFF_SDC := $(BANK_VIEWS)/cal_bank_func.sdc $(BANK_VIEWS)/cal_bank_shift.sdc

.PHONY: bank-synth bank-floorplan bank-place bank-spares bank-cts bank-route bank-eco bank-final bank-gds bank-views \
        bank-handoff bank-picture bank-force

bank-synth: $(BANK_NETLIST)
bank-floorplan: $(BANK_BUILD)/2_floorplan.def
bank-place: $(BANK_BUILD)/3_place.def $(BANK_PICTURE)
bank-spares: $(BANK_BUILD)/3_spares.def
bank-cts: $(BANK_BUILD)/4_cts.def
bank-route: $(BANK_BUILD)/5_route.def
bank-eco: $(BANK_BUILD)/6_eco.def
bank-final: $(BANK_BUILD)/final.def $(BANK_ROUTED_PICTURE) $(BANK_SPARE_PICTURE)
bank-gds: $(BANK_GDS)
bank-views: $(BANK_VIEWS)/cal_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/cal_bank_$(corner).lib)
bank-handoff: bank-gds bank-views $(BANK_FINAL) $(BANK_HANDOFF_SDC)
bank-picture: $(BANK_PICTURE) $(BANK_ROUTED_PICTURE) $(BANK_SPARE_PICTURE)

# A stage runs again only when the checksum of its inputs, settings and
# tools changes, whatever the files' dates.
# $(call bank_checksum,SUM_FILE,INPUTS,SETTINGS)
define bank_checksum
@mkdir -p $(dir $(1))
@{ $(TOOL_VERSIONS); echo "settings: $(3)"; sha256sum $(2); } > $(1).new 2>&1 || { cat $(1).new; rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# Synthesize the bank
$(BANK_BUILD)/synth.sum: bank-force
	$(call bank_checksum,$@,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl flow/common/asap7.tcl,$(BANK_VT))

$(BANK_NETLIST): $(BANK_BUILD)/synth.sum
	$(call run_synth,cal_bank,$(BANK_RTL),$(BANK_SDC),$(BANK_BUILD)/synth,,,$(BANK_VT))
	cp $(BANK_BUILD)/synth/cal_bank.v $@

# Size the outline, place macros, pins, taps and grid, and swap in scan flops
$(BANK_BUILD)/floorplan.sum: $(BANK_NETLIST) bank-force
	$(call bank_checksum,$@,$(BANK_NETLIST) $(BANK_SDC) $(BANK_COMMON) $(addprefix $(BANK_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl),$(BANK_VT))

$(BANK_BUILD)/2_floorplan.def: $(BANK_BUILD)/floorplan.sum
	$(call run_layout,$(BANK_FLOW)/floorplan.tcl,$(BANK_BUILD)/floorplan.log,$(BANK_ENV) BANK_NETLIST=$(abspath $(BANK_NETLIST)))

# Place for timing and make the first repairs
$(BANK_BUILD)/place.sum: $(BANK_BUILD)/2_floorplan.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/2_floorplan.def $(BANK_SDC) $(BANK_COMMON) flow/common/scan_stitch.tcl $(BANK_FLOW)/scan_ends.tcl $(BANK_FLOW)/place.tcl,$(BANK_VT))

$(BANK_BUILD)/3_place.def: $(BANK_BUILD)/place.sum
	$(call run_layout,$(BANK_FLOW)/place.tcl,$(BANK_BUILD)/place.log,$(BANK_ENV))
	@cat $(BANK_BUILD)/place_summary.rpt

# Insert the spare groups after the chains are stitched
$(BANK_BUILD)/spares.sum: $(BANK_BUILD)/3_place.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/3_place.def $(BANK_SDC) $(BANK_COMMON) flow/common/spares.tcl $(BANK_FLOW)/spares.tcl,$(BANK_VT))

$(BANK_BUILD)/3_spares.def: $(BANK_BUILD)/spares.sum
	$(call run_layout,$(BANK_FLOW)/spares.tcl,$(BANK_BUILD)/spares.log,$(BANK_ENV))

# Build the clock tree and repair setup and hold in both modes
$(BANK_BUILD)/cts.sum: $(BANK_BUILD)/3_spares.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/3_spares.def $(BANK_SDC) $(BANK_SDC_SHIFT) $(BANK_COMMON) $(BANK_FLOW)/timing.tcl $(BANK_FLOW)/cts.tcl,$(BANK_VT))

$(BANK_BUILD)/4_cts.def: $(BANK_BUILD)/cts.sum
	$(call run_layout,$(BANK_FLOW)/cts.tcl,$(BANK_BUILD)/cts.log,$(BANK_ENV))

# Route globally and in detail, fill the rows and time the routed bank
$(BANK_BUILD)/route.sum: $(BANK_BUILD)/4_cts.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/4_cts.def $(BANK_SDC) $(BANK_SDC_SHIFT) $(BANK_COMMON) $(BANK_FLOW)/timing.tcl $(BANK_FLOW)/route.tcl,$(BANK_VT))

$(BANK_BUILD)/5_route.def: $(BANK_BUILD)/route.sum
	$(call run_layout,$(BANK_FLOW)/route.tcl,$(BANK_BUILD)/route.log,$(BANK_ENV))

# Draw the placed bank, then rewrite it with a palette to keep it small
$(BANK_PICTURE): $(BANK_BUILD)/3_place.def $(BANK_FLOW)/picture.tcl flow/common/png_palette.py
	QT_QPA_PLATFORM=offscreen BANK_DEF=$(abspath $<) BANK_PICTURE=$(abspath $(BANK_BUILD)/placed.png) \
	openroad -no_init -exit $(BANK_FLOW)/picture.tcl > $(BANK_BUILD)/picture.log 2>&1 || { tail -n 20 $(BANK_BUILD)/picture.log; exit 1; }
	python3 flow/common/png_palette.py $(BANK_BUILD)/placed.png $@
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Repair the last timing misses and router markers on the routed bank
$(BANK_BUILD)/eco.sum: $(BANK_BUILD)/5_route.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/5_route.def $(BANK_SDC) $(BANK_SDC_SHIFT) $(BANK_COMMON) $(BANK_FLOW)/timing.tcl $(BANK_FLOW)/eco.tcl,$(BANK_VT))

$(BANK_BUILD)/6_eco.def: $(BANK_BUILD)/eco.sum
	$(call run_layout,$(BANK_FLOW)/eco.tcl,$(BANK_BUILD)/eco.log,$(BANK_ENV))

# Write the final database, netlist and parasitics, and time every corner
$(BANK_BUILD)/final.sum: $(BANK_BUILD)/6_eco.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/6_eco.def $(BANK_SDC) $(BANK_SDC_SHIFT) $(BANK_COMMON) $(BANK_FLOW)/timing.tcl flow/common/spares.tcl $(BANK_FLOW)/final.tcl,$(BANK_VT))

$(BANK_BUILD)/final.def: $(BANK_BUILD)/final.sum
	$(call run_layout,$(BANK_FLOW)/final.tcl,$(BANK_BUILD)/final.log,$(BANK_ENV))
	@cat $(BANK_BUILD)/final_summary.rpt

$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.v $(BANK_BUILD)/final.spef: $(BANK_BUILD)/final.def

# Draw the routed bank with its signal layers
$(BANK_ROUTED_PICTURE): $(BANK_BUILD)/final.def $(BANK_FLOW)/picture.tcl flow/common/png_palette.py
	QT_QPA_PLATFORM=offscreen BANK_DEF=$(abspath $<) BANK_PICTURE=$(abspath $(BANK_BUILD)/routed.png) \
	BANK_HIDDEN_LAYERS='M1 V1 M7 M8 M9 V6 V7 V8 V9 Pad' \
	openroad -no_init -exit $(BANK_FLOW)/picture.tcl > $(BANK_BUILD)/routed_picture.log 2>&1 || { tail -n 20 $(BANK_BUILD)/routed_picture.log; exit 1; }
	python3 flow/common/png_palette.py $(BANK_BUILD)/routed.png $@
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Draw the routed bank's cells with the spare groups marked
$(BANK_SPARE_PICTURE): $(BANK_BUILD)/final.def $(BANK_FLOW)/picture.tcl flow/common/spare_picture.py flow/common/png_palette.py
	QT_QPA_PLATFORM=offscreen BANK_DEF=$(abspath $<) BANK_PICTURE=$(abspath $(BANK_BUILD)/spares.png) BANK_PICTURE_DIE=1 \
	openroad -no_init -exit $(BANK_FLOW)/picture.tcl > $(BANK_BUILD)/spare_picture.log 2>&1 || { tail -n 20 $(BANK_BUILD)/spare_picture.log; exit 1; }
	python3 flow/common/spare_picture.py $(BANK_BUILD)/spares.png $(BANK_BUILD)/spares.rpt 0 0 $(BANK_DIE) $(BANK_BUILD)/spares_marked.png
	python3 flow/common/png_palette.py $(BANK_BUILD)/spares_marked.png $@
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Merge the cells' layouts into the routed bank. The SRAM ships no layout
# and stays an empty cell, which sign-off takes as a black box.
$(BANK_GDS): $(BANK_BUILD)/final.def $(BANK_FLOW)/merge_gds.py
	klayout -zz -r $(BANK_FLOW)/merge_gds.py -rd tech=$(BANK_PLATFORM)/KLayout/asap7.lyt \
	    -rd def=$(abspath $<) -rd top=cal_bank -rd lefs='$(BANK_LEFS)' -rd cells='$(BANK_CELL_GDS)' \
	    -rd allow_empty='fakeram_256x64' -rd out=$(abspath $@) > $(BANK_BUILD)/gds.log 2>&1 || { tail -n 20 $(BANK_BUILD)/gds.log; exit 1; }
	@grep "^merge_gds: $(abspath $@)" $(BANK_BUILD)/gds.log

# Abstract and timing views for the top, one corner a session, from the
# final database and its parasitics. The views' constraints leave out the
# driving cells, which write_timing_model would count into every arc.
$(BANK_VIEWS)/cal_bank_views.sdc: $(BANK_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BANK_VIEWS)/cal_bank_%.sdc: flow/constraints/cal_bank_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(BANK_BUILD)/views.sum: $(BANK_BUILD)/final.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/final.def $(BANK_BUILD)/final.spef $(BANK_SDC) $(BANK_COMMON) $(BANK_FLOW)/views.tcl,$(BANK_VT))

$(BANK_VIEWS)/cal_bank.lef: $(BANK_BUILD)/views.sum $(BANK_VIEWS)/cal_bank_views.sdc
	$(call run_layout,$(BANK_FLOW)/views.tcl,$(BANK_VIEWS)/lef.log,$(BANK_VIEW_ENV) BANK_CORNER=SS BANK_WRITE_LEF=1)

$(BANK_VIEWS)/cal_bank_%.lib: $(BANK_BUILD)/views.sum $(BANK_VIEWS)/cal_bank_views.sdc
	$(call run_layout,$(BANK_FLOW)/views.tcl,$(BANK_VIEWS)/$*.log,$(BANK_VIEW_ENV) BANK_CORNER=$*)
