# Scan chain trace and shift runs of both levels

# flow: the level's stitched database and the chain list beside it
# copy: stitch a copy of the placed database here first
SCAN_STITCH ?= flow
SCAN_BANK_STITCH ?= $(SCAN_STITCH)
SCAN_TOP_STITCH ?= $(SCAN_STITCH)
SCAN_BANK_DB ?= $(BUILD)/cal_bank/final.odb
# take the top's latest stage, the routed one once it exists
SCAN_TOP_STAGES := final.odb 6_eco.odb 5_route.odb 4_cts.odb
SCAN_TOP_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/imd3cal/,$(SCAN_TOP_STAGES))) $(BUILD)/imd3cal/3_place.odb)
SCAN_SEED ?= 1
SCAN_BANK := $(BUILD)/scan/cal_bank_$(SCAN_BANK_STITCH)
SCAN_TOP := $(BUILD)/scan/imd3cal_$(SCAN_TOP_STITCH)
SCAN_SELFTEST := $(BUILD)/scan/selftest
SCAN_SRAM_MODEL := tb/models/fakeram_256x64.sv
SCAN_SCRIPTS := tests/scan/netlist.tcl flow/common/scan_stitch.tcl flow/common/layout.tcl
SCAN_SIM_OPTIONS := $(call sim_threads,2) $(call sim_timescale,1ns/1ps) $(SIM_GATE_OPTIONS)

# $(call scan_chain_list,MODE,DATABASE,FOLDER)
scan_chain_list = $(if $(filter copy,$(1)),$(3)/scan_chains.txt,$(dir $(2))scan_chains.txt)
SCAN_BANK_CHAINS := $(call scan_chain_list,$(SCAN_BANK_STITCH),$(SCAN_BANK_DB),$(SCAN_BANK))
SCAN_TOP_CHAINS := $(call scan_chain_list,$(SCAN_TOP_STITCH),$(SCAN_TOP_DB),$(SCAN_TOP))
# The stitching guards take the stitched database before the spares
SCAN_BANK_STITCHED := $(if $(filter copy,$(SCAN_BANK_STITCH)),$(SCAN_BANK)/stitched.odb,$(dir $(SCAN_BANK_DB))3_place.odb)

.PHONY: scan-bank scan-top scan-selftest scan-layout-force

scan-bank scan-top scan-selftest: PNR_THREADS := 2

# $(call scan_netlist,LEVEL,DATABASE,FOLDER,CHAINS,MODE)
define scan_netlist
@mkdir -p $(3)
@echo "scan: $(1) netlist from $(2) ($(5))"
$(call run_layout,tests/scan/netlist.tcl,$(3)/netlist.log,SCAN_LEVEL=$(1) SCAN_DB=$(abspath $(2)) \
    SCAN_STITCH=$(5) SCAN_OUT=$(abspath $(3)) SCAN_CHAINS=$(abspath $(4)))
@grep -h "^scan:" $(3)/netlist.log
endef

# $(call scan_shift,FOLDER,NETLISTS,OPTIONS): run the bench in FOLDER, which
# holds scan_lengths.svh and cells.v, and leave its exit code in sim.exit
define scan_shift
@echo "scan: shift run in $(1)"
@sed -n 's|^// idle spare flops, on no chain: \([0-9]*\)$$|scan: \1 idle spare flops, off the shift path|p' $(1)/scan_lengths.svh
@cd $(1) && $(SIM_RUN) $(SCAN_SIM_OPTIONS) $(3) $(call sim_include,.) $(ROOT)/tests/scan/scan_tb.sv cells.v \
    $(ROOT)/$(SCAN_SRAM_MODEL) $(abspath $(2)) $(call sim_top,scan_tb) +seed=$(SCAN_SEED) 2>&1 | tee sim.log \
    | grep --line-buffered "^scan: \(edge\|[0-9]* chains\|chain [0-9]* FAIL\)"; echo $${PIPESTATUS[0]} > sim.exit
endef

# $(call scan_verdict,FOLDER,TARGET)
define scan_verdict
@if [ "$$(cat $(1)/sim.exit)" = 0 ] && grep -qx "scan: PASS" $(1)/sim.log; \
then grep -x "[0-9]* passed, [0-9]* failed" $(1)/sim.log; echo "$(2): PASS"; \
else echo "$(2): FAIL (exit $$(cat $(1)/sim.exit), log in $(1)/sim.log)"; tail -n 5 $(1)/sim.log; exit 1; fi
endef

