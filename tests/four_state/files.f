../../tb/models/ICGx2_ASAP7_75t_R.sv
../../tb/models/fakeram_256x64.sv
four_state_tb.sv
