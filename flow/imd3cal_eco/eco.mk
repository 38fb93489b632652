# imd3cal release 1.1 ECO on the released top

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_OUT := $(BUILD)/imd3cal_eco
ECO_FLOW := flow/imd3cal_eco
ECO_PATCH ?= eco/saturation.patch
ECO_HOOKS := tools/eco_hooks.tcl
ECO_SOURCES := rtl tb model tests
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_REF := $(ECO_BUILD)/ref/imd3cal.v
ECO_PATCH_NETLIST := $(ECO_BUILD)/patch/saturation_patch.v
ECO_PATCH_CELLS := $(ECO_BUILD)/patch/saturation_patch.tcl
ECO_JOINS := eco/saturation_joins.tcl

# The released top that the ECO starts from. Its files enter the checksums
# alone, not the prerequisites, so that the ECO never asks the released flow
# to run: build it first with make handoff.
ECO_START := $(TOP_BUILD)/final.odb
ECO_START_FILES := $(ECO_START) $(TOP_BUILD)/scan_chains.txt

ECO_STAGES := $(TOP_COMMON) flow/common/layout.tcl flow/common/scenes.tcl $(TOP_FLOW)/timing.tcl \
    $(ECO_FLOW)/eco_place.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS)
ECO_ENV = IMD3CAL_BUILD=$(abspath $(ECO_OUT)) IMD3CAL_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
    IMD3CAL_BANK_LIB=$(abspath $(TOP_BANK_LIB)) IMD3CAL_THREADS=$(PNR_THREADS) ECO_START=$(abspath $(ECO_START)) \
    ECO_PATCH_CELLS=$(abspath $(ECO_PATCH_CELLS)) ECO_JOINS=$(ROOT)/$(ECO_JOINS) ECO_HOOKS=$(ROOT)/$(ECO_HOOKS)
ECO_FINAL := $(ECO_OUT)/final.def $(ECO_OUT)/final.odb $(ECO_OUT)/final.v $(ECO_OUT)/final.spef
ECO_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/views/imd3cal_$(corner).spef)

.PHONY: eco-src eco-ref eco-patch eco eco-handoff eco-sim eco-mutants equiv-eco equiv-eco-selftest eco-compare-selftest eco-force

eco-src: $(ECO_SRC)/applied
eco-ref: $(ECO_REF)
eco-patch: $(ECO_PATCH_CELLS)
eco: $(ECO_OUT)/final.def $(ECO_OUT)/eco_changes.rpt
eco-handoff: $(ECO_OUT)/final.gds $(ECO_FINAL) $(ECO_CORNER_SPEF) $(ECO_REF) eco-views

# Copy the released sources and apply the patch. Any hunk that does not
# apply exactly, even at an offset, stops the stage.
$(ECO_SRC)/applied: $(ECO_PATCH) $(shell git ls-files $(ECO_SOURCES) 2>/dev/null)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_SOURCES) | xargs -0 cp --parents -t $(ECO_SRC)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q "^Hunk" $(ECO_BUILD)/patch.log; then cat $(ECO_BUILD)/patch.log; echo "eco: $(ECO_PATCH) applies only with offsets or fuzz"; exit 1; fi
	@grep "^patching file" $(ECO_BUILD)/patch.log
	@touch $@

# Run every run of the patched bench from the patched copy, with its own
# list of runs
eco-sim: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk sim BUILD=$(abspath $(ECO_BUILD))/sim \
	    SIM_VERILATE='$(SIM_VERILATE)' VERILATOR='$(VERILATOR)' THREADS=$(THREADS)

# Answers to the mutants that survive the sign-off bench, run on the patched
# copy, whose scripts take the sources beside them
eco-mutants: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/mutants $(ECO_BUILD)/bench_mut
	python3 $(ECO_SRC)/tests/mutants/kills.py bench --out $(abspath $(ECO_BUILD))/mutants \
	    --bench-out $(abspath $(ECO_BUILD))/bench_mut --builder '$(SIM_VERILATE)' --build-flags '$(BENCH_BUILD_FLAGS)' \
	    --run-flags '$(BENCH_RUN_FLAGS)' --period $(BENCH_PERIOD)

# Synthesize the patched top with the released settings, as the reference
# netlist for equivalence alone
$(ECO_BUILD)/ref.sum: eco-force $(ECO_SRC)/applied
	$(call top_checksum,$@,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl flow/common/asap7.tcl $(TOP_BANK_LIB))

# Its inner stages guide the proof of the ECO's final netlist
$(ECO_REF): export SYNTH_STAGES = $(abspath $(EQUIV_STAGES)/imd3cal_eco)
$(ECO_REF): $(ECO_BUILD)/ref.sum
	$(call run_synth,imd3cal,$(ECO_RTL),flow/constraints/imd3cal_func.sdc,$(ECO_BUILD)/ref,$(TOP_BANK_LIB) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib,cal_bank,)

