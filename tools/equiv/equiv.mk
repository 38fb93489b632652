# Equivalence checker and the four-state run

EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200
EQUIV_STAGES := $(BUILD)/equiv/stages
EQUIV_BANK_JOB := tools/equiv/bank.job
EQUIV_TOP_JOB := tools/equiv/top.job

EQUIV_DRIVER = python3 tools/equiv/equiv.py --synth '$(SYNTH)' --pnr '$(PNR)' --checker '$(EQUIV_RUN)' \
    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --work $(BUILD)/equiv

# Let synthesis write its inner stages as the checker's hints. They leave the
# netlist as it is, so the stage checksums do not count them.
ifneq ($(BANK_NETLIST),)
$(BANK_NETLIST): export SYNTH_STAGES = $(abspath $(EQUIV_STAGES)/cal_bank)
endif
ifneq ($(TOP_NETLIST),)
$(TOP_NETLIST): export SYNTH_STAGES = $(abspath $(EQUIV_STAGES)/imd3cal)
endif

# Simulate in four states on the pinned threads
# $(call four_state_sim,SOURCES,DEFINES,FILE_LIST,TOP)
four_state_sim = $(SIM_RUN) --threads $(EQUIV_THREADS) $(addprefix +define+,$(2)) -F $(3) --top $(4) $(1)
