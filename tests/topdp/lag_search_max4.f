../../rtl/lag_search_max4.sv
tb_lag_search_max4.sv