# Synthesize the new logic alone, with the released settings. It is a module
# of its own in eco/ rather than cones cut from the reference netlist, whose
# names change with every synthesis of the units: its ports stand for the
# released registers that it joins, which keep their names.
$(ECO_BUILD)/patch.sum: eco-force eco/saturation_patch.sv eco/saturation_patch.sdc
	$(call top_checksum,$@,eco/saturation_patch.sv eco/saturation_patch.sdc tools/synth.tcl flow/common/asap7.tcl)

$(ECO_PATCH_NETLIST): $(ECO_BUILD)/patch.sum
	$(call run_synth,saturation_patch,eco/saturation_patch.sv,eco/saturation_patch.sdc,$(ECO_BUILD)/patch,,,)

$(ECO_PATCH_CELLS): $(ECO_PATCH_NETLIST) $(ECO_FLOW)/patch_netlist.py
	python3 $(ECO_FLOW)/patch_netlist.py $< $@

# Join the patch to the released routed top, place it in free sites and
# stitch its flops into the scan chains
$(ECO_OUT)/join.sum: eco-force $(ECO_PATCH_CELLS)
	$(call top_checksum,$@,$(ECO_START_FILES) $(ECO_PATCH_CELLS) $(ECO_JOINS) $(TOP_BANK_VIEWS) $(TOP_SDC) \
	    $(ECO_STAGES) flow/common/scan_stitch.tcl $(ECO_FLOW)/join.tcl)

$(ECO_OUT)/1_join.def: $(ECO_OUT)/join.sum
	$(call run_layout,$(ECO_FLOW)/join.tcl,$(ECO_OUT)/join.log,$(ECO_ENV))

# Size and buffer the new logic on placement estimates
$(ECO_OUT)/repair.sum: eco-force $(ECO_OUT)/1_join.def
	$(call top_checksum,$@,$(ECO_OUT)/1_join.odb $(ECO_OUT)/1_join_cells.txt $(ECO_OUT)/1_join_nets.txt $(ECO_OUT)/1_join_fillers.txt $(TOP_BANK_VIEWS) $(TOP_SDC) $(ECO_STAGES) $(ECO_FLOW)/repair.tcl)

$(ECO_OUT)/2_repair.def: $(ECO_OUT)/repair.sum
	$(call run_layout,$(ECO_FLOW)/repair.tcl,$(ECO_OUT)/repair.log,$(ECO_ENV))

# Route the touched nets incrementally, repair on extracted wires and fill
$(ECO_OUT)/route.sum: eco-force $(ECO_OUT)/2_repair.def
	$(call top_checksum,$@,$(ECO_OUT)/2_repair.odb $(ECO_OUT)/2_repair_cells.txt $(ECO_OUT)/2_repair_nets.txt $(ECO_OUT)/2_repair_fillers.txt $(TOP_BANK_VIEWS) $(TOP_SDC) $(ECO_STAGES) $(ECO_FLOW)/route.tcl)

$(ECO_OUT)/3_route.def: $(ECO_OUT)/route.sum
	$(call run_layout,$(ECO_FLOW)/route.tcl,$(ECO_OUT)/route.log,$(ECO_ENV))

# Write the final database, netlist and parasitics, time every corner and
# hold the layout to the released one
$(ECO_OUT)/final.sum: eco-force $(ECO_OUT)/3_route.def
	$(call top_checksum,$@,$(ECO_OUT)/3_route.odb $(ECO_OUT)/3_route_nets.txt $(ECO_OUT)/3_route_cells.txt $(ECO_START) \
	    $(TOP_BANK_VIEWS) $(TOP_SDC) $(ECO_STAGES) $(ECO_FLOW)/final.tcl)

$(ECO_OUT)/final.def: $(ECO_OUT)/final.sum
	$(call run_layout,$(ECO_FLOW)/final.tcl,$(ECO_OUT)/final.log,$(ECO_ENV))
	@cat $(ECO_OUT)/final_summary.rpt

$(ECO_OUT)/final.odb $(ECO_OUT)/final.v $(ECO_OUT)/final.spef: $(ECO_OUT)/final.def

# Hold the ECO top to the released one: no released cell moved, and only
# the fillers listed taken out
$(ECO_OUT)/eco_changes.rpt: $(ECO_OUT)/final.def $(ECO_FLOW)/compare_layout.py
	python3 $(ECO_FLOW)/compare_layout.py --start $(TOP_BUILD)/final.def --final $(ECO_OUT)/final.def \
	    --fillers $(ECO_OUT)/3_route_fillers.txt --report $@.part
	@mv $@.part $@

