# Idle-to-full ratio of standard-cell power

include tests/flat_timing/layouts.mk
include tests/latency/cells.mk

POWER_BUILD := $(BUILD)/checks/power
POWER_LIMIT_PCT := 15
POWER_MAX_BUSY_MW := 64.16
POWER_MAX_IDLE_MW := 8.621
POWER_JUDGED := SS
POWER_SESSIONS := idle-SS busy-SS idle-TT busy-TT
POWER_PERIOD := 0.678
POWER_SDC := flow/constraints/imd3cal_func.sdc
POWER_BENCH := tb/imd3cal_ref_pkg.sv tb/imd3cal_tb.sv
POWER_BENCH_ARGS := +test=workload +period_ns=$(POWER_PERIOD)
POWER_WINDOWS := idle_start_ns idle_end_ns busy_start_ns busy_end_ns

.PHONY: power power-selftest power-groups power-groups-selftest power-split power-split-selftest

# $(call power_window_ps,FIGURE): a window time of the bench's log in ps
power_window_ps = $(shell awk '$$1 == "FIGURE" && $$2 == "$(1)" { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_BUILD)/windows.log)

# Write the netlist copies and the bench's file list
$(POWER_BUILD)/files.f: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) $(CHECKS_CELLS) tests/latency/sim_netlists.py
	@mkdir -p $(POWER_BUILD)
	python3 tests/latency/sim_netlists.py --top $(CHECKS_TOP_NETLIST) --bank $(CHECKS_BANK_NETLIST) --out $(POWER_BUILD)/netlists
	@{ for file in $(CHECKS_CELLS) $(CHECKS_OWN_MODELS) $(POWER_BUILD)/netlists/imd3cal.v \
	    $(foreach bank,0 1 2 3 4 5,$(POWER_BUILD)/netlists/cal_bank_copy$(bank).v) $(POWER_BENCH); do \
	    test -s $$file && readlink -f $$file || { echo "missing $$file" >&2; exit 1; }; done; } > $@

# Run the workload on the netlists once to learn its windows
$(POWER_BUILD)/windows.log: $(POWER_BUILD)/files.f $(POWER_BENCH)
	@echo "power: workload on the netlists, log in $@"
	cd $(POWER_BUILD) && $(SIM_RUN) $(call sim_list,files.f) $(call sim_top,imd3cal_tb) $(call sim_threads,$(CHECKS_THREADS)) $(POWER_BENCH_ARGS) \
	    > windows.log 2>&1 || { tail -n 20 windows.log; exit 1; }
	@grep -v '^- ' $@ | tail -n 1 | grep -qx "BENCH PASS" || { tail -n 20 $@; echo "power: the bench failed on the netlists"; exit 1; }
	@grep "^FIGURE" $@

# Run it again with both windows dumped; the windows must come out the same
$(POWER_BUILD)/activity.vcd: $(POWER_BUILD)/windows.log tests/power/power_dump.sv
	@echo "power: workload again with the windows dumped, log in $(POWER_BUILD)/dump.log"
	cd $(POWER_BUILD) && $(SIM_RUN) $(call sim_list,files.f) $(abspath tests/power/power_dump.sv) $(call sim_top,power_dump) \
	    $(call sim_threads,$(CHECKS_THREADS)) $(POWER_BENCH_ARGS) +dump_file=activity.vcd \
	    $(foreach name,$(POWER_WINDOWS),+$(name)=$$(awk '$$2 == "$(name)" { print $$3 }' windows.log)) \
	    > dump.log 2>&1 || { tail -n 20 dump.log; exit 1; }
	@grep -v '^- ' $(POWER_BUILD)/dump.log | tail -n 1 | grep -qx "BENCH PASS" || { tail -n 20 $(POWER_BUILD)/dump.log; exit 1; }
	@diff <(grep "^FIGURE" $(POWER_BUILD)/windows.log) <(grep "^FIGURE" $(POWER_BUILD)/dump.log) \
	    || { echo "power: the second run gave other windows"; exit 1; }
	@grep "^power dump:" $(POWER_BUILD)/dump.log
	@test -s $@ || { echo "power: no dump written"; exit 1; }

