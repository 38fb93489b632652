../../rtl/imd3cal_pkg.sv
../../rtl/clock_gate.sv
../../rtl/sram_256x64.sv
../../tb/models/ICGx2_ASAP7_75t_R.sv
../../tb/models/fakeram_256x64.sv
../../rtl/bank_config.sv
../../rtl/bank_read.sv
../../rtl/bank_readout.sv
../../rtl/lane_accumulators.sv
../../rtl/cal_lane.sv
../../rtl/cal_bank.sv
bank_monitor.sv
bank_tb.sv
