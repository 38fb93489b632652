# Top-level testbench

BENCH_BUILD := $(BUILD)/bench
BENCH_TOP := imd3cal_tb
BENCH_LIST := tb/imd3cal_tb.f
# checkers bound into the design, kept out of the sign-off bench's file list
BENCH_CHECKERS := tb/gated_clock_check.sv
BENCH_SOURCES := $(shell sed -n 's/^\([^+-].*\)$$/\1/p' $(BENCH_LIST)) $(BENCH_LIST) $(BENCH_CHECKERS)
BENCH_PERIOD := 0.678
BENCH_THREADS ?= 3

# one name a run, each given to the bench as +test=NAME
BENCH_RUNS := workload lag_sweep_apply core_reset_traffic core_reset_pulse apb_reset_traffic \
  capture_abandon segments_fullscale_saturation abort_enable apb_registers_irq phase_convergence \
  model_case_replay scan_shift saturation abandon_saturation
BENCH_SHORT_RUNS := workload lag_sweep_apply core_reset_pulse capture_abandon segments_fullscale_saturation \
  abort_enable model_case_replay scan_shift saturation

# Verilator's own build and run options, which the simulator's Verilator
# build also takes
BENCH_BUILD_FLAGS ?= --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS)
BENCH_DEFINE ?= +define+
BENCH_RUN_FLAGS ?= +verilator+quiet

.PHONY: sim sim-one-lane sim-verilator

# $(call bench_build,BUILDER,FOLDER,DEFINES[,SOURCES]), where SOURCES
# replaces the bench's file list and its checkers
define bench_build
@mkdir -p $(2)
@echo "bench: building in $(2)"
$(1) $(BENCH_BUILD_FLAGS) $(3) $(or $(4),-f $(BENCH_LIST) $(BENCH_CHECKERS)) --top $(BENCH_TOP) -Mdir $(2)/obj -o $(BENCH_TOP) \
  > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

# $(call bench_runs,FOLDER,RUNS): each run's verdict, then the time of all
define bench_runs
@mkdir -p $(1)/logs
@failed=0; start=$$(date +%s%N); \
for run in $(2); do \
  $(1)/obj/$(BENCH_TOP) $(BENCH_RUN_FLAGS) +test=$$run +period_ns=$(BENCH_PERIOD) > $(1)/logs/$$run.log 2>&1; \
  verdict=$$(grep -v '^- ' $(1)/logs/$$run.log | tail -n 1); \
  printf '%-32s %s\n' "$$run" "$$verdict"; \
  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
done; \
echo "bench runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
exit $$failed
endef

$(BENCH_BUILD)/two/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	$(call bench_build,$(SIM_VERILATE),$(BENCH_BUILD)/two,)

$(BENCH_BUILD)/one/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	$(call bench_build,$(SIM_VERILATE),$(BENCH_BUILD)/one,$(BENCH_DEFINE)IMD3CAL_ONE_LANE)

$(BENCH_BUILD)/signoff/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	$(call bench_build,$(VERILATOR),$(BENCH_BUILD)/signoff,)

sim: $(BENCH_BUILD)/two/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_BUILD)/two,$(BENCH_RUNS))

sim-one-lane: $(BENCH_BUILD)/one/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_BUILD)/one,$(BENCH_SHORT_RUNS))

# the build that the sign-off bench makes, slower to compile
sim-verilator: $(BENCH_BUILD)/signoff/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_BUILD)/signoff,$(BENCH_RUNS))