# $(call power_inputs,WINDOW,CORNER,BEGIN_PS,END_PS[,TOP_NETLIST,BANK_NETLIST])
power_inputs = POWER_CORNER=$(2) POWER_WINDOW=$(1) \
    POWER_BEGIN_PS=$(strip $(3)) POWER_END_PS=$(strip $(4)) POWER_VCD=$(POWER_BUILD)/activity.vcd POWER_SDC=$(POWER_SDC) \
    POWER_TOP_NETLIST=$(or $(strip $(5)),$(CHECKS_TOP_NETLIST)) POWER_BANK_NETLIST=$(or $(strip $(6)),$(CHECKS_BANK_NETLIST)) \
    POWER_TOP_SPEF=$(call checks_spef,imd3cal,$(2)) POWER_BANK_SPEF=$(call checks_spef,cal_bank,$(2)) \
    POWER_THREADS=$(CHECKS_THREADS)

# $(call power_session,WINDOW,CORNER,BEGIN_PS,END_PS,NAME)
define power_session
$(call run_layout,tests/power/power.tcl,$(POWER_BUILD)/$(5).log,$(call power_inputs,$(1),$(2),$(3),$(4)) \
    POWER_REPORT=$(POWER_BUILD)/$(5).json)
endef

power_window = $(word 1,$(subst -, ,$(1)))
power_corner = $(word 2,$(subst -, ,$(1)))

# Report each window at each corner in a session of its own
$(POWER_BUILD)/%.json: PNR_THREADS = $(CHECKS_THREADS)
$(POWER_BUILD)/%.json: $(POWER_BUILD)/activity.vcd tests/power/power.tcl $(POWER_SDC)
	@echo "power: $(call power_window,$*) window at $(call power_corner,$*)"
	$(call power_session,$(call power_window,$*),$(call power_corner,$*),\
	    $(call power_window_ps,$(call power_window,$*)_start_ns),$(call power_window_ps,$(call power_window,$*)_end_ns),$*)

# $(call power_summary,SESSIONS), each session as WINDOW-CORNER or FOLDER/WINDOW-CORNER
power_summary = python3 tests/power/power_summary.py --limit-pct $(POWER_LIMIT_PCT) --judged $(POWER_JUDGED) \
    --max-busy-mw $(POWER_MAX_BUSY_MW) --max-idle-mw $(POWER_MAX_IDLE_MW) \
    $(foreach session,$(1),--session $(call power_corner,$(notdir $(session))):$(call power_window,$(notdir $(session))):$(POWER_BUILD)/$(session).json:$(POWER_BUILD)/$(session).log)

