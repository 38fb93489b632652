{
  "top": "imd3cal",
  "files": [
    "build/eco/src/rtl/imd3cal_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/irq_sync.sv",
    "build/eco/src/rtl/cal_registers.sv",
    "build/eco/src/rtl/reset_control.sv",
    "build/eco/src/rtl/cal_controller.sv",
    "build/eco/src/rtl/capture_writer.sv",
    "build/eco/src/rtl/lag_search_max4.sv",
    "build/eco/src/rtl/lag_search.sv",
    "build/eco/src/rtl/read_sequencer.sv",
    "build/eco/src/rtl/obs_crossbar.sv",
    "build/eco/src/rtl/config_broadcast.sv",
    "build/eco/src/rtl/lms_dot_product.sv",
    "build/eco/src/rtl/lms_update.sv",
    "build/eco/src/rtl/coef_port.sv",
    "build/eco/src/rtl/bank_config.sv",
    "build/eco/src/rtl/bank_gate_control.sv",
    "build/eco/src/rtl/bank_read.sv",
    "build/eco/src/rtl/bank_readout.sv",
    "build/eco/src/rtl/lane_accumulators.sv",
    "build/eco/src/rtl/cal_lane.sv",
    "build/eco/src/rtl/cal_bank.sv",
    "build/eco/src/rtl/imd3cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imd3cal_tb",
    "files": [
      "build/eco/src/tb/imd3cal_ref_pkg.sv",
      "build/eco/src/tb/imd3cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lag_sweep_apply",
      "+test=core_reset_traffic",
      "+test=core_reset_pulse",
      "+test=apb_reset_traffic",
      "+test=capture_abandon",
      "+test=segments_fullscale_saturation",
      "+test=abort_enable",
      "+test=apb_registers_irq",
      "+test=phase_convergence",
      "+test=model_case_replay +case_dir=build/eco/src/tests/cases",
      "+test=abandon_saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/imd3cal_model.py",
  "macros": [
    "fakeram_256x64",
    "cal_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imd3cal/settings.tcl",
    "sdc": [
      "flow/constraints/imd3cal_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}