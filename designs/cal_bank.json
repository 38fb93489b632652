{
  "top": "cal_bank",
  "files": [
    "rtl/imd3cal_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/bank_config.sv",
    "rtl/bank_gate_control.sv",
    "rtl/bank_read.sv",
    "rtl/bank_readout.sv",
    "rtl/lane_accumulators.sv",
    "rtl/cal_lane.sv",
    "rtl/cal_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "imd3cal_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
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
      "rtl/imd3cal.sv",
      "tb/imd3cal_ref_pkg.sv",
      "tb/imd3cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
      "+test=model_case_replay"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/imd3cal_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cal_bank/settings.tcl",
    "sdc": [
      "flow/constraints/cal_bank_func.sdc"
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