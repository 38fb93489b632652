../../rtl/lag_search_max4.sv
../../rtl/lag_search.sv
tb_lag_search.sv
