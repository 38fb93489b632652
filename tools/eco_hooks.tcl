# Layout tool hooks of the ECO stage

# Repair setup on the new logic alone: no cell moves, no change of the clock
# tree and no placing again, which would touch released cells
proc repair_eco_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again
}

# Repair hold at the ends that miss the margin, under the same bounds
proc repair_eco_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp -skip_placing_again
}

# Repair setup by sizing and buffering alone: cells take another size in
# place, no logic is rebuilt and no buffer is taken out
proc repair_eco_size {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again \
        -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
}
