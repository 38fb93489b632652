rtl/imd3cal_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/apb_bridge.sv
rtl/irq_sync.sv
rtl/cal_registers.sv
rtl/reset_control.sv
rtl/cal_controller.sv
rtl/capture_writer.sv
rtl/lag_search_max4.sv
rtl/lag_search.sv
rtl/read_sequencer.sv
rtl/obs_crossbar.sv
rtl/config_broadcast.sv
rtl/lms_dot_product.sv
rtl/lms_update.sv
rtl/coef_port.sv
rtl/bank_config.sv
rtl/bank_gate_control.sv
rtl/bank_read.sv
rtl/bank_readout.sv
rtl/lane_accumulators.sv
rtl/cal_lane.sv
rtl/cal_bank.sv
rtl/imd3cal.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/imd3cal_ref_pkg.sv
tb/imd3cal_tb.sv
