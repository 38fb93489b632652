# Hold cells of the routed top by path class

HOLD_CLASSES_BUILD := $(BUILD)/checks/hold_classes
HOLD_CLASSES_INPUT ?= $(HOLD_CLASSES_BUILD)/input
HOLD_CLASSES_FROM ?= $(BUILD)/imd3cal
HOLD_CLASSES_VIEWS_FROM ?= $(BUILD)/cal_bank/views
HOLD_CLASSES_THREADS ?= 2
HOLD_CLASSES_WORST ?= 5
HOLD_CLASSES_REMOVE ?= 40
HOLD_CLASSES_SCRIPT := tests/hold_classes/hold_classes.tcl
HOLD_CLASSES_NAMES_SCRIPT := tests/hold_classes/hold_names.tcl
HOLD_CLASSES_STAGES := 3_place.odb 4_cts.odb 5_route.odb final.odb final.spef
HOLD_CLASSES_MARGIN := $(shell sed -n 's/^set hold_margin \([0-9.]*\)$$/\1/p' flow/imd3cal/settings.tcl)
hold_classes_lib_dir := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
hold_classes_liberty = $(or $(firstword $(wildcard $(hold_classes_lib_dir)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib*)),\
    $(error no INVBUF RVT $(1) Liberty in $(hold_classes_lib_dir)))
hold_classes_in = $(HOLD_CLASSES_INPUT)/$(1)

.PHONY: hold-classes hold-classes-snapshot hold-classes-selftest