# Leave one removed filler off the list; the comparison must fail on it
eco-compare-selftest: $(ECO_OUT)/final.def $(ECO_FLOW)/compare_layout.py
	@mkdir -p $(ECO_BUILD)/compare_selftest
	tail -n +2 $(ECO_OUT)/3_route_fillers.txt > $(ECO_BUILD)/compare_selftest/fillers.txt
	@if python3 $(ECO_FLOW)/compare_layout.py --start $(TOP_BUILD)/final.def --final $(ECO_OUT)/final.def \
	    --fillers $(ECO_BUILD)/compare_selftest/fillers.txt --report $(ECO_BUILD)/compare_selftest/eco_changes.rpt; \
	then echo "$@: FAIL (a filler off the list passed)"; exit 1; \
	elif grep -qx "fillers removed and not listed 1" $(ECO_BUILD)/compare_selftest/eco_changes.rpt; \
	then echo "$@: PASS (the filler off the list was found)"; \
	else echo "$@: FAIL (the comparison failed for another reason)"; exit 1; fi

# Parasitics of each sign-off corner, a session each
$(ECO_OUT)/views/imd3cal_%.spef: $(ECO_OUT)/final.def $(TOP_FLOW)/corner_spef.tcl
	@mkdir -p $(@D)
	$(call run_layout,$(TOP_FLOW)/corner_spef.tcl,$(ECO_OUT)/views/$*_spef.log,$(ECO_ENV) IMD3CAL_CORNER=$*)

# Merge the cells' and the banks' layouts into the ECO top
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	    -rd def=$(abspath $(ECO_OUT)/final.def) -rd top=imd3cal -rd lefs='$(abspath $(TOP_LEFS))' \
	    -rd blocks='$(abspath $(TOP_BANK_GDS))' -rd cells='$(TOP_CELL_GDS)' \
	    -rd allow_empty='fakeram_256x64' -rd out=$(abspath $@) > $(ECO_OUT)/gds.log 2>&1 || { tail -n 20 $(ECO_OUT)/gds.log; exit 1; }
	@grep "^merge_gds: $(abspath $@)" $(ECO_OUT)/gds.log

# Prove the ECO's final netlist, after routing and scan, equal to the
# patched RTL in functional mode (scan_en and test_mode at 0), in two steps.
# The patched RTL is proved equal to its own synthesis, guided by that
# synthesis's inner stages, and that netlist to the final one register by
# register. Registers are paired by name without the cell kind that synthesis
# appends, since the patch's own synthesis gives its 19 flops in u_registers
# another kind than the whole top's does.
EQUIV_ECO_JOB := tools/equiv/top_eco.job
EQUIV_ECO_BOXES := $(filter-out $(ECO_SRC)/rtl/imd3cal.sv,$(ECO_RTL))
EQUIV_ECO_REF = $(EQUIV_DRIVER) --template $(EQUIV_TOP_JOB) --top imd3cal --rtl $(ECO_RTL) \
    --flavours '$(EQUIV_TOP_VT)' --blackbox cal_bank --stages $(EQUIV_STAGES)/imd3cal_eco
EQUIV_ECO_FINAL = $(EQUIV_DRIVER) --template $(EQUIV_ECO_JOB) --top imd3cal --rtl $(EQUIV_ECO_BOXES) \
    --golden-netlist $(ECO_REF) --base-names --flavours '$(EQUIV_TOP_VT)' --blackbox cal_bank

equiv-eco: $(ECO_SRC)/applied $(ECO_REF)
	@mkdir -p $(BUILD)/equiv
	@if [ ! -f $(ECO_OUT)/final.v ]; then echo "$@: FAIL (no $(ECO_OUT)/final.v; run make eco)"; exit 1; fi
	@rc=0; \
	$(EQUIV_ECO_REF) --name eco_ref --netlist $(ECO_REF) || rc=1; \
	$(EQUIV_ECO_FINAL) --name eco_final --netlist $(ECO_OUT)/final.v --scan || rc=1; \
	if [ $$rc = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$rc

# Change one gate of the ECO's final netlist; the second step must find it
equiv-eco-selftest: $(ECO_SRC)/applied $(ECO_REF)
	@mkdir -p $(BUILD)/equiv
	@if [ ! -f $(ECO_OUT)/final.v ]; then echo "$@: FAIL (no $(ECO_OUT)/final.v; run make eco)"; exit 1; fi
	@$(EQUIV_ECO_FINAL) --name eco_selftest --netlist $(ECO_OUT)/final.v --scan --break-one-gate; rc=$$?; \
	if [ $$rc = 1 ] && grep -qx "verdict NOT-EQUIVALENT" $(BUILD)/equiv/eco_selftest/result.txt; \
	then echo "$@: PASS (the changed netlist was found not equivalent)"; \
	else echo "$@: FAIL (exit $$rc, where 1 for not equivalent was expected)"; exit 1; fi

include $(ECO_FLOW)/views.mk
