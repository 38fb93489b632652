# imd3cal layout settings

# die and bank array
set die_aspect 1.5

# Keep no margin between banks and die edge. At 3:2 each um of margin costs
# the spine two thirds of an um, and the bank's shape leaves none to spare.
set core_margin 0.0
set channel_max 12.0
set spine_min 45.0
set macro_step_x 0.432
set bank_halo 2.16

# bank slots: instance, row, column from the west, orientation
set bank_slots {
    u_bank0 north 0 R0
    u_bank1 north 1 R0
    u_bank2 north 2 R0
    u_bank3 south 2 R180
    u_bank4 south 1 R180
    u_bank5 south 0 R180
}

# The north pins enter through the channel between columns 1 and 2, the scan
# pins through the one between columns 0 and 1 on the south side.
set north_mouth 1
set south_mouth 0

# pin edges: edge, layer, pitch, port patterns in order along the edge
# West and east run north to south, north and south west to east.
set pin_edges {
    west  M4 0.144 {tx_valid tx_data[*] coef_valid coef_last coef_addr[*] coef_data[*] clk rst_n}
    east  M4 0.144 {obs_valid obs_data[*]}
    north M5 0.096 {apb_* pclk presetn irq}
    south M5 0.144 {scan_in[*] scan_out[*] scan_en test_mode}
}

# routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# power grid
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 25.0
set m9_strap_width 1.6
set m9_strap_pitch 25.0

# placement
set tap_distance 25
set place_density 0.55

# Unit placement: name, register patterns, part of the spine (west or east
# end, middle, or apb below the north channel mouth), and whether the
# registers are fenced there or only reported. A fence keeps every other cell
# out, and takes its part less those of the fences listed above it. The input
# registers are only reported, because fencing them at the ends cost 90 ps of
# setup at placement.
set place_regions {
    apb {u_apb_bridge.*} apb fence
    centre {u_crossbar.* u_lag_search.* u_controller.* u_gate_control.* u_writer.wr_* u_reader.* u_config.*} middle fence
    west_inputs {u_writer.tx_data_q* u_writer.tx_valid_q* u_coef_port.*} west report
    east_inputs {u_writer.obs_data_q* u_writer.obs_valid_q*} east report
}
set region_end_span 20.0
set region_middle_span 180.0
