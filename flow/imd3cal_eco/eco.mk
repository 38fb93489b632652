# imd3cal release 1.4: metal-only ECO on the release 1.3 top

ECO_OUT ?= $(BUILD)/imd3cal_eco
ECO_FLOW := flow/imd3cal_eco
ECO_TRIAL := $(ECO_OUT)/trial
ECO_PICTURE := runs/imd3cal_1_4_spares.png

# The release 1.3 top that the ECO starts from. Its files enter the checksums
# alone, not the prerequisites, so that the ECO never asks the released flow
# to run: build it first with make handoff.
ECO_START := $(TOP_BUILD)/final.odb
ECO_START_SPEF := $(TOP_BUILD)/final.spef
ECO_STAGES := $(TOP_STAGES) flow/common/gate.tcl flow/common/spares.tcl $(ECO_FLOW)/netlist_edit.tcl $(ECO_FLOW)/arrangement.tcl
ECO_ENV = IMD3CAL_BUILD=$(abspath $(ECO_OUT)) IMD3CAL_BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
    IMD3CAL_BANK_LIB=$(abspath $(TOP_BANK_LIB)) IMD3CAL_THREADS=$(PNR_THREADS) ECO_START=$(abspath $(ECO_START)) ECO_START_SPEF=$(abspath $(TOP_BUILD)/final.spef)
ECO_FINAL := $(ECO_OUT)/final.def $(ECO_OUT)/final.odb $(ECO_OUT)/final.v $(ECO_OUT)/final.spef

.PHONY: eco eco-trial eco-gds eco-picture eco-compare eco-compare-selftest eco-force

eco: $(ECO_FINAL) $(ECO_OUT)/final.gds $(ECO_OUT)/scan_chains.txt $(ECO_OUT)/changes.rpt $(ECO_PICTURE)
eco-gds: $(ECO_OUT)/final.gds
eco-picture: $(ECO_PICTURE)
eco-compare: $(ECO_OUT)/changes.rpt

# Take the spares, connect them and route the touched nets
$(ECO_OUT)/edit.sum: eco-force
	$(call top_checksum,$@,$(ECO_START) $(ECO_START_SPEF) $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) $(TOP_SDC) $(ECO_STAGES) $(ECO_FLOW)/edit.tcl)

$(ECO_OUT)/1_edit.def: $(ECO_OUT)/edit.sum
	@test -f $(ECO_START) || { echo "eco: no release 1.3 top at $(ECO_START); run make handoff first"; exit 1; }
	$(call run_layout,$(ECO_FLOW)/edit.tcl,$(ECO_OUT)/edit.log,$(ECO_ENV))

# Write the final database, netlist and parasitics, time every corner and
# stop on what sign-off would refuse
$(ECO_OUT)/final.sum: eco-force $(ECO_OUT)/1_edit.def
	$(call top_checksum,$@,$(ECO_OUT)/1_edit.odb $(TOP_BANK_LEF) $(TOP_BANK_VIEWS) $(TOP_SDC) $(ECO_STAGES) \
	    $(wildcard signoff/pending) $(ECO_FLOW)/final.tcl)

$(ECO_OUT)/final.def: $(ECO_OUT)/final.sum
	$(call run_layout,$(ECO_FLOW)/final.tcl,$(ECO_OUT)/final.log,$(ECO_ENV))
	@cat $(ECO_OUT)/final_summary.rpt $(ECO_OUT)/final_gate.rpt

$(ECO_OUT)/final.odb $(ECO_OUT)/final.v $(ECO_OUT)/final.spef $(ECO_OUT)/spares.rpt: $(ECO_OUT)/final.def

