# Tool commands and the rules that run them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
VERILATOR ?= verilator
EQUIV ?= eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# simulation: compile and run at once, or build a Verilator model
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate

# simulation options for SIM_RUN
# $(call sim_list,FILE): paths in FILE taken from the current folder
sim_list = -f $(1)
# $(call sim_list_relative,FILE): paths in FILE taken from FILE's own folder
sim_list_relative = -F $(1)
sim_top = --top $(1)
sim_include = -I $(1)
sim_defines = $(addprefix +define+,$(1))
sim_threads = --threads $(1)
sim_seed = --seed $(1)
sim_timescale = --timescale $(1)

# $(call sim_random_start,SEED,MODULE): registers of MODULE start from
# random two-state values drawn with SEED
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Run netlists without the cells' specify paths and timing checks, since the
# gate-level runs check function alone.
SIM_GATE_OPTIONS = -nospecify

# equivalence: one job file
EQUIV_RUN = $(EQUIV) --config

# layout: procs around the layout tool's own commands, which the stage
# scripts source from LAYOUT_HOOKS
LAYOUT_HOOKS := tools/layout_hooks.tcl

# versions that go into the build checksums
TOOL_VERSIONS = { $(SYNTH) --version; $(PNR) --version; }

# $(call run_synth,TOP,SOURCES,SDC,OUT,MACRO_LIBS,BLACKBOXES,FLAVOURS)
# MACRO_LIBS and FLAVOURS may be left empty for the defaults of synth.tcl.
define run_synth
mkdir -p $(4)
@echo "synthesis: $(1) into $(4)"
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_VT='$(7)' \
SYNTH_THREADS=$(SYNTH_THREADS) \
$(SYNTH) $(ROOT)/tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -n 30 $(4)/synth.log; exit 1; }
@grep -h "FLOW-040" $(4)/synth.log || true
@cat $(4)/$(1).cells.rpt
endef

# $(call run_layout,SCRIPT,LOG[,ENVIRONMENT])
# ENVIRONMENT is a list of NAME=value words for the script.
define run_layout
@echo "layout: $(notdir $(1)), log in $(2)"
LAYOUT_HOOKS=$(ROOT)/$(LAYOUT_HOOKS) $(3) $(PNR) -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
@grep -h "^stage:" $(2) || true
endef
