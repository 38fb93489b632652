# Own checks on the release 1.1 layout

ECO_CHECKS_BUILD ?= $(BUILD)/checks_eco
ECO_CHECKS_LAYOUT ?= $(ECO_OUT)
ECO_CHECKS_CONFIG ?= signoff/imd3cal_eco.toml
ECO_CHECKS_THREADS ?= 4
ECO_CHECKS ?= flat-timing latency scan-top power vt-share floorplan four-state
ECO_CHECKS_SELFTEST := $(ECO_CHECKS_BUILD)/selftest

# The bank is not part of the ECO, so its released layout is read with the
# ECO top. Every check writes below ECO_CHECKS_BUILD alone.
ECO_CHECKS_FILES = $(ECO_CHECKS_LAYOUT)/final.def $(ECO_CHECKS_LAYOUT)/final.odb $(ECO_CHECKS_LAYOUT)/scan_chains.txt \
    $(BUILD)/cal_bank/final.def $(BUILD)/cal_bank/3_place.odb $(BUILD)/cal_bank/scan_chains.txt $(TOP_BANK_LEF)

eco_checks_layouts = CHECKS_THREADS=$(ECO_CHECKS_THREADS) CHECKS_FROM_SIGNOFF=no \
    CHECKS_LAYOUTS=$(ECO_CHECKS_BUILD)/layout CHECKS_CELLS=$(ECO_CHECKS_BUILD)/cells/asap7_cells.v \
    CHECKS_BANK_DEF=$(BUILD)/cal_bank/final.def CHECKS_BANK_LEF=$(TOP_BANK_LEF) \
    CHECKS_TOP_DEF=$(ECO_CHECKS_LAYOUT)/final.def

# Targets and variables of each check
eco_check_flat-timing = flat-timing FLAT_TIMING_BUILD=$(ECO_CHECKS_BUILD)/flat_timing
eco_check_latency = latency LATENCY_BUILD=$(ECO_CHECKS_BUILD)/latency
eco_check_scan-top = scan-top SCAN_STITCH=flow SCAN_TOP_DB=$(ECO_CHECKS_LAYOUT)/final.odb \
    SCAN_BANK_DB=$(BUILD)/cal_bank/3_place.odb SCAN_TOP=$(ECO_CHECKS_BUILD)/scan/imd3cal_flow \
    SCAN_BANK=$(ECO_CHECKS_BUILD)/scan/cal_bank_flow SCAN_SELFTEST=$(ECO_CHECKS_BUILD)/scan/selftest
eco_check_power = power POWER_BUILD=$(ECO_CHECKS_BUILD)/power \
    POWER_BENCH='$(ECO_SRC)/tb/imd3cal_ref_pkg.sv $(ECO_SRC)/tb/imd3cal_tb.sv'
eco_check_vt-share = vt-share VT_SHARE_BUILD=$(ECO_CHECKS_BUILD)/vt_share \
    VT_SHARE_NETLISTS='bank_final:cal_bank:$(ECO_CHECKS_BUILD)/layout/cal_bank.v top_final:imd3cal:$(ECO_CHECKS_BUILD)/layout/imd3cal.v \
    bank_synth:cal_bank:$(BUILD)/cal_bank/1_synth.v patch_synth:saturation_patch:$(ECO_PATCH_NETLIST)'
eco_check_floorplan = eco-checks-floorplan
eco_check_four-state = four-state FOUR_STATE_BUILD=$(ECO_CHECKS_BUILD)/four_state FOUR_STATE_RTL='$(ECO_RTL)' \
    FOUR_STATE_FILES=$(abspath $(ECO_SRC))/tests/four_state/files.f EQUIV_THREADS=$(ECO_CHECKS_THREADS)

.PHONY: eco-checks eco-checks-sources eco-checks-floorplan eco-checks-selftest