# Copy the top's stages and the bank views, so that a rebuild of the layout
# cannot mix two runs under the check
hold-classes-snapshot:
	@for file in $(addprefix $(HOLD_CLASSES_FROM)/,$(HOLD_CLASSES_STAGES)) $(HOLD_CLASSES_VIEWS_FROM)/cal_bank_FF.lib \
	        $(HOLD_CLASSES_VIEWS_FROM)/cal_bank_SS.lib; do \
	    test -s $$file || { echo "hold classes: $$file is missing, build the layout first"; exit 1; }; done
	mkdir -p $(HOLD_CLASSES_INPUT)/views
	cp -p $(addprefix $(HOLD_CLASSES_FROM)/,$(HOLD_CLASSES_STAGES)) $(HOLD_CLASSES_INPUT)/
	cp -p $(HOLD_CLASSES_VIEWS_FROM)/* $(HOLD_CLASSES_INPUT)/views/
	cd $(HOLD_CLASSES_INPUT) && sha256sum $(HOLD_CLASSES_STAGES) views/cal_bank_*.lib > snapshot.sum
	@echo "hold classes: snapshot of $(HOLD_CLASSES_FROM) in $(HOLD_CLASSES_INPUT)"

$(HOLD_CLASSES_INPUT)/%:
	@echo "hold classes: $@ is missing, run make hold-classes-snapshot first"; exit 1

# List the hold cells of the tree and route stages
$(HOLD_CLASSES_BUILD)/%.names: PNR_THREADS = $(HOLD_CLASSES_THREADS)
$(HOLD_CLASSES_BUILD)/%.names: $(HOLD_CLASSES_INPUT)/%.odb $(HOLD_CLASSES_NAMES_SCRIPT)
	$(call run_layout,$(HOLD_CLASSES_NAMES_SCRIPT),$(HOLD_CLASSES_BUILD)/$*.names.log,\
	    HOLD_NAMES_DB=$< HOLD_NAMES_OUT=$@ HOLD_THREADS=$(HOLD_CLASSES_THREADS))
	@tail -n 1 $(HOLD_CLASSES_BUILD)/$*.names.log

# $(call hold_classes_session,LOG,CORNER,DATABASE,SPEF,OUTPUT,STAGE_LISTS,LAST_STAGE[,REMOVE])
define hold_classes_session
@mkdir -p $(dir $(1))
@echo "hold classes: $(notdir $(3)) at $(2)"
$(call run_layout,$(HOLD_CLASSES_SCRIPT),$(1),HOLD_CORNER=$(strip $(2)) HOLD_DB=$(strip $(3)) \
    HOLD_SPEF=$(strip $(4)) HOLD_OUT=$(strip $(5)) HOLD_BANK_VIEWS=$(HOLD_CLASSES_INPUT)/views \
    HOLD_THREADS=$(HOLD_CLASSES_THREADS) HOLD_STAGE_LISTS='$(strip $(6))' HOLD_LAST_STAGE=$(strip $(7)) \
    HOLD_REMOVE=$(or $(strip $(8)),0))
@grep -h "^hold: \(class\|func\|shift\|took\)" $(1)
endef

# Time the routed top at each corner on its SPEF. The session writes its
# path table last, so the table stands for a whole run.
$(HOLD_CLASSES_BUILD)/final_%.paths.tsv: PNR_THREADS = $(HOLD_CLASSES_THREADS)
$(HOLD_CLASSES_BUILD)/final_%.paths.tsv: $(call hold_classes_in,final.odb) $(call hold_classes_in,final.spef) \
        $(HOLD_CLASSES_BUILD)/4_cts.names $(HOLD_CLASSES_BUILD)/5_route.names $(HOLD_CLASSES_SCRIPT)
	$(call hold_classes_session,$(HOLD_CLASSES_BUILD)/final_$*.log,$*,$(call hold_classes_in,final.odb),\
	    $(call hold_classes_in,final.spef),$(HOLD_CLASSES_BUILD)/final_$*,\
	    tree=$(HOLD_CLASSES_BUILD)/4_cts.names route=$(HOLD_CLASSES_BUILD)/5_route.names,eco)

# Time the tree stage on the estimates from placement that its repair used
$(HOLD_CLASSES_BUILD)/tree_%.paths.tsv: PNR_THREADS = $(HOLD_CLASSES_THREADS)
$(HOLD_CLASSES_BUILD)/tree_%.paths.tsv: $(call hold_classes_in,4_cts.odb) $(HOLD_CLASSES_SCRIPT)
	$(call hold_classes_session,$(HOLD_CLASSES_BUILD)/tree_$*.log,$*,$(call hold_classes_in,4_cts.odb),\
	    placement,$(HOLD_CLASSES_BUILD)/tree_$*,,tree)

# Take the hold cells off a sample of the routed top's paths, on placement
# estimates at FF, to check the delay that the tables count for them
$(HOLD_CLASSES_BUILD)/removal_FF.removal.tsv: PNR_THREADS = $(HOLD_CLASSES_THREADS)
$(HOLD_CLASSES_BUILD)/removal_FF.removal.tsv: $(call hold_classes_in,final.odb) $(HOLD_CLASSES_SCRIPT)
	$(call hold_classes_session,$(HOLD_CLASSES_BUILD)/removal_FF.log,FF,$(call hold_classes_in,final.odb),\
	    placement,$(HOLD_CLASSES_BUILD)/removal_FF,,eco,$(HOLD_CLASSES_REMOVE))

HOLD_CLASSES_SUMMARY_ARGS = --final FF:$(HOLD_CLASSES_BUILD)/final_FF --final SS:$(HOLD_CLASSES_BUILD)/final_SS \
    --liberty FF:$(call hold_classes_liberty,FF) --liberty SS:$(call hold_classes_liberty,SS) \
    --margin $(HOLD_CLASSES_MARGIN) --worst $(HOLD_CLASSES_WORST)

hold-classes: $(foreach stage,final tree,$(foreach corner,FF SS,$(HOLD_CLASSES_BUILD)/$(stage)_$(corner).paths.tsv)) \
        $(HOLD_CLASSES_BUILD)/removal_FF.removal.tsv
	@test -n "$(HOLD_CLASSES_MARGIN)" || { echo "hold classes: no hold_margin in flow/imd3cal/settings.tcl"; exit 1; }
	python3 tests/hold_classes/summary.py $(HOLD_CLASSES_SUMMARY_ARGS) --removal $(HOLD_CLASSES_BUILD)/removal_FF \
	    --tree FF:$(HOLD_CLASSES_BUILD)/tree_FF --tree SS:$(HOLD_CLASSES_BUILD)/tree_SS > $(HOLD_CLASSES_BUILD)/summary.part
	mv $(HOLD_CLASSES_BUILD)/summary.part $(HOLD_CLASSES_BUILD)/summary.txt
	@cat $(HOLD_CLASSES_BUILD)/summary.txt

# $(call hold_classes_refuses,NAME,EXPECTED,COMMAND): the command must fail
# with the expected message in its log
define hold_classes_refuses
@echo "hold classes selftest: $(1)"
@if $(3) > $(HOLD_CLASSES_SELFTEST)/$(1).log 2>&1; then \
    echo "hold classes selftest: FAIL ($(1) passed)"; exit 1; fi
@if grep -q "$(2)" $(HOLD_CLASSES_SELFTEST)/$(1).log; then \
    echo "hold classes selftest: $(1) stopped: $$(grep -m 1 -o '$(2).*' $(HOLD_CLASSES_SELFTEST)/$(1).log)"; \
else tail -n 20 $(HOLD_CLASSES_SELFTEST)/$(1).log; echo "hold classes selftest: FAIL ($(1) stopped for another reason)"; exit 1; fi
endef

HOLD_CLASSES_SELFTEST := $(HOLD_CLASSES_BUILD)/selftest
hold_classes_run = HOLD_CORNER=FF HOLD_DB=$(1) HOLD_SPEF=$(2) HOLD_OUT=$(HOLD_CLASSES_SELFTEST)/$(3) \
    HOLD_BANK_VIEWS=$(HOLD_CLASSES_INPUT)/views HOLD_THREADS=$(HOLD_CLASSES_THREADS) \
    $(PNR) -threads $(HOLD_CLASSES_THREADS) -exit $(HOLD_CLASSES_SCRIPT)

# Feed the check a placed database without hold cells, a SPEF that lacks
# half its nets, and a path table with a cut line. Each must stop it.
hold-classes-selftest: $(call hold_classes_in,3_place.odb) $(HOLD_CLASSES_BUILD)/final_FF.paths.tsv \
        $(HOLD_CLASSES_BUILD)/final_SS.paths.tsv
	@mkdir -p $(HOLD_CLASSES_SELFTEST)
	$(call hold_classes_refuses,no_hold_cells,no hold cells,\
	    $(call hold_classes_run,$(call hold_classes_in,3_place.odb),$(call hold_classes_in,final.spef),no_hold_cells))
	python3 tests/hold_classes/cut_spef.py --keep 0.5 $(call hold_classes_in,final.spef) $(HOLD_CLASSES_SELFTEST)/half.spef
	$(call hold_classes_refuses,half_spef,hold cells unannotated,\
	    $(call hold_classes_run,$(call hold_classes_in,final.odb),$(HOLD_CLASSES_SELFTEST)/half.spef,half_spef))
	@cp $(HOLD_CLASSES_BUILD)/final_FF.cells.tsv $(HOLD_CLASSES_SELFTEST)/cut_FF.cells.tsv
	@cp $(HOLD_CLASSES_BUILD)/final_FF.branches.tsv $(HOLD_CLASSES_SELFTEST)/cut_FF.branches.tsv
	@sed '2s/\t[^\t]*$$//' $(HOLD_CLASSES_BUILD)/final_FF.paths.tsv > $(HOLD_CLASSES_SELFTEST)/cut_FF.paths.tsv
	$(call hold_classes_refuses,cut_table,unparsed line,\
	    python3 tests/hold_classes/summary.py $(subst $(HOLD_CLASSES_BUILD)/final_FF,$(HOLD_CLASSES_SELFTEST)/cut_FF,$(HOLD_CLASSES_SUMMARY_ARGS)))
	@echo "hold classes selftest: 3 passed, 0 failed"
