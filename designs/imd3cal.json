{
  "top": "imd3cal",
  "files": [
    "rtl/imd3cal_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/apb_bridge.sv",
    "rtl/irq_sync.sv",
    "rtl/cal_registers.sv",
    "rtl/reset_control.sv",
    "rtl/cal_controller.sv",
    "rtl/capture_writer.sv",
    "rtl/lag_search_max4.sv",
    "rtl/lag_search.sv",
    "rtl/read_sequencer.sv",
    "rtl/obs_crossbar.sv",
    "rtl/config_broadcast.sv",
    "rtl/lms_dot_product.sv",
    "rtl/lms_update.sv",
    "rtl/coef_port.sv",
    "rtl/bank_config.sv",
    "rtl/bank_gate_control.sv",
    "rtl/bank_read.sv",
    "rtl/bank_readout.sv",
    "rtl/lane_accumulators.sv",
    "rtl/cal_lane.sv",
    "rtl/cal_bank.sv",
    "rtl/imd3cal.sv"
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
      "tb/imd3cal_ref_pkg.sv",
      "tb/imd3cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=model_case_replay",
      "+test=abandon_saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/imd3cal_model.py",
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