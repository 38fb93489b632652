# Bank clock tree and repair

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
source [file join $flow_dir timing.tcl]
source $::env(LAYOUT_HOOKS)
set build $::env(BANK_BUILD)
set_thread_count $bank_threads

read_db $build/3_spares.odb
read_bank_scenes {SS FF}
set_asap7_wires
set_dont_use $bank_dont_use
set block [ord::get_db_block]
set before [dict get [count_cells $block] total]

# Price clock wires on the layer they will take
set_wire_rc -clock -layer $bank_clock_layer
set_routing_layers -signal $bank_signal_layers -clock $bank_clock_layers
estimate_parasitics -placement

# Build the tree from clk through both gates to the flops and SRAMs. The
# SRAMs are the only sinks of the write gate, so their branch is balanced
# against the register tree like any gated branch.
build_clock_tree $bank_clock_buffers $bank_clock_root $bank_clock_skew $bank_clock_slew
set clock_cells [expr {[dict get [count_cells $block] total] - $before}]
stage_note "clock tree: $clock_cells cells"

# Time the tree, with the port delays at the registers' mean arrival
set ::clock_tree_built 1
read_bank_constraints
estimate_parasitics -placement
note_scene_slacks tree

# Repair setup, then hold with the margin for flat timing
repair_timing -setup -hold -setup_margin $bank_setup_margin -hold_margin $bank_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set repaired [expr {[dict get [count_cells $block] total] - $before - $clock_cells}]
stage_note "repair: $repaired cells added"
note_scene_slacks repaired

# Report the tree and timing
report_scene_timing $build/cts_timing.rpt 20
report_clock_skew > $build/cts_skew.rpt
report_clock_arrivals $block $build/cts_skew.rpt
report_design_area

write_db $build/4_cts.odb
write_def $build/4_cts.def
