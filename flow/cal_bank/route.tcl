# Bank routing

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
source [file join $flow_dir timing.tcl]
source $::env(LAYOUT_HOOKS)
set build $::env(BANK_BUILD)
set_thread_count $bank_threads

read_db $build/4_cts.odb
read_bank_scenes {SS FF}
set_asap7_wires
set_dont_use $bank_dont_use
set_wire_rc -clock -layer $bank_clock_layer
set block [ord::get_db_block]
set ::clock_tree_built 1

# Route on the grid, with no overflow allowed
set_routing_layers -signal $bank_signal_layers -clock $bank_clock_layers
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_bank_constraints
estimate_parasitics -global_routing
note_scene_slacks "global route"

# Repair what the routes cost, and route the changes
set before [dict get [count_cells $block] total]
global_route -start_incremental
repair_timing -setup -hold -setup_margin $bank_setup_margin -hold_margin $bank_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
stage_note "repair on global routes: [expr {[dict get [count_cells $block] total] - $before}] cells added"
note_scene_slacks "repaired"

# Route in detail and count what the router leaves
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Fill every gap in the rows
filler_placement $bank_fillers
global_connect
check_placement -verbose
check_routes $build/route_drc.rpt
stage_note "router violations: [count_drc_markers $build/route_drc.rpt]"
stage_note "wiring faults: [count_wiring_faults]"

# Save the routes before extraction, which drops the router's patches.
# The DEF takes its name once the reports are written.
write_db $build/5_route.odb
write_def $build/5_route.def.part

# Time the routed bank on extracted wires
time_extracted $build/route.spef
note_scene_slacks routed
report_scene_timing $build/route_timing.rpt 20
report_clock_arrivals $block $build/route_timing.rpt

file rename -force $build/5_route.def.part $build/5_route.def