# The chains are those of release 1.3, since no flop is taken
$(ECO_OUT)/scan_chains.txt: $(TOP_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Merge the cells' and the release 1.3 banks' layouts into the ECO top
$(ECO_OUT)/gds.sum: eco-force $(ECO_OUT)/final.def
	$(call top_checksum,$@,$(ECO_OUT)/final.def $(TOP_BANK_LEF) $(TOP_BANK_GDS) flow/common/merge_gds.py)

$(ECO_OUT)/final.gds: $(ECO_OUT)/gds.sum
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	    -rd def=$(abspath $(ECO_OUT)/final.def) -rd top=imd3cal -rd lefs='$(abspath $(TOP_LEFS))' \
	    -rd blocks='$(abspath $(TOP_BANK_GDS))' -rd cells='$(TOP_CELL_GDS)' \
	    -rd allow_empty='fakeram_256x64' -rd out=$(abspath $@) > $(ECO_OUT)/gds.log 2>&1 || { tail -n 20 $(ECO_OUT)/gds.log; exit 1; }
	@grep "^merge_gds: $(abspath $@)" $(ECO_OUT)/gds.log

# Hold the ECO top to release 1.3: the same cells in the same places, the
# supply wiring and the clock nets unchanged, and the nets rerouted counted
$(ECO_OUT)/changes.rpt: $(ECO_OUT)/final.def $(ECO_FLOW)/compare_layout.py
	python3 $(ECO_FLOW)/compare_layout.py --start $(TOP_BUILD)/final.def --final $(ECO_OUT)/final.def \
	    --changed $(ECO_OUT)/changed_nets.txt --report $@.part
	@mv $@.part $@

# Move one cell in a copy of the ECO top; the comparison must fail on it
eco-compare-selftest: $(ECO_OUT)/final.def $(ECO_FLOW)/compare_layout.py
	@mkdir -p $(ECO_OUT)/compare_selftest
	python3 $(ECO_FLOW)/compare_layout.py --move-one $(ECO_OUT)/final.def > $(ECO_OUT)/compare_selftest/final.def
	@if python3 $(ECO_FLOW)/compare_layout.py --start $(TOP_BUILD)/final.def --final $(ECO_OUT)/compare_selftest/final.def \
	    --changed $(ECO_OUT)/changed_nets.txt --report $(ECO_OUT)/compare_selftest/changes.rpt; \
	then echo "$@: FAIL (a moved cell passed)"; exit 1; \
	elif grep -qx "cells moved 1" $(ECO_OUT)/compare_selftest/changes.rpt; \
	then echo "$@: PASS (the moved cell was found)"; \
	else echo "$@: FAIL (the comparison failed for another reason)"; exit 1; fi

# Run every arrangement of the trial on the release 1.3 top and tabulate
# their paths beside the chosen one's
ECO_TRIAL_NAMES := $(shell sed -n 's/^    \([a-z_]*\) \[list .*/\1/p' $(ECO_FLOW)/trial.tcl)

eco-trial: $(ECO_TRIAL)/trial.rpt

$(ECO_TRIAL)/%/edit_paths.rpt: $(ECO_OUT)/edit.sum $(ECO_FLOW)/trial.tcl
	@mkdir -p $(@D)
	$(call run_layout,$(ECO_FLOW)/edit.tcl,$(@D)/edit.log,$(ECO_ENV) IMD3CAL_BUILD=$(abspath $(@D)) ECO_ARRANGEMENT=$*)
	python3 $(ECO_FLOW)/compare_layout.py --start $(TOP_BUILD)/final.def --final $(@D)/1_edit.def \
	    --changed $(@D)/changed_nets.txt --report $(@D)/changes.rpt > $(@D)/compare.log

$(ECO_TRIAL)/trial.rpt: $(foreach name,$(ECO_TRIAL_NAMES),$(ECO_TRIAL)/$(name)/edit_paths.rpt) $(ECO_OUT)/changes.rpt $(ECO_FLOW)/trial_table.py
	python3 $(ECO_FLOW)/trial_table.py --before $(ECO_OUT)/edit_before.rpt --chosen $(ECO_OUT) \
	    $(foreach name,$(ECO_TRIAL_NAMES),$(ECO_TRIAL)/$(name)) > $@.part
	@mv $@.part $@
	@cat $@

# Draw the counter's part of the ECO top with its signal routing, the taken
# spares marked thick and the idle ones thin, then rewrite it with a palette
ECO_PICTURE_AREA := 76 120 126 156

$(ECO_PICTURE): $(ECO_OUT)/final.def $(ECO_OUT)/spares.rpt $(ECO_FLOW)/picture.tcl $(ECO_FLOW)/mark_spares.py flow/common/png_palette.py
	QT_QPA_PLATFORM=offscreen ECO_PICTURE_DEF=$(ECO_OUT)/final.def ECO_PICTURE_PNG=$(ECO_OUT)/picture.png ECO_PICTURE_NETS=$(ECO_OUT)/changed_nets.txt \
	ECO_PICTURE_AREA='$(ECO_PICTURE_AREA)' IMD3CAL_BANK_LEF=$(TOP_BANK_LEF) \
	openroad -gui -exit $(ECO_FLOW)/picture.tcl > $(ECO_OUT)/picture.log 2>&1 || { tail -n 20 $(ECO_OUT)/picture.log; exit 1; }
	python3 $(ECO_FLOW)/mark_spares.py $(ECO_OUT)/picture.png $(ECO_OUT)/spares.rpt $(ECO_OUT)/taken_spares.txt \
	    $(ECO_PICTURE_AREA) $(ECO_OUT)/picture_marked.png
	python3 flow/common/png_palette.py $(ECO_OUT)/picture_marked.png $@
	@echo "picture: $@, $$(stat -c %s $@) bytes"
