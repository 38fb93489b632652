# Release 1.4 reference synthesis and equivalence proof

ECO_OUT ?= $(BUILD)/imd3cal_eco
ECO_REF := $(ECO_BUILD)/ref/imd3cal.v
ECO_REF_DIR := $(ECO_BUILD)/ref
ECO_REF_STAGES := $(ECO_REF_DIR)/stages

ECO_REF_CONTROL := $(ECO_REF_DIR)/released
ECO_REF_SELFTEST := $(ECO_REF_DIR)/selftest

.PHONY: eco-ref eco-ref-selftest eco-ref-force

eco-ref: $(ECO_REF) $(ECO_REF_CONTROL)/imd3cal.v
	python3 tests/eco/ref_difference.py --released $(TOP_NETLIST) --patched $(ECO_REF) \
	    --control $(ECO_REF_CONTROL)/imd3cal.v --report $(ECO_REF_DIR)/difference.rpt

# $(call eco_ref_synth,SOURCES,OUT)
eco_ref_synth = $(call run_synth,imd3cal,$(1),flow/constraints/imd3cal_func.sdc,$(2),$(TOP_BANK_LIB) $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib,cal_bank,)

# Synthesize the patched top by the released top's rule. The bank's timing
# view enters the checksum alone, so that the released flow is never asked
# to run.
$(ECO_REF_DIR)/synth.sum: eco-ref-force $(ECO_SRC)/applied
	$(call top_checksum,$@,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl flow/common/asap7.tcl $(TOP_BANK_LIB))

# Keep the inner stages as the proof's hints
$(ECO_REF): export SYNTH_STAGES = $(abspath $(ECO_REF_STAGES))
$(ECO_REF): $(ECO_REF_DIR)/synth.sum
	@rm -rf $(ECO_REF_STAGES)
	$(call eco_ref_synth,$(ECO_RTL),$(ECO_REF_DIR))
	@test -s $(ECO_REF_STAGES)/ladder.txt || { echo "eco-ref: synthesis wrote no stages into $(ECO_REF_STAGES)"; exit 1; }

# Synthesize the released RTL by the same rule, which must give the released
# netlist byte for byte
$(ECO_REF_CONTROL)/synth.sum: eco-ref-force
	$(call top_checksum,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/common/asap7.tcl $(TOP_BANK_LIB))

$(ECO_REF_CONTROL)/imd3cal.v: $(ECO_REF_CONTROL)/synth.sum
	$(call eco_ref_synth,$(TOP_RTL),$(ECO_REF_CONTROL))

# Compare a control that is not the released netlist, and a reference with
# one register renamed. Each must fail.
eco-ref-selftest: $(ECO_REF) $(ECO_REF_CONTROL)/imd3cal.v
	@mkdir -p $(ECO_REF_SELFTEST)
	@echo "eco-ref-selftest: the patched netlist as the control"
	@if python3 tests/eco/ref_difference.py --released $(TOP_NETLIST) --patched $(ECO_REF) --control $(ECO_REF) \
	        --report $(ECO_REF_SELFTEST)/control.rpt > $(ECO_REF_SELFTEST)/control.log; \
	then cat $(ECO_REF_SELFTEST)/control.log; echo "eco-ref-selftest: FAIL (another control passed)"; exit 1; fi
	@grep -x "FAIL the rule does not reproduce the released synthesis" $(ECO_REF_SELFTEST)/control.rpt \
	    || { echo "eco-ref-selftest: FAIL (another control failed elsewhere)"; exit 1; }
	@echo "eco-ref-selftest: u_coef_port.coef_addr[0] renamed"
	sed 's/u_coef_port\.coef_addr\[0\]/u_coef_port.coef_moved[0]/' $(ECO_REF) > $(ECO_REF_SELFTEST)/renamed.v
	@if python3 tests/eco/ref_difference.py --released $(TOP_NETLIST) --patched $(ECO_REF_SELFTEST)/renamed.v \
	        --control $(ECO_REF_CONTROL)/imd3cal.v --report $(ECO_REF_SELFTEST)/renamed.rpt > $(ECO_REF_SELFTEST)/renamed.log; \
	then cat $(ECO_REF_SELFTEST)/renamed.log; echo "eco-ref-selftest: FAIL (the renamed register passed)"; exit 1; fi
	@grep -x "FAIL the register names differ" $(ECO_REF_SELFTEST)/renamed.rpt \
	    || { echo "eco-ref-selftest: FAIL (the renamed register failed elsewhere)"; exit 1; }
	@echo "eco-ref-selftest: PASS (2 of 2 cases failed as expected)"

