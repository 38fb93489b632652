../../rtl/lms_dot_product.sv
../../rtl/lms_update.sv
tb_lms_update.sv
