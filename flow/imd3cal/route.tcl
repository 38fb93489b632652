# imd3cal routing

source [file join [file dirname [info script]] common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow imd3cal timing.tcl]
source $::env(LAYOUT_HOOKS)

read_db [file join $build_dir 4_cts.odb]
read_top_scenes {SS FF}
load_rc
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
read_top_constraints

# Route on the grid, with no overflow allowed
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set congestion [file join $build_dir route_congestion.rpt]
global_route -congestion_report_file $congestion -verbose
write_guides [file join $build_dir route.guide]
estimate_parasitics -global_routing
note_scene_slacks "global route"

# Repair what the routes cost, and route the changes
set before [dict get [count_cells $block] total]
global_route -start_incremental
repair_setup_and_missed_hold $setup_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
stage_note "repair on global routes: [expr {[dict get [count_cells $block] total] - $before}] cells added"
note_scene_slacks repaired

# Route in detail and count what the router leaves
set markers_report [file join $build_dir route_drc.rpt]
detailed_route -output_drc $markers_report -verbose 1

# Fill every gap in the rows
filler_placement $fillers
global_connect
check_placement -verbose
check_routes $markers_report
stage_note "router violations: [count_drc_markers $markers_report]"
stage_note "wiring faults: [count_wiring_faults]"

# Save the routes before extraction, which drops the router's patches.
# The DEF takes its name once the reports are written.
write_db [file join $build_dir 5_route.odb]
write_def [file join $build_dir 5_route.def.part]

# Time the routed top on extracted wires
time_extracted [file join $build_dir route.spef]
note_scene_slacks routed
report_scenes [file join $build_dir route_timing.rpt] 20
report_top_clocks $block [file join $build_dir route_timing.rpt]

file rename -force [file join $build_dir 5_route.def.part] [file join $build_dir 5_route.def]
