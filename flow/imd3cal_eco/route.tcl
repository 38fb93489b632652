# imd3cal ECO routing

source [file join [file dirname [info script]] .. imd3cal common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow imd3cal timing.tcl]
source [file join $root flow imd3cal_eco eco_place.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)

read_db [file join $build_dir 2_repair.odb]
read_top_scenes {SS FF}
load_rc
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
read_top_constraints

# Route the touched nets around the released wires
set new_cells [eco::read_names [file join $build_dir 2_repair_cells.txt]]
set touched [eco::read_names [file join $build_dir 2_repair_nets.txt]]
set fillers_taken [eco::read_names [file join $build_dir 2_repair_fillers.txt]]
set held [eco::read_names [file join $build_dir 1_join_held.txt]]
set markers_report [file join $build_dir route_drc.rpt]
set count [eco::route_nets $block $touched $markers_report]
stage_note "route: $count nets routed, [count_drc_markers $markers_report] router violations"
time_extracted [file join $build_dir route.spef]
note_scene_slacks routed
eco::note_patch_slacks routed $new_cells

# Repair on extracted wires and route what changed, until the new logic
# meets the margins or a round gains under half a picosecond. The new cells
# are sized and buffered first. Where setup still misses, released cells
# may take another size in place.
set setup [lindex [eco::worst_through $new_cells max func_SS] 0]
set hold [lindex [eco::worst_through $new_cells min func_FF] 0]
set resized {}
for {set round 1} {$round <= 8 && ($setup < $setup_margin || $hold < $hold_margin)} {incr round} {
    set masters [eco::masters $block]
    eco::hold_released $new_cells $touched $held
    if {$setup < $setup_margin} { repair_eco_setup $setup_margin }
    if {$hold < $hold_margin} { repair_eco_hold $hold_margin }
    eco::free_released
    set sized {}
    if {[lindex [eco::worst_through $new_cells max func_SS] 0] < $setup_margin} {
        set_dont_touch [get_nets $held]
        repair_eco_size $setup_margin
        unset_dont_touch [get_nets $held]
        set sized [eco::fit_resized $block $masters $new_cells $fillers]
        lappend resized {*}[lmap inst $sized { $inst getName }]
    }

    set moved [eco::settle_cells $block $masters $new_cells $fillers]
    set new_cells [lmap name $new_cells { if {[$block findInst $name] eq "NULL"} continue; set name }]
    set new_cells [lsort -unique [concat $new_cells [lmap inst $moved { $inst getName }]]]
    set changed [eco::cell_nets [concat $moved $sized]]
    set touched [lsort -unique [concat $touched $changed]]
    lappend fillers_taken {*}$eco::removed
    set eco::removed {}
    set count [eco::route_nets $block $changed $markers_report]
    stage_note "route: round $round placed [llength $moved] cells, sized [llength $sized] released cells and routed $count nets, [count_drc_markers $markers_report] router violations"

    time_extracted [file join $build_dir route.spef]
    note_scene_slacks "round $round"
    eco::note_patch_slacks "round $round" $new_cells
    set last_setup $setup
    set last_hold $hold
    set setup [lindex [eco::worst_through $new_cells max func_SS] 0]
    set hold [lindex [eco::worst_through $new_cells min func_FF] 0]
    if {$setup < $last_setup + 0.5 && $hold < $last_hold + 0.5} {
        stage_note "route: round $round gained nothing, repair stops"
        break
    }
}

# Fill the gaps that the new cells left. The new fillers take a name of their
# own, since the default names repeat those of the fillers taken out.
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement -verbose
check_routes $markers_report
stage_note "router violations: [count_drc_markers $markers_report]"
stage_note "wiring faults: [count_wiring_faults]"

eco::write_names [file join $build_dir 3_route_cells.txt] $new_cells
eco::write_names [file join $build_dir 3_route_nets.txt] $touched
eco::write_names [file join $build_dir 3_route_fillers.txt] $fillers_taken
eco::write_names [file join $build_dir 3_route_resized.txt] [lsort -unique $resized]
stage_note "route: [llength $new_cells] cells added, [llength $fillers_taken] fillers taken out, [llength $touched] nets touched"

save_stage 3_route
