# imd3cal scan shift constraints (ps, fF)

# clocks, both at the tester's 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: scan enabled, synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs with a typical view only
set typical_only [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# drivers and loads, clock ports last
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# ports of the pclk domain and chain 8
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[8]}]
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_input_delay {*}$apb_side -max 2500 $apb_inputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
set_output_delay {*}$apb_side -max 2500 $apb_outputs

# ports of the clk domain and chains 0 to 7
set core_inputs [get_ports {rst_n scan_en test_mode tx_valid tx_data[*] obs_valid obs_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {coef_valid coef_last coef_addr[*] coef_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -min 0 $core_inputs
set_input_delay {*}$core_side -max 2500 $core_inputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_output_delay {*}$core_side -max 2500 $core_outputs

# Bound the clk and pclk crossings to one clk period and drop their hold checks.
# An access and its answer cross as a request and acknowledge handshake whose
# words are held whenever the other side can take them, through the core reset
# too. The core's ready and the interrupt cross as single levels. Each passes a
# two-stage synchronizer, so only the skew between data and request matters.
# No chain mixes the two clocks.
set crossing_bound 5000
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
