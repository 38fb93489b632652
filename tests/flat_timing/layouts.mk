# Layouts that the own checks read

ifndef CHECKS_LAYOUTS_INCLUDED
CHECKS_LAYOUTS_INCLUDED := 1
CHECKS_LAYOUTS ?= $(BUILD)/checks/layout
CHECKS_THREADS ?= 3

# Take each level's latest layout stage, the routed one once it exists
checks_stages := final.def 6_eco.def 5_route.def 4_cts.def
CHECKS_BANK_DEF ?= $(firstword $(wildcard $(addprefix $(BUILD)/cal_bank/,$(checks_stages))) $(BUILD)/cal_bank/3_place.def)
CHECKS_TOP_DEF ?= $(firstword $(wildcard $(addprefix $(BUILD)/imd3cal/,$(checks_stages))) $(BUILD)/imd3cal/3_place.def)
CHECKS_BANK_LEF ?= $(BUILD)/cal_bank/views/cal_bank.lef
CHECKS_BANK_SYNTH ?= $(BUILD)/cal_bank/1_synth.v
CHECKS_TOP_SYNTH ?= $(BUILD)/imd3cal/1_synth.v

# Sign-off's extraction of a corner, where a whole run has left one
checks_corner_words_SS := slow ss SS
checks_corner_words_FF := fast ff FF
checks_corner_words_TT := typ tt TT
checks_signoff_spef = $(firstword $(foreach word,$(checks_corner_words_$(2)),$(wildcard $(BUILD)/signoff/$(1)/parasitics/*$(word)*.spef)))

# Read sign-off's netlist and SPEF where both levels have them, else the own ones
CHECKS_FROM_SIGNOFF := $(and $(call checks_signoff_spef,cal_bank,SS),$(call checks_signoff_spef,imd3cal,SS),yes)
ifeq ($(CHECKS_FROM_SIGNOFF),yes)
CHECKS_BANK_NETLIST := $(BUILD)/signoff/cal_bank/layout/final.v
CHECKS_TOP_NETLIST := $(BUILD)/signoff/imd3cal/layout/final.v
checks_spef = $(or $(call checks_signoff_spef,$(1),$(2)),$(error no sign-off SPEF of $(1) at $(2)))
else
CHECKS_BANK_NETLIST := $(CHECKS_LAYOUTS)/cal_bank.v
CHECKS_TOP_NETLIST := $(CHECKS_LAYOUTS)/imd3cal.v
checks_spef = $(CHECKS_LAYOUTS)/$(1).spef
endif

# The checks read the layouts as the flow left them and never rebuild them,
# so no flow file is a prerequisite here. A stamp holds each layout's
# checksum, and the netlist and parasitics are written again when it changes.
.PHONY: checks-layout-force

# $(call checks_stamp,STAMP,FILES)
define checks_stamp
@mkdir -p $(dir $(1))
@for file in $(2); do test -s $$file || { echo "checks: $$file is missing, build the layout first"; exit 1; }; done
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(CHECKS_LAYOUTS)/cal_bank.sum: checks-layout-force
	$(call checks_stamp,$@,$(CHECKS_BANK_DEF) tests/flat_timing/level_parasitics.tcl)

$(CHECKS_LAYOUTS)/imd3cal.sum: checks-layout-force
	$(call checks_stamp,$@,$(CHECKS_TOP_DEF) $(CHECKS_BANK_LEF) tests/flat_timing/level_parasitics.tcl)

# Write each level's netlist and parasitics from its layout
$(CHECKS_LAYOUTS)/cal_bank.v $(CHECKS_LAYOUTS)/cal_bank.spef: PNR_THREADS = $(CHECKS_THREADS)
$(CHECKS_LAYOUTS)/cal_bank.v $(CHECKS_LAYOUTS)/cal_bank.spef &: $(CHECKS_LAYOUTS)/cal_bank.sum
	@echo "checks: bank netlist and parasitics from $(CHECKS_BANK_DEF)"
	$(call run_layout,tests/flat_timing/level_parasitics.tcl,$(CHECKS_LAYOUTS)/cal_bank.log,\
	    CHECK_DEF=$(CHECKS_BANK_DEF) CHECK_NETLIST_OUT=$(CHECKS_LAYOUTS)/cal_bank.v \
	    CHECK_SPEF_OUT=$(CHECKS_LAYOUTS)/cal_bank.spef CHECK_THREADS=$(CHECKS_THREADS))

$(CHECKS_LAYOUTS)/imd3cal.v $(CHECKS_LAYOUTS)/imd3cal.spef: PNR_THREADS = $(CHECKS_THREADS)
$(CHECKS_LAYOUTS)/imd3cal.v $(CHECKS_LAYOUTS)/imd3cal.spef &: $(CHECKS_LAYOUTS)/imd3cal.sum
	@echo "checks: top netlist and parasitics from $(CHECKS_TOP_DEF)"
	$(call run_layout,tests/flat_timing/level_parasitics.tcl,$(CHECKS_LAYOUTS)/imd3cal.log,\
	    CHECK_DEF=$(CHECKS_TOP_DEF) CHECK_EXTRA_LEFS=$(CHECKS_BANK_LEF) CHECK_NETLIST_OUT=$(CHECKS_LAYOUTS)/imd3cal.v \
	    CHECK_SPEF_OUT=$(CHECKS_LAYOUTS)/imd3cal.spef CHECK_THREADS=$(CHECKS_THREADS))

# Check that sign-off's netlists are there when they are read
$(BUILD)/signoff/%/layout/final.v:
	@echo "checks: $@ is missing, though sign-off's parasitics of both levels are there"; exit 1
endif