# $(call scan_trace_case,CASE,NETLIST,CHAINS): trace a damaged bank input,
# keeping the exit code, since it must fail
define scan_trace_case
@python3 tests/scan/trace_chains.py --netlist $(2) --chains $(3) --top cal_bank \
    --lengths $(SCAN_SELFTEST)/$(1)/scan_lengths.svh > $(SCAN_SELFTEST)/$(1)/trace.log 2>&1; \
    echo $$? > $(SCAN_SELFTEST)/$(1)/trace.exit
endef

# Each level's final.odb is a target of the flow, so a checksum of the
# database stands in for it as the prerequisite. The check then reads the
# layout as the flow left it and never starts a layout stage.
$(SCAN_BANK)/database.sum $(SCAN_TOP)/database.sum: %/database.sum: scan-layout-force
	@mkdir -p $*
	@test -s $(DATABASE) || { echo "scan: $(DATABASE) is missing, build the layout first"; exit 1; }
	@sha256sum $(DATABASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_BANK)/database.sum: DATABASE = $(SCAN_BANK_DB)
$(SCAN_TOP)/database.sum: DATABASE = $(SCAN_TOP_DB)

$(SCAN_BANK)/cal_bank.v: $(SCAN_BANK)/database.sum $(SCAN_SCRIPTS)
	$(call scan_netlist,cal_bank,$(SCAN_BANK_DB),$(SCAN_BANK),$(SCAN_BANK_CHAINS),$(SCAN_BANK_STITCH))

$(SCAN_TOP)/imd3cal.v: $(SCAN_TOP)/database.sum $(SCAN_SCRIPTS)
	$(call scan_netlist,imd3cal,$(SCAN_TOP_DB),$(SCAN_TOP),$(SCAN_TOP_CHAINS),$(SCAN_TOP_STITCH))

scan-bank: $(SCAN_BANK)/cal_bank.v
	@echo "$@: shift through the bank's chains"
	python3 tests/scan/trace_chains.py --netlist $< --chains $(SCAN_BANK_CHAINS) --top cal_bank \
	    --lengths $(SCAN_BANK)/scan_lengths.svh
	python3 tests/scan/cell_models.py --out $(SCAN_BANK)/cells.v $<
	$(call scan_shift,$(SCAN_BANK),$<,)
	$(call scan_verdict,$(SCAN_BANK),$@)

scan-top: $(SCAN_TOP)/imd3cal.v $(SCAN_BANK)/cal_bank.v
	@echo "$@: shift through the top's chains and all six banks"
	python3 tests/scan/trace_chains.py --netlist $< --chains $(SCAN_TOP_CHAINS) --top imd3cal \
	    --bank-netlist $(SCAN_BANK)/cal_bank.v --bank-chains $(SCAN_BANK_CHAINS) --lengths $(SCAN_TOP)/scan_lengths.svh
	python3 tests/scan/cell_models.py --out $(SCAN_TOP)/cells.v $^
	$(call scan_shift,$(SCAN_TOP),$(SCAN_BANK)/cal_bank.v $<,$(call sim_defines,SCAN_TOP))
	$(call scan_verdict,$(SCAN_TOP),$@)

