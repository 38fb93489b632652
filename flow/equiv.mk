# Equivalence of the netlists with the RTL

# Last stage of each level and the netlist or database it leaves
EQUIV_BANK_PLACED_STAGE ?= $(BANK_BUILD)/final.def
EQUIV_BANK_PLACED ?= $(BANK_BUILD)/final.v
EQUIV_TOP_PLACED_STAGE ?= $(TOP_BUILD)/final.def
EQUIV_TOP_PLACED ?= $(TOP_BUILD)/final.odb
EQUIV_TOP_VT ?= RVT LVT SLVT

# Stage outputs asked of the flow before each check, in order. The top's
# synthesis reads the bank's timing view and its floorplan the bank's
# abstract, so the bank comes first.
EQUIV_TOP_SYNTH_FLOW ?= $(EQUIV_BANK_PLACED_STAGE) $(BANK_VIEWS)/cal_bank.lef $(TOP_BANK_LIB) $(TOP_NETLIST)
EQUIV_TOP_FLOW ?= $(EQUIV_TOP_SYNTH_FLOW) $(EQUIV_TOP_PLACED_STAGE)

include tools/equiv/equiv.mk
include tests/four_state/four_state.mk

EQUIV_BANK = $(EQUIV_DRIVER) --template $(EQUIV_BANK_JOB) --top cal_bank --rtl $(BANK_RTL) \
    --flavours '$(BANK_VT)' --macro fakeram_256x64 --stages $(EQUIV_STAGES)/cal_bank
EQUIV_TOP = $(EQUIV_DRIVER) --template $(EQUIV_TOP_JOB) --top imd3cal --rtl $(TOP_RTL) \
    --flavours '$(EQUIV_TOP_VT)' --blackbox cal_bank --stages $(EQUIV_STAGES)/imd3cal

.PHONY: equiv-bank equiv-top equiv-selftest equiv-top-selftest ci-equiv

# Bring netlists up to date through the flow, or print the failure
# $(call equiv_flow,NAME,FILES)
define equiv_flow
{ echo "$(1): asking the flow for $(2)"; \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $(BUILD)/equiv/$(1).flow.log 2>&1 \
  || { tail -n 20 $(BUILD)/equiv/$(1).flow.log; echo "$(1): FAIL (the flow could not build the netlist)"; false; }; }
endef

equiv-bank:
	@mkdir -p $(BUILD)/equiv
	@rc=0; \
	$(call equiv_flow,bank_synth,$(BANK_NETLIST)) \
	    && $(EQUIV_BANK) --name bank_synth --netlist $(BANK_NETLIST) || rc=1; \
	$(call equiv_flow,bank_place,$(EQUIV_BANK_PLACED_STAGE)) \
	    && $(EQUIV_BANK) --name bank_place --netlist $(EQUIV_BANK_PLACED) --scan || rc=1; \
	if [ $$rc = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$rc

equiv-top:
	@mkdir -p $(BUILD)/equiv
	@rc=0; \
	$(call equiv_flow,top_synth,$(EQUIV_TOP_SYNTH_FLOW)) \
	    && $(EQUIV_TOP) --name top_synth --netlist $(TOP_NETLIST) || rc=1; \
	$(call equiv_flow,top_place,$(EQUIV_TOP_FLOW)) \
	    && $(EQUIV_TOP) --name top_place --odb $(EQUIV_TOP_PLACED) --scan || rc=1; \
	if [ $$rc = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$rc

# Change one gate of the bank's netlist; the check must find it
equiv-selftest:
	@mkdir -p $(BUILD)/equiv
	@$(call equiv_flow,selftest_bank,$(BANK_NETLIST)) || exit 1; \
	$(EQUIV_BANK) --name selftest_bank --netlist $(BANK_NETLIST) --break-one-gate; rc=$$?; \
	if [ $$rc = 1 ] && grep -qx "verdict NOT-EQUIVALENT" $(BUILD)/equiv/selftest_bank/result.txt; \
	then echo "$@: PASS (the changed netlist was found not equivalent)"; \
	else echo "$@: FAIL (exit $$rc, where 1 for not equivalent was expected)"; exit 1; fi

# Change one gate of the top's final netlist; the check must find it
equiv-top-selftest:
	@mkdir -p $(BUILD)/equiv
	@$(call equiv_flow,selftest_top,$(EQUIV_TOP_FLOW)) || exit 1; \
	$(EQUIV_TOP) --name selftest_top --odb $(EQUIV_TOP_PLACED) --scan --break-one-gate --break-near u_coef_port.pick_data; rc=$$?; \
	if [ $$rc = 1 ] && grep -qx "verdict NOT-EQUIVALENT" $(BUILD)/equiv/selftest_top/result.txt; \
	then echo "$@: PASS (the changed netlist was found not equivalent)"; \
	else echo "$@: FAIL (exit $$rc, where 1 for not equivalent was expected)"; exit 1; fi

# Every check of this file and its self tests, all run whatever fails
ci-equiv:
	@rc=0; \
	for target in equiv-bank equiv-top equiv-selftest equiv-top-selftest four-state four-state-selftest; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || rc=1; \
	done; \
	exit $$rc
