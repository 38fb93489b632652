# Top-level testbench

BENCH_BUILD := $(BUILD)/bench
BENCH_TOP := imd3cal_tb
BENCH_LIST := tb/imd3cal_tb.f
BENCH_SOURCES := $(shell sed -n 's/^\([^+-].*\)$$/\1/p' $(BENCH_LIST)) $(BENCH_LIST)
BENCH_PERIOD := 0.678
BENCH_THREADS ?= 3
BENCH_RUN_FLAGS ?= +verilator+quiet

# one name a run, each given to the bench as +test=NAME
BENCH_RUNS := workload lag_sweep_apply core_reset_traffic core_reset_pulse apb_reset_traffic \
  capture_abandon segments_fullscale_saturation abort_enable apb_registers_irq phase_convergence \
  model_case_replay
BENCH_SHORT_RUNS := workload lag_sweep_apply core_reset_pulse capture_abandon segments_fullscale_saturation \
  abort_enable model_case_replay

# simulator commands, normally from tools/tools.mk
SIM ?= poppy
SIM_RUN ?= $(SIM) sim
VERILATOR ?= verilator
BENCH_VERILATE ?= $(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS)
BENCH_VERILATE_DEFINE ?= +define+
BENCH_SIM_FILES ?= -f
BENCH_SIM_TOP ?= --top

.PHONY: sim sim-one-lane sim-poppy

# build one model, then run each test and print its verdict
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
	@mkdir -p $(BENCH_BUILD)/two
	@echo "bench: building with two lanes"
	$(BENCH_VERILATE) -f $(BENCH_LIST) --top $(BENCH_TOP) -Mdir $(BENCH_BUILD)/two/obj -o $(BENCH_TOP) \
	  > $(BENCH_BUILD)/two/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/two/build.log; exit 1; }

$(BENCH_BUILD)/one/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)/one
	@echo "bench: building with one lane"
	$(BENCH_VERILATE) $(BENCH_VERILATE_DEFINE)IMD3CAL_ONE_LANE -f $(BENCH_LIST) --top $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/one/obj -o $(BENCH_TOP) \
	  > $(BENCH_BUILD)/one/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/one/build.log; exit 1; }

sim: $(BENCH_BUILD)/two/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_BUILD)/two,$(BENCH_RUNS))

sim-one-lane: $(BENCH_BUILD)/one/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_BUILD)/one,$(BENCH_SHORT_RUNS))

# the same runs in the team simulator, which compiles for every run
sim-poppy:
	@mkdir -p $(BENCH_BUILD)/poppy
	@for run in $(BENCH_RUNS); do \
	  $(SIM_RUN) $(BENCH_SIM_FILES) $(BENCH_LIST) $(BENCH_SIM_TOP) $(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/poppy/$$run.log 2>&1; \
	  printf '%-32s %s\n' "$$run" "$$(tail -n 1 $(BENCH_BUILD)/poppy/$$run.log)"; \
	done
