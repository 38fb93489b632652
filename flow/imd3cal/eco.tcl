# imd3cal ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow imd3cal timing.tcl]
source $::env(LAYOUT_HOOKS)

read_db [file join $build_dir 5_route.odb]
read_top_scenes {SS FF}
load_rc
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
set rules [file join $::asap7_dir rcx_patterns.rules]

# Time the routed top as it stands
time_extracted [file join $build_dir eco_before.spef]
note_scene_slacks routed

# Take the fillers out so that new cells find room, then repair setup and
# hold on extracted wires, routing each round's changes
remove_fillers
set before [dict get [count_cells $block] total]
repair_routed $eco_setup_margin $hold_margin $rules 1
stage_note "eco: [expr {[dict get [count_cells $block] total] - $before}] cells added"

# Fill the rows again and mend what the router left
filler_placement $fillers
global_connect
check_placement -verbose
set markers_report [file join $build_dir eco_drc.rpt]
check_routes $markers_report
set markers [count_drc_markers $markers_report]
if {$markers} {
    stage_note "eco: $markers router markers before the finish, [mend_routes] after"
    check_routes $markers_report
}
stage_note "router violations: [count_drc_markers $markers_report]"
stage_note "wiring faults: [count_wiring_faults]"

# Save before extraction, which drops the router's patches
write_db [file join $build_dir 6_eco.odb]
write_def [file join $build_dir 6_eco.def.part]

time_extracted [file join $build_dir eco.spef]
note_scene_slacks eco
report_scenes [file join $build_dir eco_timing.rpt] 20

file rename -force [file join $build_dir 6_eco.def.part] [file join $build_dir 6_eco.def]
