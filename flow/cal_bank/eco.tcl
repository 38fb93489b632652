# Bank ECO on the routed database

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
source [file join $flow_dir timing.tcl]
source $::env(LAYOUT_HOOKS)
set build $::env(BANK_BUILD)
set_thread_count $bank_threads

read_db $build/5_route.odb
read_bank_scenes {SS FF}
set_asap7_wires
set_dont_use $bank_dont_use
set_wire_rc -clock -layer $bank_clock_layer
set_routing_layers -signal $bank_signal_layers -clock $bank_clock_layers
set block [ord::get_db_block]
set ::clock_tree_built 1
set rules [file join $::asap7_dir rcx_patterns.rules]

# Time the routed bank as it stands
time_extracted $build/eco_before.spef
note_scene_slacks routed

# Take the fillers out so that new cells find room, then repair setup and
# hold on extracted wires, routing each round's changes
remove_fillers
set before [dict get [count_cells $block] total]
repair_routed $bank_eco_setup_margin $bank_hold_margin $rules
stage_note "eco: [expr {[dict get [count_cells $block] total] - $before}] cells added"

# Fill the rows again and mend what the router left
filler_placement $bank_fillers
global_connect
check_placement -verbose
check_routes $build/eco_drc.rpt
set markers [count_drc_markers $build/eco_drc.rpt]
if {$markers} {
    stage_note "eco: $markers router markers before the finish, [mend_routes] after"
    check_routes $build/eco_drc.rpt
}
set markers [count_drc_markers $build/eco_drc.rpt]
set faults [count_wiring_faults]
stage_note "router violations: $markers"
stage_note "wiring faults: $faults"
if {$markers || $faults} { error "eco: $markers router markers and $faults wiring faults are left" }

# Save before extraction, which drops the router's patches
write_db $build/6_eco.odb
write_def $build/6_eco.def.part

time_extracted $build/eco.spef
note_scene_slacks eco
report_scene_timing $build/eco_timing.rpt 20

file rename -force $build/6_eco.def.part $build/6_eco.def
