# Parasitics of each sign-off corner and constraints of each mode, in both
# levels' view folders

VIEW_CORNERS := SS TT FF
TOP_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/imd3cal_$(corner).spef)
TOP_MODE_SDC := $(TOP_VIEWS)/imd3cal_func.sdc $(TOP_VIEWS)/imd3cal_shift.sdc
BANK_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(BANK_VIEWS)/cal_bank_$(corner).spef)

.PHONY: top-corner-views bank-corner-views

top-corner-views: $(TOP_CORNER_SPEF) $(TOP_MODE_SDC)
bank-corner-views: $(BANK_CORNER_SPEF) $(BANK_HANDOFF_SDC)
handoff: top-corner-views bank-corner-views

# Extract each corner in a session of its own from the final database
$(TOP_BUILD)/spef.sum: top-force $(TOP_BUILD)/final.def
	$(call top_checksum,$@,$(TOP_BUILD)/final.odb $(TOP_FLOW)/corner_spef.tcl)

$(TOP_VIEWS)/imd3cal_%.spef: $(TOP_BUILD)/spef.sum
	@mkdir -p $(@D)
	$(call run_layout,$(TOP_FLOW)/corner_spef.tcl,$(TOP_VIEWS)/$*_spef.log,$(TOP_ENV) IMD3CAL_CORNER=$*)

$(BANK_BUILD)/spef.sum: $(BANK_BUILD)/final.def bank-force
	$(call bank_checksum,$@,$(BANK_BUILD)/final.odb $(BANK_FLOW)/corner_spef.tcl,$(BANK_VT))

$(BANK_VIEWS)/cal_bank_%.spef: $(BANK_BUILD)/spef.sum
	@mkdir -p $(@D)
	$(call run_layout,$(BANK_FLOW)/corner_spef.tcl,$(BANK_VIEWS)/$*_spef.log,$(BANK_ENV) BANK_CORNER=$*)

# Copy each mode's constraints beside the views
$(TOP_VIEWS)/imd3cal_func.sdc: flow/constraints/imd3cal_func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/imd3cal_shift.sdc: flow/constraints/imd3cal_shift.sdc
	@mkdir -p $(@D)
	cp $< $@
