# Cell models for gate-level simulation

ifndef CHECKS_CELLS_INCLUDED
CHECKS_CELLS_INCLUDED := 1
CHECKS_CELLS := $(BUILD)/checks/cells/asap7_cells.v
CHECKS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECKS_CELL_LIBERTY := $(sort $(foreach flavour,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))))
CHECKS_OWN_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv

# Write a model of every cell from its Liberty function; the clock gate and
# the SRAM keep the own models in tb/models
$(CHECKS_CELLS): tests/latency/liberty_cells.py $(CHECKS_OWN_MODELS)
	@mkdir -p $(dir $@)
	@test -n "$(CHECKS_CELL_LIBERTY)" || { echo "checks: no Liberty under $(CHECKS_PLATFORM)"; exit 1; }
	python3 tests/latency/liberty_cells.py $(foreach model,$(CHECKS_OWN_MODELS),--skip $(basename $(notdir $(model)))) \
	    --out $@ $(CHECKS_CELL_LIBERTY) > $(dir $@)liberty_cells.log || { tail -n 5 $(dir $@)liberty_cells.log; exit 1; }
	@tail -n 4 $(dir $@)liberty_cells.log
endif