power: $(POWER_SESSIONS:%=$(POWER_BUILD)/%.json)
	@echo "power: netlists $(CHECKS_TOP_NETLIST) and $(CHECKS_BANK_NETLIST)"
	@grep -h "^parasitics: \(estimated\|extracted\)" $(CHECKS_LAYOUTS)/*.log 2>/dev/null || true
	$(call power_summary,$(POWER_SESSIONS)) --windows $(POWER_BUILD)/windows.log

# Report the sustained window's activity as the idle window: the ratio is
# then near 100% and the idle figure far above its limit, and the summary
# must fail on both. Then report the correlation phase alone as the
# sustained window: it draws several times the sustained limit, and the
# summary must fail on that limit.
power-selftest: PNR_THREADS = $(CHECKS_THREADS)
power-selftest: $(POWER_BUILD)/busy-SS.json $(POWER_BUILD)/idle-SS.json
	@echo "$@: the sustained window's activity reported as idle"
	@mkdir -p $(POWER_BUILD)/selftest
	$(call power_session,idle,SS,$(call power_window_ps,busy_start_ns),$(call power_window_ps,busy_end_ns),selftest/idle-SS)
	@if $(call power_summary,selftest/idle-SS busy-SS) > $(POWER_BUILD)/selftest/summary.txt; then \
	    cat $(POWER_BUILD)/selftest/summary.txt; echo "$@: FAIL (the wrong window passed)"; exit 1; \
	elif grep -q "FAIL, idle power is .*% of sustained power" $(POWER_BUILD)/selftest/summary.txt \
	    && grep -q "FAIL, idle power is .* mW at SS, above the limit" $(POWER_BUILD)/selftest/summary.txt; then \
	    grep "FAIL, idle power is" $(POWER_BUILD)/selftest/summary.txt; echo "$@: the wrong window failed on its ratio and the idle limit"; \
	else cat $(POWER_BUILD)/selftest/summary.txt; echo "$@: FAIL (the run failed for another reason)"; exit 1; fi
	@echo "$@: the correlation phase reported as the sustained window"
	$(call power_session,busy,SS,$(call power_window_ps,correlation_start_ns),$(call power_window_ps,update_start_ns),selftest/busy-SS)
	@if $(call power_summary,idle-SS selftest/busy-SS) > $(POWER_BUILD)/selftest/sustained.txt; then \
	    cat $(POWER_BUILD)/selftest/sustained.txt; echo "$@: FAIL (a sustained figure above the limit passed)"; exit 1; \
	elif grep -q "FAIL, sustained power is .* above the limit" $(POWER_BUILD)/selftest/sustained.txt; then \
	    grep "FAIL, sustained power is" $(POWER_BUILD)/selftest/sustained.txt; echo "$@: PASS (each bad input failed on its limit)"; \
	else cat $(POWER_BUILD)/selftest/sustained.txt; echo "$@: FAIL (the run failed for another reason)"; exit 1; fi

# Power by cell group on the same dump: hold cells, clock tree, registers,
# SRAMs and the rest, at both levels. Set POWER_GROUPS_BEFORE to another
# layout's group folder to print each group's change from it.
POWER_GROUPS_BUILD ?= $(BUILD)/checks/power_groups
POWER_GROUPS_NAME ?= layout
POWER_GROUPS_BEFORE ?=
POWER_GROUPS_BEFORE_NAME ?= before
POWER_GROUPS_TOP_NETLIST ?= $(CHECKS_TOP_NETLIST)
POWER_GROUPS_BANK_NETLIST ?= $(CHECKS_BANK_NETLIST)

$(POWER_GROUPS_BUILD)/layouts.sum: $(POWER_BUILD)/activity.vcd
	@mkdir -p $(dir $@)
	sha256sum $(CHECKS_BANK_DEF) $(CHECKS_TOP_DEF) > $@

# Report each window at each corner by group in a session of its own
$(POWER_GROUPS_BUILD)/%.groups: PNR_THREADS = $(CHECKS_THREADS)
$(POWER_GROUPS_BUILD)/%.groups: $(POWER_BUILD)/activity.vcd $(POWER_GROUPS_BUILD)/layouts.sum \
    tests/power/power_groups.tcl tests/power/power.tcl $(POWER_SDC)
	@echo "power groups: $(call power_window,$*) window at $(call power_corner,$*)"
	$(call run_layout,tests/power/power_groups.tcl,$@.log,\
	    $(call power_inputs,$(call power_window,$*),$(call power_corner,$*),\
	    $(call power_window_ps,$(call power_window,$*)_start_ns),$(call power_window_ps,$(call power_window,$*)_end_ns),\
	    $(POWER_GROUPS_TOP_NETLIST),$(POWER_GROUPS_BANK_NETLIST)) POWER_REPORT=$@.json POWER_GROUPS_REPORT=$@)

power_groups_summary = python3 tests/power/power_groups.py --sessions "$(POWER_SESSIONS)"

power-groups: $(POWER_SESSIONS:%=$(POWER_GROUPS_BUILD)/%.groups)
	$(power_groups_summary) --layout $(POWER_GROUPS_NAME)=$(POWER_GROUPS_BUILD) \
	    $(if $(POWER_GROUPS_BEFORE),--before $(POWER_GROUPS_BEFORE_NAME)=$(POWER_GROUPS_BEFORE)) \
	    | tee $(POWER_GROUPS_BUILD)/summary.txt; exit $${PIPESTATUS[0]}

# Rename the hold cells of both netlists, so that the hold group is empty
# and the session must stop on it. Give one flop of the top a master with no
# timing view, which no group takes. Then add a stray line to a copy of the
# group reports, which the summary must refuse.
POWER_GROUPS_SELFTEST := $(POWER_GROUPS_BUILD)/selftest

# $(call power_groups_selftest_session,TOP_NETLIST,BANK_NETLIST,NAME,EXPECTED)
define power_groups_selftest_session
@if $(MAKE) --no-print-directory POWER_GROUPS_BUILD=$(POWER_GROUPS_SELFTEST)/$(3) \
        POWER_GROUPS_TOP_NETLIST=$(1) POWER_GROUPS_BANK_NETLIST=$(2) \
        $(POWER_GROUPS_SELFTEST)/$(3)/idle-SS.groups > $(POWER_GROUPS_SELFTEST)/$(3).txt 2>&1; then \
    echo "power-groups-selftest: FAIL ($(3) passed)"; exit 1; \
elif grep -q "$(4)" $(POWER_GROUPS_SELFTEST)/$(3)/idle-SS.groups.log; then \
    grep -m 1 "$(4)" $(POWER_GROUPS_SELFTEST)/$(3)/idle-SS.groups.log; \
    echo "power-groups-selftest: $(3) failed as it must"; \
else tail -n 20 $(POWER_GROUPS_SELFTEST)/$(3).txt; echo "power-groups-selftest: FAIL ($(3) failed for another reason)"; exit 1; fi
endef

power-groups-selftest: $(POWER_SESSIONS:%=$(POWER_GROUPS_BUILD)/%.groups)
	@echo "$@: both netlists with their hold cells renamed"
	@mkdir -p $(POWER_GROUPS_SELFTEST)/stray
	sed -E 's/\<hold([0-9]+)\>/renamed\1/g' $(CHECKS_TOP_NETLIST) > $(POWER_GROUPS_SELFTEST)/imd3cal.v
	sed -E 's/\<hold([0-9]+)\>/renamed\1/g' $(CHECKS_BANK_NETLIST) > $(POWER_GROUPS_SELFTEST)/cal_bank.v
	@! grep -qE '\<hold[0-9]+\>' $(POWER_GROUPS_SELFTEST)/imd3cal.v $(POWER_GROUPS_SELFTEST)/cal_bank.v
	$(call power_groups_selftest_session,$(POWER_GROUPS_SELFTEST)/imd3cal.v,$(POWER_GROUPS_SELFTEST)/cal_bank.v,renamed,no instance in group hold)
	@echo "$@: one flop of the top without a timing view"
	sed -E '0,/^ *SDFHx1_ASAP7_75t_R /s//  SDFHx1_ASAP7_75t_X /' $(CHECKS_TOP_NETLIST) > $(POWER_GROUPS_SELFTEST)/unknown_flop.v
	@grep -q '^  SDFHx1_ASAP7_75t_X ' $(POWER_GROUPS_SELFTEST)/unknown_flop.v
	$(call power_groups_selftest_session,$(POWER_GROUPS_SELFTEST)/unknown_flop.v,$(CHECKS_BANK_NETLIST),unknown_flop,instances not classified)
	@echo "$@: a stray line in a copy of the group reports"
	@cp $(POWER_GROUPS_BUILD)/layouts.sum $(foreach session,$(POWER_SESSIONS),$(POWER_GROUPS_BUILD)/$(session).groups*) \
	    $(POWER_GROUPS_SELFTEST)/stray/
	@echo "clock_tree top 1 0 0 0" >> $(POWER_GROUPS_SELFTEST)/stray/idle-SS.groups
	@if $(power_groups_summary) --layout stray=$(POWER_GROUPS_SELFTEST)/stray > $(POWER_GROUPS_SELFTEST)/stray.txt; then \
	    cat $(POWER_GROUPS_SELFTEST)/stray.txt; echo "$@: FAIL (the stray line passed)"; exit 1; \
	elif grep -q "unparsed line: clock_tree top 1 0 0 0" $(POWER_GROUPS_SELFTEST)/stray.txt; then \
	    grep "unparsed line" $(POWER_GROUPS_SELFTEST)/stray.txt; echo "$@: PASS"; \
	else cat $(POWER_GROUPS_SELFTEST)/stray.txt; echo "$@: FAIL (the summary failed for another reason)"; exit 1; fi

# Power by unit and by phase of the iteration, on the same dump. The bench
# marks the phases of the first iteration of the sustained window, and the
# coefficient burst runs from the commit to the next word 0. Give
# POWER_SPLIT_BUILD a folder of its own for each layout set.
POWER_SPLIT_BUILD ?= $(BUILD)/checks/power_split
POWER_SPLIT_CORNERS ?= SS TT
POWER_SPLIT_TOLERANCE_PCT ?= 2
POWER_SPLIT_SELFTEST := $(POWER_SPLIT_BUILD)/selftest
power_split_windows := idle busy capture correlation update burst
power_split_sessions := $(foreach corner,$(POWER_SPLIT_CORNERS),$(foreach window,$(power_split_windows),$(window)-$(corner)))

# First and last figure of each window
power_split_from_idle := idle_start_ns
power_split_to_idle := idle_end_ns
power_split_from_busy := busy_start_ns
power_split_to_busy := busy_end_ns
power_split_from_capture := capture_start_ns
power_split_to_capture := correlation_start_ns
power_split_from_correlation := correlation_start_ns
power_split_to_correlation := update_start_ns
power_split_from_update := update_start_ns
power_split_to_update := update_end_ns
power_split_from_burst := update_end_ns

# $(call power_split_next_word0_ps): word 0 of the iteration after the marked one
power_split_next_word0_ps = $(shell awk '$$1 == "FIGURE" && $$2 == "capture_start_ns" { start = $$3 } \
    $$1 == "FIGURE" && $$2 == "iteration_cycles" { cycles = $$3 } \
    END { if (start != "" && cycles != "") printf "%d", (start + cycles * $(POWER_PERIOD)) * 1000 + 0.5 }' $(POWER_BUILD)/windows.log)
power_split_begin_ps = $(call power_window_ps,$(power_split_from_$(1)))
power_split_end_ps = $(if $(power_split_to_$(1)),$(call power_window_ps,$(power_split_to_$(1))),$(power_split_next_word0_ps))

$(POWER_SPLIT_BUILD)/layouts.sum: $(POWER_BUILD)/activity.vcd
	@mkdir -p $(dir $@)
	sha256sum $(CHECKS_BANK_DEF) $(CHECKS_TOP_DEF) > $@

# Write the connectivity of both levels once
$(POWER_SPLIT_BUILD)/netlist.txt: PNR_THREADS = $(CHECKS_THREADS)
$(POWER_SPLIT_BUILD)/netlist.txt: $(CHECKS_TOP_NETLIST) $(CHECKS_BANK_NETLIST) tests/power/power_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "power split: connectivity of $(CHECKS_TOP_NETLIST) and $(CHECKS_BANK_NETLIST)"
	$(call run_layout,tests/power/power_netlist.tcl,$@.log,POWER_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	    POWER_BANK_NETLIST=$(CHECKS_BANK_NETLIST) POWER_NETLIST_OUT=$@)

# List every cell's power in each window at each corner, in a session of its own
$(POWER_SPLIT_BUILD)/%.groups: PNR_THREADS = $(CHECKS_THREADS)
$(POWER_SPLIT_BUILD)/%.groups: $(POWER_BUILD)/activity.vcd $(POWER_SPLIT_BUILD)/layouts.sum \
    tests/power/power_groups.tcl tests/power/power.tcl $(POWER_SDC)
	@echo "power split: $(call power_window,$*) window at $(call power_corner,$*)"
	$(call run_layout,tests/power/power_groups.tcl,$@.log,\
	    $(call power_inputs,$(call power_window,$*),$(call power_corner,$*),\
	    $(call power_split_begin_ps,$(call power_window,$*)),$(call power_split_end_ps,$(call power_window,$*))) \
	    POWER_REPORT=$@.json POWER_GROUPS_REPORT=$@)

# $(call power_split_summary,SESSIONS_FOLDER,NETLIST)
power_split_summary = python3 tests/power/power_split.py --netlist $(2) --top-netlist $(CHECKS_TOP_NETLIST) --sessions $(1) \
    --windows $(POWER_BUILD)/windows.log --corners "$(POWER_SPLIT_CORNERS)" --period-ns $(POWER_PERIOD) \
    --tolerance-pct $(POWER_SPLIT_TOLERANCE_PCT) --limit-pct $(POWER_LIMIT_PCT) --judged $(POWER_JUDGED) --layouts $(POWER_SPLIT_BUILD)/layouts.sum \
    $(foreach session,$(POWER_SESSIONS),--baseline $(call power_corner,$(session)):$(call power_window,$(session)):$(POWER_BUILD)/$(session).json:$(POWER_BUILD)/$(session).log)

power_split_inputs := $(POWER_SESSIONS:%=$(POWER_BUILD)/%.json) $(power_split_sessions:%=$(POWER_SPLIT_BUILD)/%.groups) \
    $(POWER_SPLIT_BUILD)/netlist.txt

power-split: $(power_split_inputs)
	$(call power_split_summary,$(POWER_SPLIT_BUILD),$(POWER_SPLIT_BUILD)/netlist.txt) | tee $(POWER_SPLIT_BUILD)/summary.txt; \
	    exit $${PIPESTATUS[0]}

# $(call power_split_case,NAME,SESSIONS_FOLDER,NETLIST,EXPECTED): the summary must fail with EXPECTED
define power_split_case
@if $(call power_split_summary,$(2),$(3)) > $(POWER_SPLIT_SELFTEST)/$(1).txt 2>&1; then \
    tail -n 5 $(POWER_SPLIT_SELFTEST)/$(1).txt; echo "power-split-selftest: FAIL ($(1) passed)"; exit 1; \
elif grep -q "$(4)" $(POWER_SPLIT_SELFTEST)/$(1).txt; then \
    grep -m 1 "$(4)" $(POWER_SPLIT_SELFTEST)/$(1).txt; echo "power-split-selftest: $(1) failed as it must"; \
else tail -n 5 $(POWER_SPLIT_SELFTEST)/$(1).txt; echo "power-split-selftest: FAIL ($(1) failed for another reason)"; exit 1; fi
endef

# $(call power_split_links,FOLDER): a folder that links every session's files
define power_split_links
@mkdir -p $(1)
@for file in $(foreach session,$(power_split_sessions),$(POWER_SPLIT_BUILD)/$(session).groups*); do \
    ln -sf $$(readlink -f $$file) $(1)/; done
endef

# Give one register of the capture writer a name that no unit takes, in a
# copy of the connectivity and of the first listing. Add 1 mW to one cell
# of a copy of a listing, so that the units no longer give the window's
# figure. Start a copy of the capture phase one cycle late.
power-split-selftest: $(power_split_inputs)
	@rm -rf $(POWER_SPLIT_SELFTEST)
	@mkdir -p $(POWER_SPLIT_SELFTEST)/renamed
	@echo "power-split-selftest: a register with no unit's name"
	@name=$$(awk '$$1 == "inst" && index($$2, "u_writer.") == 1 { print $$2; exit }' $(POWER_SPLIT_BUILD)/netlist.txt); \
	test -n "$$name" || { echo "power-split-selftest: FAIL (no register of the capture writer)"; exit 1; }; \
	awk -v name="$$name" '$$1 == "inst" && $$2 == name { $$2 = "stray_register" } 1' $(POWER_SPLIT_BUILD)/netlist.txt \
	    > $(POWER_SPLIT_SELFTEST)/renamed/netlist.txt; \
	awk -v name="$$name" '$$1 == name { $$1 = "stray_register" } 1' $(POWER_SPLIT_BUILD)/busy-$(firstword $(POWER_SPLIT_CORNERS)).groups.cells \
	    > $(POWER_SPLIT_SELFTEST)/renamed/busy-$(firstword $(POWER_SPLIT_CORNERS)).groups.cells; \
	test $$(grep -c " stray_register " $(POWER_SPLIT_SELFTEST)/renamed/netlist.txt) = 1 \
	    || { echo "power-split-selftest: FAIL (the copy was not renamed)"; exit 1; }
	$(call power_split_case,renamed,$(POWER_SPLIT_SELFTEST)/renamed,$(POWER_SPLIT_SELFTEST)/renamed/netlist.txt,cells that no rule takes: 1)
	@echo "power-split-selftest: 1 mW more in one cell of the idle window"
	$(call power_split_links,$(POWER_SPLIT_SELFTEST)/scaled)
	@first=$(POWER_SPLIT_SELFTEST)/scaled/idle-$(firstword $(POWER_SPLIT_CORNERS)).groups.cells; \
	rm $$first; awk 'NR == 1 { $$5 = $$5 + 1e-3 } 1' $(POWER_SPLIT_BUILD)/idle-$(firstword $(POWER_SPLIT_CORNERS)).groups.cells > $$first
	$(call power_split_case,scaled,$(POWER_SPLIT_SELFTEST)/scaled,$(POWER_SPLIT_BUILD)/netlist.txt,the units add up to)
	@echo "power-split-selftest: the capture phase one cycle late"
	$(call power_split_links,$(POWER_SPLIT_SELFTEST)/shifted)
	@first=$(POWER_SPLIT_SELFTEST)/shifted/capture-$(firstword $(POWER_SPLIT_CORNERS)).groups; \
	rm $$first; awk 'NR == 1 { $$6 = $$6 + $(POWER_PERIOD) * 1000 } 1' $(POWER_SPLIT_BUILD)/capture-$(firstword $(POWER_SPLIT_CORNERS)).groups > $$first
	$(call power_split_case,shifted,$(POWER_SPLIT_SELFTEST)/shifted,$(POWER_SPLIT_BUILD)/netlist.txt,the capture phase starts at)
	@echo "power-split-selftest: PASS"
