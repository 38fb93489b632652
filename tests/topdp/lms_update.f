../../rtl/lms_update.sv
tb_lms_update.sv
