# imd3cal power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails, the M5 and M6 straps of the bank's grid in the standard-cell
# area, and the M7 to M9 straps over the whole block. The rails reach M7
# through the M5 and M6 straps, since tall stacks from M2 to M7 leave M5
# landings that the deck refuses.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m56_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m56_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Space the V6 cuts, since the default array leaves them closer than the
# deck's 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Space the M8 to M9 cuts apart, since the default array breaks the deck
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M6 supply pins from the M7 straps, with V6 cuts spaced as the deck wants
define_pdn_grid -macro -cells cal_bank -name bank -voltage_domains CORE -halo 0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen
