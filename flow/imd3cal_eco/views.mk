# imd3cal release 1.1 hand-off views

ECO_VIEWS := $(ECO_OUT)/views
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/imd3cal_$(corner).lib)
ECO_MODE_SDC := $(ECO_VIEWS)/imd3cal_func.sdc $(ECO_VIEWS)/imd3cal_shift.sdc
ECO_PICTURE := runs/imd3cal_eco_spine.png

.PHONY: eco-views eco-views-compare eco-readback eco-picture eco-views-force

eco-views: $(ECO_VIEWS)/imd3cal.lef $(ECO_VIEW_LIBS) $(ECO_MODE_SDC)
eco-picture: $(ECO_PICTURE)

# Abstract and timing views of the ECO top, one corner a session, as the
# released top's
$(ECO_VIEWS)/imd3cal_views.sdc: flow/constraints/imd3cal_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS)/views.sum: eco-views-force $(ECO_OUT)/final.def
	$(call top_checksum,$@,$(ECO_OUT)/final.odb $(ECO_OUT)/final.spef $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) \
	    flow/constraints/imd3cal_func.sdc $(TOP_COMMON) $(TOP_FLOW)/views.tcl)

$(ECO_VIEWS)/imd3cal.lef: $(ECO_VIEWS)/views.sum
	$(call run_layout,$(TOP_FLOW)/views.tcl,$(ECO_VIEWS)/lef.log,$(ECO_ENV) IMD3CAL_CORNER=LEF)

$(ECO_VIEWS)/imd3cal_%.lib: $(ECO_VIEWS)/views.sum $(ECO_VIEWS)/imd3cal_views.sdc
	$(call run_layout,$(TOP_FLOW)/views.tcl,$(ECO_VIEWS)/$*.log,$(ECO_ENV) IMD3CAL_CORNER=$*)

# Copy each mode's constraints beside the views
$(ECO_VIEWS)/imd3cal_func.sdc: flow/constraints/imd3cal_func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/imd3cal_shift.sdc: flow/constraints/imd3cal_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# Compare every hand-off view with the released top's
eco-views-compare: eco-views
	@rm -f $(ECO_VIEWS)/compare.rpt
	python3 $(ECO_FLOW)/compare_views.py --released $(TOP_BUILD) --eco $(ECO_OUT) --report $(ECO_VIEWS)/compare.rpt

# Read the 1.1 views back at the port budgets, as the released ones
eco-readback: eco-views
	$(MAKE) --no-print-directory handoff-readback HANDOFF_TOP=$(ECO_OUT) HANDOFF_BUILD=$(BUILD)/handoff_eco

# Draw the spine's centre with the new cells over the released ones, then
# rewrite it with a palette to keep it small. The selection is drawn only in
# the GUI, so the session starts the GUI on the offscreen platform.
$(ECO_OUT)/picture.sum: eco-views-force $(ECO_OUT)/final.def
	$(call top_checksum,$@,$(ECO_OUT)/final.def $(ECO_OUT)/3_route_cells.txt $(TOP_BANK_LEF))

$(ECO_PICTURE): $(ECO_OUT)/picture.sum $(ECO_FLOW)/picture.tcl flow/common/png_palette.py
	QT_QPA_PLATFORM=offscreen IMD3CAL_PICTURE_DEF=$(ECO_OUT)/final.def IMD3CAL_PICTURE_CELLS=$(ECO_OUT)/3_route_cells.txt \
	IMD3CAL_PICTURE_PNG=$(ECO_OUT)/picture_spine.png IMD3CAL_BANK_LEF=$(TOP_BANK_LEF) \
	openroad -gui -exit $(ECO_FLOW)/picture.tcl > $(ECO_OUT)/picture.log 2>&1 || { tail -n 20 $(ECO_OUT)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_OUT)/picture.log
	python3 flow/common/png_palette.py $(ECO_OUT)/picture_spine.png $@
	@echo "picture: $@, $$(stat -c %s $@) bytes"
