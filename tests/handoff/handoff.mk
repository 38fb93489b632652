# Hand-off views read back, clock arrivals, bank crossings and pin table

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
        crossing-slack-selftest pin-table handoff-force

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
