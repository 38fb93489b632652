# Own checks on the metal-only ECO top

ECO_CHECKS_BUILD ?= $(BUILD)/checks_eco
ECO_CHECKS_LAYOUT ?= $(BUILD)/imd3cal_eco
ECO_CHECKS_TAKEN ?= $(ECO_CHECKS_LAYOUT)/taken_spares.txt
ECO_CHECKS_BEFORE ?= $(BUILD)/imd3cal
ECO_CHECKS_CONFIG ?= signoff/imd3cal_eco.toml
ECO_CHECKS_BENCH ?= $(ECO_SRC)/tb/imd3cal_ref_pkg.sv $(ECO_SRC)/tb/imd3cal_tb.sv
ECO_CHECKS_THREADS ?= 4
ECO_CHECKS ?= flat-timing latency power vt-share scan-top floorplan
ECO_CHECKS_LAYOUTS ?= $(ECO_CHECKS_BUILD)/layout
ECO_CHECKS_CELLS ?= $(ECO_CHECKS_BUILD)/cells/asap7_cells.v
ECO_CHECKS_SELFTEST := $(ECO_CHECKS_BUILD)/selftest
ECO_CHECKS_BANK := $(BUILD)/cal_bank

# The ECO leaves the bank alone, so its release 1.3 layout is read with the
# ECO top. Every check writes below ECO_CHECKS_BUILD alone.
ECO_CHECKS_FILES = $(addprefix $(ECO_CHECKS_LAYOUT)/,final.def final.odb scan_chains.txt spares.rpt) $(ECO_CHECKS_TAKEN) \
    $(addprefix $(ECO_CHECKS_BANK)/,final.def final.odb scan_chains.txt) $(TOP_BANK_LEF)

eco_checks_layouts = CHECKS_THREADS=$(ECO_CHECKS_THREADS) CHECKS_FROM_SIGNOFF=no \
    CHECKS_LAYOUTS=$(ECO_CHECKS_LAYOUTS) CHECKS_CELLS=$(ECO_CHECKS_CELLS) \
    CHECKS_BANK_DEF=$(ECO_CHECKS_BANK)/final.def CHECKS_BANK_LEF=$(TOP_BANK_LEF) \
    CHECKS_TOP_DEF=$(ECO_CHECKS_LAYOUT)/final.def

# Targets and variables of each check. The patched bench expects register
# map revision 2, so a run on the release 1.3 top must set ECO_CHECKS_BENCH
# to the released bench.
eco_check_flat-timing = flat-timing FLAT_TIMING_BUILD=$(ECO_CHECKS_BUILD)/flat_timing
eco_check_latency = latency LATENCY_BUILD=$(ECO_CHECKS_BUILD)/latency
eco_check_power = eco-checks-sources power POWER_BUILD=$(ECO_CHECKS_BUILD)/power POWER_BENCH='$(ECO_CHECKS_BENCH)'
eco_check_vt-share = vt-share VT_SHARE_BUILD=$(ECO_CHECKS_BUILD)/vt_share \
    VT_SHARE_NETLISTS='bank_final:cal_bank:$(ECO_CHECKS_LAYOUTS)/cal_bank.v top_final:imd3cal:$(ECO_CHECKS_LAYOUTS)/imd3cal.v'
eco_check_scan-top = scan-top eco-checks-chains SCAN_STITCH=flow SCAN_TOP_DB=$(ECO_CHECKS_LAYOUT)/final.odb \
    SCAN_BANK_DB=$(ECO_CHECKS_BANK)/final.odb SCAN_TOP=$(ECO_CHECKS_BUILD)/scan/imd3cal_flow \
    SCAN_BANK=$(ECO_CHECKS_BUILD)/scan/cal_bank_flow SCAN_SELFTEST=$(ECO_CHECKS_BUILD)/scan/selftest
eco_check_floorplan = eco-checks-floorplan

# Lines of a check's log that go into the summary
eco_checks_shown := ^FIGURE\|: PASS\|: FAIL\|^FAIL\|check: [0-9]* failed\|^[0-9]* passed, [0-9]* failed\|: taken spare \|spare flops taken\|no spare flop is taken\|^eco-checks: \|^checks: .* missing\|^scan: .* missing\|^missing\|, limit [0-9.]* mW$

.PHONY: eco-checks eco-checks-sources eco-checks-chains eco-checks-floorplan eco-checks-selftest

