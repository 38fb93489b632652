# Hand-off views read back, clock arrivals, bank crossings, pin table and
# comparison with an earlier release

HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_RESULTS := $(HANDOFF_BUILD)/results
HANDOFF_SELFTEST := $(HANDOFF_BUILD)/selftest
HANDOFF_TOP ?= $(BUILD)/imd3cal
HANDOFF_BANK ?= $(BUILD)/cal_bank
HANDOFF_THREADS ?= 2
HANDOFF_TOP_SDC := flow/constraints/imd3cal_func.sdc
HANDOFF_BANK_SDC := flow/constraints/cal_bank_func.sdc
HANDOFF_SCRIPTS := $(wildcard tests/handoff/*.tcl) tests/handoff/wrapper.v flow/imd3cal/common.tcl flow/imd3cal/timing.tcl \
    flow/imd3cal/settings.tcl flow/cal_bank/settings.tcl flow/common/layout.tcl flow/common/asap7.tcl flow/common/scenes.tcl

# Inputs of each session at one corner
handoff_top_inputs = $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/views/imd3cal_$(1).spef \
    $(HANDOFF_BANK)/views/cal_bank.lef $(HANDOFF_BANK)/views/cal_bank_$(1).lib $(HANDOFF_TOP_SDC)
handoff_view_inputs = $(HANDOFF_TOP)/views/imd3cal.lef $(HANDOFF_TOP)/views/imd3cal_$(1).lib $(HANDOFF_TOP_SDC)
handoff_bank_inputs = $(HANDOFF_BANK)/final.odb $(HANDOFF_BANK)/views/cal_bank_$(1).spef $(HANDOFF_BANK_SDC)

HANDOFF_TOP_ENV = IMD3CAL_THREADS=$(HANDOFF_THREADS) HANDOFF_TOP=$(abspath $(HANDOFF_TOP)) \
    HANDOFF_BANK_VIEWS=$(abspath $(HANDOFF_BANK))/views HANDOFF_SDC=$(abspath $(HANDOFF_TOP_SDC))

.SECONDARY: $(foreach corner,SS TT FF,$(foreach session,routed views bank_side top_side,\
    $(HANDOFF_RESULTS)/$(session)_$(corner).sum $(HANDOFF_RESULTS)/$(session)_$(corner).txt))

.PHONY: handoff-files handoff-readback handoff-readback-selftest clock-insertion crossing-slack \
        crossing-slack-selftest pin-table views-compare views-compare-selftest handoff-force

# The checks read the views as the flow left them and never rebuild them, so
# no flow file is a prerequisite here. A stamp holds the checksum of each
# session's inputs, and the session runs again when it changes.
# $(call handoff_stamp,STAMP,FILES)
define handoff_stamp
@mkdir -p $(dir $(1))
@for file in $(2); do test -s $$file || { echo "handoff: $$file is missing, run make handoff first"; exit 1; }; done
@sha256sum $(2) $(HANDOFF_SCRIPTS) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(HANDOFF_RESULTS)/routed_%.sum: handoff-force
	$(call handoff_stamp,$@,$(call handoff_top_inputs,$*))

$(HANDOFF_RESULTS)/views_%.sum: handoff-force
	$(call handoff_stamp,$@,$(call handoff_view_inputs,$*))

$(HANDOFF_RESULTS)/bank_side_%.sum: handoff-force
	$(call handoff_stamp,$@,$(call handoff_bank_inputs,$*))

# Time the routed top's ports and clocks at one corner
$(HANDOFF_RESULTS)/routed_%.txt: PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_RESULTS)/routed_%.txt: $(HANDOFF_RESULTS)/routed_%.sum
	@echo "handoff: routed top at $*"
	$(call run_layout,tests/handoff/routed_top.tcl,$(HANDOFF_RESULTS)/routed_$*.log,$(HANDOFF_TOP_ENV) \
	    HANDOFF_CORNER=$* HANDOFF_OUT=$(abspath $@))

# Time one imd3cal from its LEF and Liberty at one corner, with the chip's
# registers clocked where the routed top's budgets count from
$(HANDOFF_RESULTS)/views_%.txt: PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_RESULTS)/views_%.txt: $(HANDOFF_RESULTS)/views_%.sum $(HANDOFF_RESULTS)/routed_%.txt
	@echo "handoff: views at $*"
	$(call run_layout,tests/handoff/views_top.tcl,$(HANDOFF_RESULTS)/views_$*.log,HANDOFF_CORNER=$* \
	    HANDOFF_LEF=$(abspath $(HANDOFF_TOP))/views/imd3cal.lef HANDOFF_LIB=$(abspath $(HANDOFF_TOP))/views/imd3cal_$*.lib \
	    HANDOFF_SDC=$(abspath $(HANDOFF_TOP_SDC)) HANDOFF_ARRIVALS=$(abspath $(HANDOFF_RESULTS))/routed_$*.txt \
	    HANDOFF_OUT=$(abspath $@))

# Time each bank crossing from the bank's side and from the top's
$(HANDOFF_RESULTS)/bank_side_%.txt: PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_RESULTS)/bank_side_%.txt: $(HANDOFF_RESULTS)/bank_side_%.sum
	@echo "handoff: bank side of the crossings at $*"
	$(call run_layout,tests/handoff/crossing_slack.tcl,$(HANDOFF_RESULTS)/bank_side_$*.log,HANDOFF_LEVEL=bank \
	    HANDOFF_CORNER=$* HANDOFF_BANK=$(abspath $(HANDOFF_BANK)) HANDOFF_SDC=$(abspath $(HANDOFF_BANK_SDC)) \
	    HANDOFF_OUT=$(abspath $@))

$(HANDOFF_RESULTS)/top_side_%.txt: PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_RESULTS)/top_side_%.txt: $(HANDOFF_RESULTS)/routed_%.sum
	@echo "handoff: top side of the crossings at $*"
	$(call run_layout,tests/handoff/crossing_slack.tcl,$(HANDOFF_RESULTS)/top_side_$*.log,$(HANDOFF_TOP_ENV) \
	    HANDOFF_LEVEL=top HANDOFF_CORNER=$* HANDOFF_OUT=$(abspath $@))

# List every hand-off view of both levels and fail on a missing one
handoff-files:
	@python3 tests/handoff/view_files.py --top $(HANDOFF_TOP) --bank $(HANDOFF_BANK)

# Compare the port slack from the views with the routed top's, setup and
# hold at SS and FF
handoff-readback: $(foreach corner,SS FF,$(HANDOFF_RESULTS)/routed_$(corner).txt $(HANDOFF_RESULTS)/views_$(corner).txt)
	@set -o pipefail; python3 tests/handoff/compare_ports.py $^ --rst $(HANDOFF_RESULTS)/readback_table.rst \
	    | tee $(HANDOFF_RESULTS)/readback.txt

# Read back an SS view whose clk to coef_addr[4] arcs are 20 ps late. The
# comparison must fail on the coefficient port's setup at SS.
HANDOFF_SHIFTED := $(HANDOFF_SELFTEST)/imd3cal_SS.lib
handoff-readback-selftest: PNR_THREADS = $(HANDOFF_THREADS)
handoff-readback-selftest: $(HANDOFF_RESULTS)/routed_SS.txt $(HANDOFF_RESULTS)/views_SS.sum
	@mkdir -p $(HANDOFF_SELFTEST)
	python3 tests/handoff/shift_arc.py $(HANDOFF_TOP)/views/imd3cal_SS.lib $(HANDOFF_SHIFTED) --pin 'coef_addr[4]' --ps 20
	$(call run_layout,tests/handoff/views_top.tcl,$(HANDOFF_SELFTEST)/views_SS.log,HANDOFF_CORNER=SS \
	    HANDOFF_LEF=$(abspath $(HANDOFF_TOP))/views/imd3cal.lef HANDOFF_LIB=$(abspath $(HANDOFF_SHIFTED)) \
	    HANDOFF_SDC=$(abspath $(HANDOFF_TOP_SDC)) HANDOFF_ARRIVALS=$(abspath $(HANDOFF_RESULTS))/routed_SS.txt \
	    HANDOFF_OUT=$(abspath $(HANDOFF_SELFTEST))/views_SS.txt)
	@if python3 tests/handoff/compare_ports.py --corners SS $(HANDOFF_RESULTS)/routed_SS.txt \
	        $(HANDOFF_SELFTEST)/views_SS.txt > $(HANDOFF_SELFTEST)/readback.txt; then \
	    cat $(HANDOFF_SELFTEST)/readback.txt; echo "$@: FAIL (the shifted view passed)"; exit 1; fi
	@grep "^readback: FAIL\|passed, .* failed" $(HANDOFF_SELFTEST)/readback.txt
	@if grep -q "^readback: FAIL coef setup at SS" $(HANDOFF_SELFTEST)/readback.txt; then \
	    echo "$@: PASS (the shifted view failed on coef setup at SS)"; \
	else echo "$@: FAIL (the shifted view failed elsewhere)"; exit 1; fi

# Measure the clock arrival at the port registers, which the chip's tree
# must match
clock-insertion: $(foreach corner,SS TT FF,$(HANDOFF_RESULTS)/routed_$(corner).txt)
	@python3 tests/handoff/clock_table.py $^ | tee $(HANDOFF_RESULTS)/clock_insertion.txt

# Tabulate the slack on both sides of each bank crossing, setup at SS and
# hold at FF
crossing-slack: $(foreach corner,SS FF,$(HANDOFF_RESULTS)/bank_side_$(corner).txt $(HANDOFF_RESULTS)/top_side_$(corner).txt)
	@set -o pipefail; python3 tests/handoff/crossing_table.py $^ --rst $(HANDOFF_RESULTS)/crossing_table.rst \
	    | tee $(HANDOFF_RESULTS)/crossing_slack.txt

# Time the bank's side with 100 ps more on every input's budget. The table
# must fail on negative slack at the bank's inputs.
crossing-slack-selftest: PNR_THREADS = $(HANDOFF_THREADS)
crossing-slack-selftest: $(foreach corner,SS FF,$(HANDOFF_RESULTS)/bank_side_$(corner).txt $(HANDOFF_RESULTS)/top_side_$(corner).txt)
	@mkdir -p $(HANDOFF_SELFTEST)
	sed 's/^set_input_delay \(.*\) -max 407 /set_input_delay \1 -max 507 /' $(HANDOFF_BANK_SDC) > $(HANDOFF_SELFTEST)/cal_bank_func.sdc
	@grep -q -- "-max 507" $(HANDOFF_SELFTEST)/cal_bank_func.sdc || { echo "$@: FAIL (no input budget to raise)"; exit 1; }
	$(call run_layout,tests/handoff/crossing_slack.tcl,$(HANDOFF_SELFTEST)/bank_side_SS.log,HANDOFF_LEVEL=bank \
	    HANDOFF_CORNER=SS HANDOFF_BANK=$(abspath $(HANDOFF_BANK)) HANDOFF_SDC=$(abspath $(HANDOFF_SELFTEST))/cal_bank_func.sdc \
	    HANDOFF_OUT=$(abspath $(HANDOFF_SELFTEST))/bank_side_SS.txt)
	@if python3 tests/handoff/crossing_table.py $(HANDOFF_SELFTEST)/bank_side_SS.txt $(HANDOFF_RESULTS)/bank_side_FF.txt \
	        $(HANDOFF_RESULTS)/top_side_SS.txt $(HANDOFF_RESULTS)/top_side_FF.txt > $(HANDOFF_SELFTEST)/crossing.txt; then \
	    cat $(HANDOFF_SELFTEST)/crossing.txt; echo "$@: FAIL (the raised budget passed)"; exit 1; fi
	@grep "^crossing: FAIL\|passed, .* failed" $(HANDOFF_SELFTEST)/crossing.txt
	@if grep -q "^crossing: FAIL bank side of wr: setup" $(HANDOFF_SELFTEST)/crossing.txt; then \
	    echo "$@: PASS (the raised budget failed at the bank's inputs)"; \
	else echo "$@: FAIL (the raised budget failed elsewhere)"; exit 1; fi

# Write the pin order of each edge from the routed top for the integration notes
pin-table:
	python3 tests/handoff/pin_table.py $(HANDOFF_TOP)/final.def doc/integration_pins.rst

# Compare each level's views and chain list with an earlier release's.
# PREVIOUS_BANK and PREVIOUS_TOP name that release's build folders of the
# bank and the top, each holding views/ and scan_chains.txt. As for the
# checks above, no view is a prerequisite, so nothing is rebuilt. A level
# fails on a file that cannot be read (exit 2, no report) and on any change
# of a pin or of the pin order (exit 1). Other changes are reported only.
# $(call views_compare,LEVEL,PREVIOUS,CURRENT,REPORT)
views_compare = python3 tests/handoff/compare_views.py --level $(1) --previous $(2)/views --current $(3)/views \
    --previous-chains $(2)/scan_chains.txt --current-chains $(3)/scan_chains.txt --report $(4)

views-compare:
	@test -n "$(PREVIOUS_BANK)" || { echo "views-compare: set PREVIOUS_BANK to the bank folder of an earlier release's build"; exit 1; }
	@test -n "$(PREVIOUS_TOP)" || { echo "views-compare: set PREVIOUS_TOP to the top folder of an earlier release's build"; exit 1; }
	@for folder in $(PREVIOUS_BANK) $(PREVIOUS_TOP) $(HANDOFF_BANK) $(HANDOFF_TOP); do \
	    test -d $$folder/views || { echo "views-compare: $$folder/views is missing"; exit 1; }; \
	    test -f $$folder/scan_chains.txt || { echo "views-compare: $$folder/scan_chains.txt is missing"; exit 1; }; \
	done
	@mkdir -p $(BUILD)
	@rc=0; \
	$(call views_compare,cal_bank,$(PREVIOUS_BANK),$(HANDOFF_BANK),$(BUILD)/views_compare_cal_bank.rpt) || rc=1; \
	$(call views_compare,imd3cal,$(PREVIOUS_TOP),$(HANDOFF_TOP),$(BUILD)/views_compare_imd3cal.rpt) || rc=1; \
	if [ $$rc -ne 0 ]; then echo "views-compare: FAIL"; exit 1; fi; \
	echo "views-compare: PASS, reports in $(BUILD)/views_compare_cal_bank.rpt and $(BUILD)/views_compare_imd3cal.rpt"

# Compare damaged copies of the top's own views with the views themselves.
# The unchanged copy must pass, and each damaged one must fail with its own
# exit code and message: two pins swapped on the north edge, one pin moved
# along it by one M5 track (0.048 um, half the pin pitch), a timing corner
# removed, and a statement that LEF does not know put into a pin.
VIEWS_SELFTEST := $(BUILD)/views_compare_selftest
VIEWS_SELFTEST_FILES := imd3cal.lef $(foreach corner,SS TT FF,imd3cal_$(corner).lib) imd3cal_func.sdc imd3cal_shift.sdc

# $(call views_selftest_case,CASE,EXIT,PATTERN)
define views_selftest_case
@$(call views_compare,imd3cal,$(HANDOFF_TOP),$(VIEWS_SELFTEST)/$(1),$(VIEWS_SELFTEST)/$(1)/compare.rpt) \
    > $(VIEWS_SELFTEST)/$(1)/compare.log 2>&1; rc=$$?; \
if [ $$rc -ne $(2) ]; then cat $(VIEWS_SELFTEST)/$(1)/compare.log; \
    echo "views-compare-selftest: FAIL $(1) ended with exit $$rc, not $(2)"; exit 1; fi; \
if [ $(2) -eq 2 ] && [ -e $(VIEWS_SELFTEST)/$(1)/compare.rpt ]; then \
    echo "views-compare-selftest: FAIL $(1) left a report"; exit 1; fi; \
if ! cat $(VIEWS_SELFTEST)/$(1)/compare.log $(VIEWS_SELFTEST)/$(1)/compare.rpt 2>/dev/null | grep -F -- "$(3)"; then \
    echo "views-compare-selftest: FAIL $(1) gave no line with '$(3)'"; exit 1; fi; \
echo "views-compare-selftest: $(1) ended with exit $$rc as expected"
endef

views-compare-selftest:
	@for name in $(VIEWS_SELFTEST_FILES); do test -s $(HANDOFF_TOP)/views/$$name || \
	    { echo "views-compare-selftest: $(HANDOFF_TOP)/views/$$name is missing"; exit 1; }; done
	@test -s $(HANDOFF_TOP)/scan_chains.txt || { echo "views-compare-selftest: $(HANDOFF_TOP)/scan_chains.txt is missing"; exit 1; }
	@rm -rf $(VIEWS_SELFTEST)
	@for case in copy swapped moved no_corner unknown; do \
	    mkdir -p $(VIEWS_SELFTEST)/$$case/views && cp $(addprefix $(HANDOFF_TOP)/views/,$(VIEWS_SELFTEST_FILES)) $(VIEWS_SELFTEST)/$$case/views/ \
	    && cp $(HANDOFF_TOP)/scan_chains.txt $(VIEWS_SELFTEST)/$$case/ || exit 1; \
	done

	@echo "views-compare-selftest: unchanged copy"
	$(call views_selftest_case,copy,0,PASS (pins and pin order identical))

	@echo "views-compare-selftest: apb_pready and apb_psel swapped"
	@awk -v first=apb_pready -v second=apb_psel ' \
	    NR == FNR { if ($$1 == "PIN") pin = $$2; if ($$1 == "RECT" && (pin == first || pin == second)) rect[pin] = $$0; next } \
	    { if ($$1 == "PIN") pin = $$2; if ($$1 == "RECT" && pin == first) $$0 = rect[second]; \
	      else if ($$1 == "RECT" && pin == second) $$0 = rect[first]; print }' \
	    $(HANDOFF_TOP)/views/imd3cal.lef $(HANDOFF_TOP)/views/imd3cal.lef > $(VIEWS_SELFTEST)/swapped/views/imd3cal.lef
	@! cmp -s $(HANDOFF_TOP)/views/imd3cal.lef $(VIEWS_SELFTEST)/swapped/views/imd3cal.lef || \
	    { echo "views-compare-selftest: FAIL no pin was swapped"; exit 1; }
	$(call views_selftest_case,swapped,1,north positions 49 to 50: apb_pready apb_psel now apb_psel apb_pready)

	@echo "views-compare-selftest: irq moved by 0.048 um"
	@awk '{ if ($$1 == "PIN") pin = $$2; if ($$1 == "RECT" && pin == "irq") { $$2 += 0.048; $$4 += 0.048 } print }' \
	    $(HANDOFF_TOP)/views/imd3cal.lef > $(VIEWS_SELFTEST)/moved/views/imd3cal.lef
	@! cmp -s $(HANDOFF_TOP)/views/imd3cal.lef $(VIEWS_SELFTEST)/moved/views/imd3cal.lef || \
	    { echo "views-compare-selftest: FAIL no pin was moved"; exit 1; }
	$(call views_selftest_case,moved,1,pin irq shapes differ)

	@echo "views-compare-selftest: FF timing view removed"
	@rm $(VIEWS_SELFTEST)/no_corner/views/imd3cal_FF.lib
	$(call views_selftest_case,no_corner,2,imd3cal_FF.lib: missing)

	@echo "views-compare-selftest: unknown statement in PIN irq"
	@sed '/^  PIN irq$$/a\    SHAPE_WRONG ABUTMENT ;' $(HANDOFF_TOP)/views/imd3cal.lef > $(VIEWS_SELFTEST)/unknown/views/imd3cal.lef
	$(call views_selftest_case,unknown,2,unparsed statement 'SHAPE_WRONG ABUTMENT' in PIN irq)
	@echo "views-compare-selftest: PASS (5 of 5 cases as expected)"
