# Bank layout settings

source [file join [file dirname [file normalize [info script]]] .. common asap7.tcl]

set bank_top cal_bank
if {[info exists ::env(BANK_VT)] && $::env(BANK_VT) ne ""} {
    set bank_flavours $::env(BANK_VT)
} else {
    set bank_flavours {RVT LVT}
}
set bank_threads 4

# floorplan
# The die is the released bank's. Sized from the cell area instead, one row
# more or less would move the spine below its width or the die off its goal.
set bank_die_size {129.276 114.750}
set bank_core_margin 1.08
set bank_utilization 0.62
set bank_utilization_tolerance 0.015
set bank_site_width 0.054
set bank_row_height 0.27
set bank_tap_distance 25

# macros
set bank_macro_halo 2.0
set bank_macro_channel 1.0

# pins
set bank_pin_layer M5
set bank_pin_pitch 0.144
# one M5 track wide, which the layer's width table allows; the 0.048 um
# pins of the placed bank gave a width and a minimum area marker each
set bank_pin_size {0.024 0.5}

# power grid
set bank_rail_pitch 0.54
set bank_strap_pitch 5.4
# M5 straps start 0.2 um into the core. At 0.3 the VDD strap by the inner
# edge of each mirrored SRAM overhung the end of its M4 pins and got no via.
set bank_strap_offset 0.200

# placement
set bank_place_density 0.70

# scan chains, one for each scan_in and scan_out bit, all on clk
set bank_chains 8

# spare groups: four columns by five rows over the lane area, and one in
# each side gap. The gates take the flavour of most of the bank's cells.
set bank_spare_columns 4
set bank_spare_rows 5
set bank_spare_flavour L

# clock tree: LVT buffers of the BUFx12 class, priced on M5
set bank_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set bank_clock_root BUFx12f_ASAP7_75t_L
set bank_clock_layer M5
set bank_clock_skew 20
set bank_clock_slew 50

# repair: hold margin kept for the flat timing of both levels. Once the
# flops are swapped, repair may size the scan flops and change their flavour.
set bank_dont_use [lsearch -all -inline -not -exact $::asap7_dont_use SDF*_ASAP7_75t_*]
set bank_hold_margin 6
set bank_setup_margin 5
set bank_eco_setup_margin 3

# routing
set bank_signal_layers M2-M6
set bank_clock_layers M4-M6
set bank_fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