# Damage copies of the bank's chain list and netlist. The trace and the
# shift run must each fail on the damaged chain alone, and the trace must
# also refuse a chain that ends on a barred flop and a routed bank whose
# spare flop drives a gate from no chain. The enable check must refuse that
# bank too, since the loaded flop's SE is still tied. The stitching guards
# must refuse a second stitch and an SE pin off the enable tree.
scan-selftest: $(SCAN_BANK)/cal_bank.v spare-layouts
	@echo "$@: a chain list that leaves out a flop, a netlist with one SI rewired, a chain end barred, a spare flop loaded"
	@rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)/skipped-list $(SCAN_SELFTEST)/rewired-netlist $(SCAN_SELFTEST)/barred-end
	python3 tests/scan/bad_inputs.py --netlist $< --chains $(SCAN_BANK_CHAINS) --out $(SCAN_SELFTEST)
	python3 tests/scan/cell_models.py --out $(SCAN_SELFTEST)/skipped-list/cells.v $<
	cp $(SCAN_SELFTEST)/skipped-list/cells.v $(SCAN_SELFTEST)/rewired-netlist/cells.v
	$(call scan_trace_case,skipped-list,$<,$(SCAN_SELFTEST)/skipped_chains.txt)
	$(call scan_trace_case,rewired-netlist,$(SCAN_SELFTEST)/rewired.v,$(SCAN_BANK_CHAINS))
	$(call scan_trace_case,barred-end,$<,$(SCAN_SELFTEST)/barred_chains.txt)
	@mkdir -p $(SCAN_SELFTEST)/loaded-spare
	$(call scan_trace_case,loaded-spare,$(SPARE_CASES)/loaded/cal_bank.v,$(SCAN_BANK_CHAINS))
	$(call run_layout,tests/scan/enable_selftest.tcl,$(SCAN_SELFTEST)/loaded-spare/netlist.log,SCAN_LEVEL=cal_bank \
	    SCAN_DB=$(abspath $(SPARE_CASES)/loaded/final.odb) SCAN_STITCH=flow SCAN_OUT=$(abspath $(SCAN_SELFTEST)/loaded-spare) \
	    SCAN_CHAINS=$(abspath $(SCAN_BANK_CHAINS)))
	@grep -h "^scan:" $(SCAN_SELFTEST)/loaded-spare/netlist.log
	$(call run_layout,tests/scan/guard_selftest.tcl,$(SCAN_SELFTEST)/guards.log,SCAN_DB=$(abspath $(SCAN_BANK_STITCHED)) \
	    SCAN_OUT=$(abspath $(SCAN_SELFTEST)))
	@grep -h "^scan:" $(SCAN_SELFTEST)/guards.log
	$(call scan_shift,$(SCAN_SELFTEST)/skipped-list,$<,)
	$(call scan_shift,$(SCAN_SELFTEST)/rewired-netlist,$(SCAN_SELFTEST)/rewired.v,)
	@failed=0; for case in skipped-list rewired-netlist barred-end; do \
	    folder=$(SCAN_SELFTEST)/$$case; chain=$$(awk -v c=$$case '$$1 == c {print $$2}' $(SCAN_SELFTEST)/damaged.txt); \
	    faults=$$(awk -v c=$$case '$$1 == c {print $$3}' $(SCAN_SELFTEST)/damaged.txt); \
	    grep -h "^trace: chain $$chain: \|on no chain" $$folder/trace.log | head -n 3; \
	    if [ "$$(cat $$folder/trace.exit)" = 1 ] && grep -qx "trace: FAIL, faults: $$faults" $$folder/trace.log \
	        && grep -q "^trace: chain $$chain: " $$folder/trace.log; \
	    then echo "$@: trace caught the $$case on chain $$chain"; \
	    else echo "$@: trace missed the $$case on chain $$chain (log in $$folder/trace.log)"; failed=1; fi; \
	    [ $$case = barred-end ] && continue; \
	    if [ "$$(cat $$folder/sim.exit)" != 0 ] && grep -qx "scan: FAIL" $$folder/sim.log \
	        && grep -q "^scan: chain $$chain FAIL" $$folder/sim.log && grep -qx "7 passed, 1 failed" $$folder/sim.log; \
	    then echo "$@: shift run caught the $$case on chain $$chain alone"; \
	    else echo "$@: shift run missed the $$case on chain $$chain (log in $$folder/sim.log)"; failed=1; fi; \
	done; \
	folder=$(SCAN_SELFTEST)/loaded-spare; grep -h "^trace: spare_bank_1_1_flop0 " $$folder/trace.log; \
	if [ "$$(cat $$folder/trace.exit)" = 1 ] && grep -qx "trace: FAIL, faults: 1" $$folder/trace.log \
	    && grep -qx "trace: spare_bank_1_1_flop0 drives 1 load and is on no chain" $$folder/trace.log; \
	then echo "$@: trace caught the loaded spare flop"; \
	else echo "$@: trace missed the loaded spare flop (log in $$folder/trace.log)"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi
