../../rtl/obs_crossbar.sv
tb_obs_crossbar.sv
