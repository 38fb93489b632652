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

# rows kept this far from any pin, so that every rail reaches an M5 strap
set pin_row_keepout 1.0

# routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# power grid
set rail_width 0.018
set m56_strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.2
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 25.0
set m9_strap_width 1.6
set m9_strap_pitch 25.0

# placement
set tap_distance 25
set place_density 0.55

# Unit placement: name, register patterns, part of the spine (the root
# box at the centre, the west or east end, the middle, or apb below the north
# channel mouth), and whether the registers are fenced there or only
# reported. A fence keeps every other cell out, and takes its part less those
# of the fences listed above it. The stream input registers and the
# coefficient port's pin registers stand at the ends, right behind their
# pins; their transport copies carry the words to the middle.
set place_regions {
    root {u_gate_control.* u_controller.*} root fence
    apb {u_apb_bridge.*} apb fence
    west_ports {u_writer.tx_data_q* u_writer.tx_valid_q* u_coef_port.coef_valid* u_coef_port.coef_last* u_coef_port.coef_addr* u_coef_port.coef_data*} west fence
    east_ports {u_writer.obs_data_q* u_writer.obs_valid_q*} east fence
    centre {u_crossbar.* u_lag_search.* u_writer.wr_* u_writer.*_spine* u_reader.* u_config.*} middle fence
}
set region_end_span 20.0
set region_middle_span 180.0
set region_root_span 24.0
set region_root_height 18.0

# spare groups: two rows of 16 along the spine, the end columns 8 um in from
# the die edge, so that the pin registers at either end lie within reach
set top_spare_columns 16
set top_spare_end_inset 8.0
set top_spare_flavour R

# clock tree: LVT buffers of the BUFx12 class, priced on M5 as in the bank
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_skew 20
set clock_slew 50

# clock root: trunk buffers from the clk pin to the centre, head buffers of
# the branches, and the delay buffers that bring each branch to the latest
set clock_trunk_buffers 3
set clock_head_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_step 15.0

# repair: 6 ps of hold kept for the flat run of both levels. Repair may size
# the scan flops once they are stitched. SLVT is barred, since repair left
# to itself made 25.8% of the cells SLVT, over the specification's share.
set no_slvt {*_ASAP7_75t_SL}
set layout_dont_use [concat [lsearch -all -inline -not -exact $::asap7_dont_use SDF*_ASAP7_75t_*] $no_slvt]
set hold_margin 6
set setup_margin 5
set eco_setup_margin 8

# fillers
set fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