# Run every check in turn, so that one failure leaves the others their verdict
eco-checks:
	@mkdir -p $(ECO_CHECKS_BUILD)
	@rm -f $(ECO_CHECKS_BUILD)/*.verdict $(ECO_CHECKS_BUILD)/summary.txt
	@echo "eco-checks: $(ECO_CHECKS_LAYOUT) with the bank's release 1.3 layout, taken spares $(ECO_CHECKS_TAKEN), into $(ECO_CHECKS_BUILD)"
	@sha256sum $(ECO_CHECKS_FILES) > $(ECO_CHECKS_BUILD)/layouts.sum || echo "eco-checks: a layout file is missing"
	@cat $(ECO_CHECKS_BUILD)/layouts.sum
	@for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory eco-check-$$check || true; done
	@echo "eco-checks: verdicts"
	@failed=0; for check in $(ECO_CHECKS); do \
	    verdict=$(ECO_CHECKS_BUILD)/$$check.verdict; \
	    if [ -s $$verdict ]; then cat $$verdict; else echo "$$check FAIL (no verdict, the check did not start)"; fi; \
	    grep -h "$(eco_checks_shown)" $(ECO_CHECKS_BUILD)/$$check.log 2>/dev/null | sed 's/^/    /'; \
	    grep -q "^$$check PASS" $$verdict 2>/dev/null || failed=1; \
	done > $(ECO_CHECKS_BUILD)/summary.txt; \
	cat $(ECO_CHECKS_BUILD)/summary.txt; \
	if [ $$failed = 0 ]; then echo "eco-checks: PASS" | tee -a $(ECO_CHECKS_BUILD)/summary.txt; \
	else echo "eco-checks: FAIL" | tee -a $(ECO_CHECKS_BUILD)/summary.txt; exit 1; fi

# Run one check in a sub-make with the ECO's layout and sources, and keep
# its verdict. A check name that is not listed stops here, because an empty
# goal would start the default goal, which builds the release. Note that
# make -n still runs the sub-make, which then only prints, so no verdict of
# a dry run is a pass.
eco_checks_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

eco-check-%:
	$(if $(eco_check_$*),,$(error eco-checks: no check named $*))
	@mkdir -p $(ECO_CHECKS_BUILD)
	@echo "eco-checks: $*, log in $(ECO_CHECKS_BUILD)/$*.log"
	$(if $(filter power,$*),@rm -rf $(ECO_CHECKS_BUILD)/power)
	@start=$$SECONDS; \
	if $(MAKE) --no-print-directory $(eco_checks_layouts) $(eco_check_$*) > $(ECO_CHECKS_BUILD)/$*.log 2>&1; \
	then grep -h "$(eco_checks_shown)" $(ECO_CHECKS_BUILD)/$*.log; \
	    echo "$* $(if $(eco_checks_dry_run),NOT RUN (make -n),PASS) ($$((SECONDS - start)) s)" > $(ECO_CHECKS_BUILD)/$*.verdict; \
	else tail -n 20 $(ECO_CHECKS_BUILD)/$*.log; \
	    echo "$* FAIL (log in $(ECO_CHECKS_BUILD)/$*.log, $$((SECONDS - start)) s)" > $(ECO_CHECKS_BUILD)/$*.verdict; fi; \
	cat $(ECO_CHECKS_BUILD)/$*.verdict

# The power check takes the bench alone from the patched copy, so only a
# patch or a released bench file newer than the copy makes it stale. The
# copy is never made here: make eco-src writes it. The power folder is
# cleared before each run, because the power rules keep a failed bench log
# and their file list does not follow a change of bench.
eco-checks-sources:
	@test -f $(ECO_SRC)/applied || { echo "eco-checks: no patched sources in $(ECO_SRC), run make eco-src first"; exit 1; }
	@newer=$$(find $(ECO_PATCHES) $$(git ls-files tb) -newer $(ECO_SRC)/applied | head -n 3); \
	if [ -n "$$newer" ]; then echo "eco-checks: $(ECO_SRC) is older than" $$newer", run make eco-src first"; exit 1; fi
	@echo "eco-checks: $(ECO_SRC) made after every patch and bench file; power bench $(ECO_CHECKS_BENCH)"

# Compare the ECO's chain list and the chains traced from its final
# database with the release 1.3 top's list
eco-checks-chains: $(SCAN_TOP)/imd3cal.v $(SCAN_BANK)/cal_bank.v
	@cmp $(ECO_CHECKS_LAYOUT)/scan_chains.txt $(ECO_CHECKS_BEFORE)/scan_chains.txt \
	    || { echo "eco-checks: FAIL, $(ECO_CHECKS_LAYOUT)/scan_chains.txt differs from $(ECO_CHECKS_BEFORE)/scan_chains.txt"; exit 1; }
	@echo "eco-checks: chains: $(ECO_CHECKS_LAYOUT)/scan_chains.txt is the same as $(ECO_CHECKS_BEFORE)/scan_chains.txt"
	@echo "eco-checks: tracing $(SCAN_TOP)/imd3cal.v against $(ECO_CHECKS_BEFORE)/scan_chains.txt"
	@python3 tests/scan/trace_chains.py --netlist $(SCAN_TOP)/imd3cal.v --chains $(ECO_CHECKS_BEFORE)/scan_chains.txt \
	    --top imd3cal --bank-netlist $(SCAN_BANK)/cal_bank.v --bank-chains $(SCAN_BANK_CHAINS) \
	    --lengths $(SCAN_TOP)/before_lengths.svh > $(SCAN_TOP)/before_trace.log 2>&1 \
	    || { cat $(SCAN_TOP)/before_trace.log; echo "eco-checks: FAIL, the traced chains differ from $(ECO_CHECKS_BEFORE)/scan_chains.txt"; exit 1; }
	@grep "^trace: [0-9]* scan flops\|^trace: PASS" $(SCAN_TOP)/before_trace.log
	@echo "eco-checks: chains: the chains traced from $(SCAN_TOP_DB) are those of $(ECO_CHECKS_BEFORE)/scan_chains.txt"

# Floorplan, spares and bump sources of the ECO top. The ECO moves no cell,
# so the fences are held on the release 1.3 placement.
eco-checks-floorplan:
	python3 tests/floorplan/check_floorplan.py --build $(BUILD) --top-def $(ECO_CHECKS_LAYOUT)/final.def \
	    --top-spares $(ECO_CHECKS_LAYOUT)/spares.rpt --top-taken $(ECO_CHECKS_TAKEN) \
	    --top-place-def $(ECO_CHECKS_BEFORE)/3_place.def
	python3 flow/imd3cal/bumps.py --check --def $(ECO_CHECKS_LAYOUT)/final.def --config $(ECO_CHECKS_CONFIG)

# $(call eco_checks_case,NAME,CHECKS,VARIABLES,EXPECTED): run eco-checks on a
# bad input; every check must fail, with EXPECTED in its log. Note that make
# folds the runs of spaces in EXPECTED, so a pattern writes "FAIL *top".
define eco_checks_case
@echo "eco-checks-selftest: $(1)"
@if $(MAKE) --no-print-directory eco-checks ECO_CHECKS='$(2)' ECO_CHECKS_BUILD=$(ECO_CHECKS_SELFTEST)/$(1) \
        ECO_CHECKS_LAYOUTS=$(ECO_CHECKS_LAYOUTS) ECO_CHECKS_CELLS=$(ECO_CHECKS_CELLS) $(3) \
        > $(ECO_CHECKS_SELFTEST)/$(1).txt 2>&1; then \
    tail -n 20 $(ECO_CHECKS_SELFTEST)/$(1).txt; echo "eco-checks-selftest: FAIL ($(1) passed)"; exit 1; \
fi; \
for check in $(2); do \
    if grep -q "$(strip $(4))" $(ECO_CHECKS_SELFTEST)/$(1)/$$check.log 2>/dev/null \
            && grep -q "^$$check FAIL" $(ECO_CHECKS_SELFTEST)/$(1)/$$check.verdict; then \
        echo "eco-checks-selftest: $(1): $$check failed as it must: $$(grep -m 1 "$(strip $(4))" $(ECO_CHECKS_SELFTEST)/$(1)/$$check.log)"; \
    else tail -n 20 $(ECO_CHECKS_SELFTEST)/$(1)/$$check.log; \
        echo "eco-checks-selftest: FAIL ($(1): $$check did not fail for the expected reason)"; exit 1; fi; \
done
endef

# Point the checks at a folder with no layout, at a patch newer than the
# patched sources, at a copy of the top's DEF with a spare moved, and at a
# taken spare left off the list. Where the list is empty, a copy of the
# spare report with one spare gate loaded stands in for the dropped spare.
eco-checks-selftest:
	@rm -rf $(ECO_CHECKS_SELFTEST)
	@mkdir -p $(ECO_CHECKS_SELFTEST)/moved_layout $(ECO_CHECKS_SELFTEST)/dropped_layout
	$(call eco_checks_case,missing,$(ECO_CHECKS),ECO_CHECKS_LAYOUT=$(ECO_CHECKS_SELFTEST)/no_layout \
	    ECO_CHECKS_TAKEN=$(ECO_CHECKS_TAKEN),$(ECO_CHECKS_SELFTEST)/no_layout/final.[a-z]* is missing\|missing DEF $(ECO_CHECKS_SELFTEST)/no_layout/final.def)

	@cp $(firstword $(ECO_PATCHES)) $(ECO_CHECKS_SELFTEST)/newer.patch
	$(call eco_checks_case,stale,power,ECO_PATCHES='$(ECO_PATCHES) $(ECO_CHECKS_SELFTEST)/newer.patch',run make eco-src first)

	@echo "eco-checks-selftest: moving the first spare inverter of $(ECO_CHECKS_LAYOUT)/final.def by four sites"
	@awk '!moved && $$1 == "-" && $$2 ~ /^spare_top_[0-9]+_[0-9]+_inv0$$/ && $$5 == "FIXED" { $$7 += 216; moved = $$2; \
	    print "eco-checks-selftest: moved " moved > "/dev/stderr"; print "    " $$0; next } 1' \
	    $(ECO_CHECKS_LAYOUT)/final.def > $(ECO_CHECKS_SELFTEST)/moved_layout/final.def
	@! cmp -s $(ECO_CHECKS_LAYOUT)/final.def $(ECO_CHECKS_SELFTEST)/moved_layout/final.def \
	    || { echo "eco-checks-selftest: FAIL (no spare moved in the copy)"; exit 1; }
	@ln -sf $(abspath $(ECO_CHECKS_LAYOUT)/spares.rpt) $(ECO_CHECKS_SELFTEST)/moved_layout/spares.rpt
	$(call eco_checks_case,moved,floorplan,ECO_CHECKS_LAYOUT=$(ECO_CHECKS_SELFTEST)/moved_layout \
	    ECO_CHECKS_TAKEN=$(ECO_CHECKS_TAKEN) ECO_CHECKS_BEFORE=$(ECO_CHECKS_BEFORE) ECO_CHECKS_CONFIG=$(ECO_CHECKS_CONFIG),\
	    FAIL *top: every spare of the report stands in final.def)

	@ln -sf $(abspath $(ECO_CHECKS_LAYOUT)/final.def) $(ECO_CHECKS_SELFTEST)/dropped_layout/final.def
	@if [ -s $(ECO_CHECKS_TAKEN) ]; then \
	    echo "eco-checks-selftest: dropping $$(head -n 1 $(ECO_CHECKS_TAKEN)) from the taken list"; \
	    tail -n +2 $(ECO_CHECKS_TAKEN) > $(ECO_CHECKS_SELFTEST)/dropped_layout/taken_spares.txt; \
	    cp $(ECO_CHECKS_LAYOUT)/spares.rpt $(ECO_CHECKS_SELFTEST)/dropped_layout/spares.rpt; \
	else \
	    echo "eco-checks-selftest: the taken list is empty, so the first idle spare NAND gate is loaded in a copy of the spare report"; \
	    : > $(ECO_CHECKS_SELFTEST)/dropped_layout/taken_spares.txt; \
	    awk '!done && $$1 == "cell" && $$2 ~ /_nand0$$/ && $$NF == 0 { $$NF = 1; done = 1 } 1' \
	        $(ECO_CHECKS_LAYOUT)/spares.rpt > $(ECO_CHECKS_SELFTEST)/dropped_layout/spares.rpt; \
	fi
	@! cmp -s $(ECO_CHECKS_LAYOUT)/spares.rpt $(ECO_CHECKS_SELFTEST)/dropped_layout/spares.rpt \
	    || ! cmp -s $(ECO_CHECKS_TAKEN) $(ECO_CHECKS_SELFTEST)/dropped_layout/taken_spares.txt \
	    || { echo "eco-checks-selftest: FAIL (neither the list nor the report changed)"; exit 1; }
	$(call eco_checks_case,dropped,floorplan,ECO_CHECKS_LAYOUT=$(ECO_CHECKS_SELFTEST)/dropped_layout \
	    ECO_CHECKS_TAKEN=$(ECO_CHECKS_SELFTEST)/dropped_layout/taken_spares.txt ECO_CHECKS_BEFORE=$(ECO_CHECKS_BEFORE) \
	    ECO_CHECKS_CONFIG=$(ECO_CHECKS_CONFIG),FAIL *top: every spare off the taken list is idle)
	@echo "eco-checks-selftest: PASS"
