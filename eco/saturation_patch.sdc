# Saturation patch constraints

# clk, at both of the patch's branches
create_clock -name clk -period 678 [get_ports {clk_update clk_registers}]
set_clock_uncertainty 20 [get_clocks clk]

# Released register outputs arrive after clock-to-output and a buffer. The
# old D nets of the joined flops arrive as late as the routed top reads them
# (533 ps on most ack_rdata bits at SS, 581 ps on bit 5), so the patch keeps only one gate behind them.
set data_inputs [get_ports -regexp {.*_n(\[[0-9]+\])?}]
set_input_delay 170 -clock clk $data_inputs
set_input_delay 540 -clock clk [get_ports *_d_old*]

# The released clip comparisons reach their nets 450 ps after the launching
# clock at SS in the routed top (u_update.add_step through remap11235), so the
# mask's OR must stay a gate or two deep.
set_input_delay 470 -clock clk [get_ports {clip_high_i_n clip_low_i clip_high_q clip_low_q_n}]

# Outputs
set_output_delay 50 -clock clk [all_outputs]
set_load 2 [all_outputs]
