# Release 1.4 hand-off views

ECO_OUT ?= $(BUILD)/imd3cal_eco
ECO_VIEWS := $(ECO_OUT)/views
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_PREVIOUS ?= $(TOP_BUILD)
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/imd3cal_$(corner).lib)
ECO_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/imd3cal_$(corner).spef)
ECO_MODE_SDC := $(ECO_VIEWS)/imd3cal_func.sdc $(ECO_VIEWS)/imd3cal_shift.sdc
ECO_VIEWS_ENV = IMD3CAL_BUILD=$(abspath $(ECO_OUT)) IMD3CAL_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
    IMD3CAL_BANK_LIB=$(abspath $(TOP_BANK_LIB)) IMD3CAL_THREADS=$(PNR_THREADS)

.PHONY: eco-handoff eco-views eco-views-compare eco-views-compare-selftest eco-readback eco-views-force

eco-handoff: eco-views eco-views-compare eco-readback
eco-views: $(ECO_VIEWS)/imd3cal.lef $(ECO_VIEW_LIBS) $(ECO_CORNER_SPEF) $(ECO_MODE_SDC)

# Write the abstract and the timing views from the ECO's final database and
# parasitics, one corner a session, as the released top's. The ECO's files
# enter the checksums alone, so that these rules never run the ECO stage.
$(ECO_VIEWS)/imd3cal_views.sdc: flow/constraints/imd3cal_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS)/views.sum: eco-views-force
	$(call top_checksum,$@,$(ECO_OUT)/final.odb $(ECO_OUT)/final.spef $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) \
	    flow/constraints/imd3cal_func.sdc $(TOP_COMMON) $(TOP_FLOW)/views.tcl)

$(ECO_VIEWS)/imd3cal.lef: $(ECO_VIEWS)/views.sum
	$(call run_layout,$(TOP_FLOW)/views.tcl,$(ECO_VIEWS)/lef.log,$(ECO_VIEWS_ENV) IMD3CAL_CORNER=LEF)

$(ECO_VIEWS)/imd3cal_%.lib: $(ECO_VIEWS)/views.sum $(ECO_VIEWS)/imd3cal_views.sdc
	$(call run_layout,$(TOP_FLOW)/views.tcl,$(ECO_VIEWS)/$*.log,$(ECO_VIEWS_ENV) IMD3CAL_CORNER=$*)

# Extract each sign-off corner in a session of its own
$(ECO_VIEWS)/spef.sum: eco-views-force
	$(call top_checksum,$@,$(ECO_OUT)/final.odb $(TOP_FLOW)/corner_spef.tcl)

$(ECO_VIEWS)/imd3cal_%.spef: $(ECO_VIEWS)/spef.sum
	$(call run_layout,$(TOP_FLOW)/corner_spef.tcl,$(ECO_VIEWS)/$*_spef.log,$(ECO_VIEWS_ENV) IMD3CAL_CORNER=$*)

# Copy each mode's constraints beside the views
$(ECO_VIEWS)/imd3cal_func.sdc: flow/constraints/imd3cal_func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/imd3cal_shift.sdc: flow/constraints/imd3cal_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# Compare the views and the chain list with the released top's. The
# comparison fails on a changed pin or pin order, and the report must show
# the outline, the obstructions, both modes' constraints and every chain
# unchanged as well. The views are read as they are, never rebuilt here.
ECO_COMPARE_REPORT := $(ECO_HANDOFF)/views_compare_imd3cal.rpt

# $(call eco_views_judge,CURRENT,REPORT)
eco_views_judge = $(call views_compare,imd3cal,$(ECO_PREVIOUS),$(1),$(2)) && python3 tests/eco/views_unchanged.py $(2)