# Prove the ECO's final netlist equal to the patched RTL in functional mode
# (scan_en and test_mode at 0, scan outputs off), in two steps. The patched
# RTL is proved equal to its own synthesis with that synthesis's stages as
# hints, and that netlist equal to the final one register by register, with
# the registers paired by name less the cell kind that synthesis appends.
EQUIV_ECO_NETLIST ?= $(ECO_OUT)/final.v
EQUIV_ECO_RELEASED ?= $(TOP_BUILD)/final.v
EQUIV_ECO_BUDGET ?= 600
EQUIV_ECO_JOB := tools/equiv/top_eco.job
EQUIV_ECO_BOXES := $(filter-out $(ECO_SRC)/rtl/imd3cal.sv,$(ECO_RTL))
EQUIV_ECO_REF = $(EQUIV_DRIVER) --budget $(EQUIV_ECO_BUDGET) --template $(EQUIV_TOP_JOB) --top imd3cal \
    --rtl $(ECO_RTL) --flavours '$(EQUIV_TOP_VT)' --blackbox cal_bank --stages $(ECO_REF_STAGES)
EQUIV_ECO_FINAL = $(EQUIV_DRIVER) --budget $(EQUIV_ECO_BUDGET) --template $(EQUIV_ECO_JOB) --top imd3cal \
    --rtl $(EQUIV_ECO_BOXES) --golden-netlist $(ECO_REF) --base-names --flavours '$(EQUIV_TOP_VT)' \
    --blackbox cal_bank --scan

.PHONY: equiv-eco equiv-eco-selftest

equiv-eco: $(ECO_REF)
	@mkdir -p $(BUILD)/equiv
	@rc=0; \
	$(EQUIV_ECO_REF) --name eco_ref --netlist $(ECO_REF) || rc=1; \
	$(EQUIV_ECO_FINAL) --name eco_final --netlist $(EQUIV_ECO_NETLIST) || rc=1; \
	if [ $$rc = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$rc

# The second step must find a changed gate of the ECO's final netlist, and
# the released top's final netlist, which lacks the fix, not equivalent. The
# same job must prove the released top's final netlist equal to its own
# synthesis and find a changed gate there, so that both failures above come
# from the change alone, also before the ECO exists.
EQUIV_ECO_RELEASED_BOXES := $(filter-out rtl/imd3cal.sv,$(TOP_RTL))
EQUIV_ECO_RELEASED_PAIR = $(EQUIV_DRIVER) --budget $(EQUIV_ECO_BUDGET) --template $(EQUIV_ECO_JOB) --top imd3cal \
    --rtl $(EQUIV_ECO_RELEASED_BOXES) --golden-netlist $(TOP_NETLIST) --base-names --flavours '$(EQUIV_TOP_VT)' \
    --blackbox cal_bank --scan

# $(call equiv_eco_case,NAME,EXIT,VERDICT)
define equiv_eco_case
if [ $$rc = $(2) ] && grep -qx "verdict $(3)" $(BUILD)/equiv/$(1)/result.txt; \
then echo "equiv-eco-selftest: $(1) ended with exit $(2), $(3), as expected"; \
else echo "equiv-eco-selftest: FAIL $(1) ended with exit $$rc, where $(2) for $(3) was expected"; fail=1; fi
endef

equiv-eco-selftest: $(ECO_REF)
	@mkdir -p $(BUILD)/equiv
	@fail=0; \
	echo "equiv-eco-selftest: one gate of $(EQUIV_ECO_NETLIST) changed"; \
	$(EQUIV_ECO_FINAL) --name eco_selftest_gate --netlist $(EQUIV_ECO_NETLIST) --break-one-gate; rc=$$?; \
	$(call equiv_eco_case,eco_selftest_gate,1,NOT-EQUIVALENT); \
	echo "equiv-eco-selftest: the released top's $(EQUIV_ECO_RELEASED)"; \
	$(EQUIV_ECO_FINAL) --name eco_selftest_released --netlist $(EQUIV_ECO_RELEASED); rc=$$?; \
	$(call equiv_eco_case,eco_selftest_released,1,NOT-EQUIVALENT); \
	echo "equiv-eco-selftest: the released top against its own synthesis"; \
	$(EQUIV_ECO_RELEASED_PAIR) --name eco_selftest_pair --netlist $(EQUIV_ECO_RELEASED); rc=$$?; \
	$(call equiv_eco_case,eco_selftest_pair,0,EQUIVALENT); \
	echo "equiv-eco-selftest: one gate of the released top changed, against its own synthesis"; \
	$(EQUIV_ECO_RELEASED_PAIR) --name eco_selftest_pair_gate --netlist $(EQUIV_ECO_RELEASED) --break-one-gate; rc=$$?; \
	$(call equiv_eco_case,eco_selftest_pair_gate,1,NOT-EQUIVALENT); \
	if [ $$fail = 0 ]; then echo "$@: PASS (4 of 4 cases as expected)"; else echo "$@: FAIL"; fi; \
	exit $$fail