# Run every check in turn, so that one failure leaves the others their verdict
eco-checks:
	@mkdir -p $(ECO_CHECKS_BUILD)
	@rm -f $(ECO_CHECKS_BUILD)/*.verdict
	@echo "eco-checks: $(ECO_CHECKS_LAYOUT) with the bank's released layout, into $(ECO_CHECKS_BUILD)"
	@sha256sum $(ECO_CHECKS_FILES) > $(ECO_CHECKS_BUILD)/layouts.sum || echo "eco-checks: a layout file is missing"
	@cat $(ECO_CHECKS_BUILD)/layouts.sum
	@for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory eco-check-$$check || true; done
	@echo "eco-checks: verdicts"
	@failed=0; for check in $(ECO_CHECKS); do \
	    verdict=$(ECO_CHECKS_BUILD)/$$check.verdict; \
	    if [ -s $$verdict ]; then cat $$verdict; else echo "$$check FAIL (no verdict, the check did not start)"; fi; \
	    grep -qx "$$check PASS" $$verdict 2>/dev/null || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "eco-checks: PASS"; else echo "eco-checks: FAIL"; exit 1; fi

# Run one check in a sub-make with the ECO's layout and sources, and keep
# its verdict. A check name that is not listed stops here, because an empty
# target would start the default goal, which builds the release. Note that
# make -n still runs the sub-make, which then only prints, so no verdict of
# a dry run is a pass.
eco_checks_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

eco-check-%:
	$(if $(eco_check_$*),,$(error eco-checks: no check named $*))
	@mkdir -p $(ECO_CHECKS_BUILD)
	@echo "eco-checks: $*, log in $(ECO_CHECKS_BUILD)/$*.log"
	@if $(MAKE) --no-print-directory $(eco_checks_layouts) $(eco_check_$*) > $(ECO_CHECKS_BUILD)/$*.log 2>&1; \
	then grep -h "^FIGURE\|: PASS\|check: [0-9]* failed" $(ECO_CHECKS_BUILD)/$*.log; \
	    echo "$* $(if $(eco_checks_dry_run),NOT RUN (make -n),PASS)" > $(ECO_CHECKS_BUILD)/$*.verdict; \
	else tail -n 20 $(ECO_CHECKS_BUILD)/$*.log; echo "$* FAIL (log in $(ECO_CHECKS_BUILD)/$*.log)" > $(ECO_CHECKS_BUILD)/$*.verdict; fi

# The checks that read the patched sources never apply the patch
# themselves. They take the RTL and the testbench alone from the copy, so
# only a newer patch or a newer released file there makes it stale.
eco-check-power eco-check-four-state: eco-checks-sources

eco-checks-sources:
	@test -f $(ECO_SRC)/applied || { echo "eco-checks: no patched sources in $(ECO_SRC), run make eco-src first"; exit 1; }
	@newer=$$(find $(ECO_PATCH) rtl tb tests/four_state -type f -newer $(ECO_SRC)/applied | head -n 3); \
	if [ -n "$$newer" ]; then echo "eco-checks: $(ECO_SRC) is older than" $$newer", run make eco-src first"; exit 1; fi

# Floorplan and bump sources of the ECO top. The released floorplan check's
# bad inputs and the stage gate's self test hold the scripts, not the
# layout, and are left to that check.
eco-checks-floorplan:
	python3 tests/floorplan/check_floorplan.py --top-def $(ECO_CHECKS_LAYOUT)/final.def
	python3 flow/imd3cal/bumps.py --check --def $(ECO_CHECKS_LAYOUT)/final.def --config $(ECO_CHECKS_CONFIG)

# $(call eco_checks_case,NAME,CHECKS,VARIABLES,EXPECTED): run eco-checks on a
# bad input; it must fail, with EXPECTED in its output or a check's log
define eco_checks_case
@echo "eco-checks-selftest: $(1)"
@if $(MAKE) --no-print-directory eco-checks ECO_CHECKS='$(2)' ECO_CHECKS_BUILD=$(ECO_CHECKS_SELFTEST)/$(1) $(3) \
        > $(ECO_CHECKS_SELFTEST)/$(1).txt 2>&1; then \
    tail -n 20 $(ECO_CHECKS_SELFTEST)/$(1).txt; echo "eco-checks-selftest: FAIL ($(1) passed)"; exit 1; \
elif grep -qs "$(strip $(4))" $(ECO_CHECKS_SELFTEST)/$(1).txt $(ECO_CHECKS_SELFTEST)/$(1)/*.log && grep -qx "eco-checks: FAIL" $(ECO_CHECKS_SELFTEST)/$(1).txt; then \
    sed -n '/^eco-checks: verdicts/,$$p' $(ECO_CHECKS_SELFTEST)/$(1).txt; echo "eco-checks-selftest: $(1) failed as it must"; \
else tail -n 20 $(ECO_CHECKS_SELFTEST)/$(1).txt; echo "eco-checks-selftest: FAIL ($(1) failed for another reason)"; exit 1; fi
endef

ECO_CHECKS_MISSING := flat-timing latency scan-top power floorplan

# Point the checks at a folder with no layout, at a patch newer than the
# patched sources, and at a copy of the layout with bank 3 turned upright
eco-checks-selftest:
	@rm -rf $(ECO_CHECKS_SELFTEST)
	@mkdir -p $(ECO_CHECKS_SELFTEST)/upright_layout
	$(call eco_checks_case,missing,$(ECO_CHECKS_MISSING),ECO_CHECKS_LAYOUT=$(ECO_CHECKS_SELFTEST)/no_layout,\
	    ^\(flat-timing\|latency\|scan-top\|power\|floorplan\) FAIL)
	@test "$$(grep -c '^[a-z-]* FAIL' $(ECO_CHECKS_SELFTEST)/missing.txt)" = $(words $(ECO_CHECKS_MISSING)) \
	    || { echo "eco-checks-selftest: FAIL (not every check failed on the missing layout)"; exit 1; }
	cp $(ECO_PATCH) $(ECO_CHECKS_SELFTEST)/newer.patch
	$(call eco_checks_case,stale,four-state,ECO_PATCH=$(ECO_CHECKS_SELFTEST)/newer.patch,run make eco-src first)
	sed -E 's/^( *- u_bank3 cal_bank \+ FIXED \( [0-9]+ [0-9]+ \) )S /\1N /' $(ECO_CHECKS_LAYOUT)/final.def \
	    > $(ECO_CHECKS_SELFTEST)/upright_layout/final.def
	@grep -q "^ *- u_bank3 cal_bank + FIXED ( [0-9]* [0-9]* ) N " $(ECO_CHECKS_SELFTEST)/upright_layout/final.def \
	    || { echo "eco-checks-selftest: FAIL (bank 3 not turned in the copy)"; exit 1; }
	$(call eco_checks_case,upright,floorplan,ECO_CHECKS_LAYOUT=$(ECO_CHECKS_SELFTEST)/upright_layout,\
	    top bank u_bank3 in the south row is N)
	@echo "eco-checks-selftest: PASS"