eco-views-compare:
	@for folder in $(ECO_PREVIOUS) $(ECO_OUT); do \
	    test -d $$folder/views || { echo "$@: $$folder/views is missing"; exit 1; }; \
	    test -f $$folder/scan_chains.txt || { echo "$@: $$folder/scan_chains.txt is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_HANDOFF)
	@echo "$@: $(ECO_OUT) against $(ECO_PREVIOUS)"
	@if $(call eco_views_judge,$(ECO_OUT),$(ECO_COMPARE_REPORT)); \
	then echo "$@: PASS, report in $(ECO_COMPARE_REPORT)"; else echo "$@: FAIL"; exit 1; fi

# Compare damaged copies of the ECO's views and chains with the released
# ones. The unchanged copy must pass, and each damaged one must fail: one
# obstruction 1 um lower, the setup uncertainty of the functional mode
# raised by 5 ps, and the end of chain 0 renamed.
ECO_VIEWS_SELFTEST := $(ECO_HANDOFF)/compare_selftest
ECO_VIEWS_FILES := imd3cal.lef $(foreach corner,$(VIEW_CORNERS),imd3cal_$(corner).lib) imd3cal_func.sdc imd3cal_shift.sdc

# $(call eco_views_case,CASE,EXIT,PATTERN)
define eco_views_case
@$(call eco_views_judge,$(ECO_VIEWS_SELFTEST)/$(1),$(ECO_VIEWS_SELFTEST)/$(1)/compare.rpt) \
    > $(ECO_VIEWS_SELFTEST)/$(1)/compare.log 2>&1; rc=$$?; \
if [ $$rc -ne $(2) ]; then cat $(ECO_VIEWS_SELFTEST)/$(1)/compare.log; \
    echo "eco-views-compare-selftest: FAIL $(1) ended with exit $$rc, not $(2)"; exit 1; fi; \
if ! grep -F -- "$(3)" $(ECO_VIEWS_SELFTEST)/$(1)/compare.log; then \
    echo "eco-views-compare-selftest: FAIL $(1) gave no line with '$(3)'"; exit 1; fi; \
echo "eco-views-compare-selftest: $(1) ended with exit $$rc as expected"
endef

eco-views-compare-selftest:
	@for name in $(ECO_VIEWS_FILES); do test -s $(ECO_VIEWS)/$$name || \
	    { echo "$@: $(ECO_VIEWS)/$$name is missing"; exit 1; }; done
	@test -s $(ECO_OUT)/scan_chains.txt || { echo "$@: $(ECO_OUT)/scan_chains.txt is missing"; exit 1; }
	@rm -rf $(ECO_VIEWS_SELFTEST)
	@for case in copy obstruction constraint chain; do \
	    mkdir -p $(ECO_VIEWS_SELFTEST)/$$case/views && cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEWS_FILES)) $(ECO_VIEWS_SELFTEST)/$$case/views/ \
	    && cp $(ECO_OUT)/scan_chains.txt $(ECO_VIEWS_SELFTEST)/$$case/ || exit 1; \
	done

	@echo "$@: unchanged copy"
	$(call eco_views_case,copy,0,views_unchanged: PASS)

	@echo "$@: first obstruction 1 um lower"
	@awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "RECT" && !done { $$5 -= 1; done = 1 } { print }' \
	    $(ECO_VIEWS)/imd3cal.lef > $(ECO_VIEWS_SELFTEST)/obstruction/views/imd3cal.lef
	@! cmp -s $(ECO_VIEWS)/imd3cal.lef $(ECO_VIEWS_SELFTEST)/obstruction/views/imd3cal.lef || \
	    { echo "$@: FAIL no obstruction was changed"; exit 1; }
	$(call eco_views_case,obstruction,1,FAIL abstract: obstructions not identical)

	@echo "$@: functional setup uncertainty raised by 5 ps"
	@sed 's/^set_clock_uncertainty -setup 20 /set_clock_uncertainty -setup 25 /' $(ECO_VIEWS)/imd3cal_func.sdc \
	    > $(ECO_VIEWS_SELFTEST)/constraint/views/imd3cal_func.sdc
	@! cmp -s $(ECO_VIEWS)/imd3cal_func.sdc $(ECO_VIEWS_SELFTEST)/constraint/views/imd3cal_func.sdc || \
	    { echo "$@: FAIL no constraint was changed"; exit 1; }
	$(call eco_views_case,constraint,1,FAIL constraints: imd3cal_func.sdc)

	@echo "$@: end of chain 0 renamed"
	@sed '0,/^# chain 0 /s/^\(# chain 0 .* to \S*\)$$/\1_moved/' $(ECO_OUT)/scan_chains.txt \
	    > $(ECO_VIEWS_SELFTEST)/chain/scan_chains.txt
	@! cmp -s $(ECO_OUT)/scan_chains.txt $(ECO_VIEWS_SELFTEST)/chain/scan_chains.txt || \
	    { echo "$@: FAIL no chain was changed"; exit 1; }
	$(call eco_views_case,chain,1,FAIL chains: ends)
	@echo "$@: PASS (4 of 4 cases as expected)"

# Read the views back at the port budgets against the routed ECO top
eco-readback:
	$(MAKE) --no-print-directory handoff-readback HANDOFF_TOP=$(ECO_OUT) HANDOFF_BUILD=$(ECO_HANDOFF)
