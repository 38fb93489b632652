../../rtl/imd3cal_pkg.sv
../../tb/models/ICGx2_ASAP7_75t_R.sv
../../tb/models/fakeram_256x64.sv
../../rtl/imd3cal.sv
-y ../../rtl
+libext+.sv
