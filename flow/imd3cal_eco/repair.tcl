# imd3cal ECO repair on placement estimates

source [file join [file dirname [info script]] .. imd3cal common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow imd3cal timing.tcl]
source [file join $root flow imd3cal_eco eco_place.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)

read_db [file join $build_dir 1_join.odb]
read_top_scenes {SS FF}
load_rc
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
read_top_constraints

# Keep every released cell and net as it is, so that repair sizes and
# buffers only the patch and the nets that it joins
set patch [eco::read_names [file join $build_dir 1_join_cells.txt]]
set touched [eco::read_names [file join $build_dir 1_join_nets.txt]]
set masters [eco::masters $block]
eco::hold_released $patch $touched [eco::read_names [file join $build_dir 1_join_held.txt]]
estimate_parasitics -placement
note_scene_slacks joined
eco::note_patch_slacks joined $patch

# Repair slew, load and setup. Hold waits for the extracted routes, since
# the estimates put released ends under the margin that meet it routed.
set before [dict get [count_cells $block] total]
repair_design
estimate_parasitics -placement
repair_eco_setup $setup_margin
stage_note "repair: [expr {[dict get [count_cells $block] total] - $before}] cells added"
eco::free_released

# Place what repair added or resized into free sites
set moved [eco::settle_cells $block $masters $patch $fillers]
stage_note "repair: [llength $moved] cells placed, [llength $eco::removed] more fillers taken out"

# Add to the lists of new cells, fillers taken out and nets touched
set kept [lmap name $patch { if {[$block findInst $name] eq "NULL"} continue; set name }]
set new_cells [lsort -unique [concat $kept [lmap inst $moved { $inst getName }]]]
eco::write_names [file join $build_dir 2_repair_cells.txt] $new_cells
set fillers_taken [concat [eco::read_names [file join $build_dir 1_join_fillers.txt]] $eco::removed]
eco::write_names [file join $build_dir 2_repair_fillers.txt] $fillers_taken
set touched [lsort -unique [concat $touched [eco::cell_nets [lmap name $new_cells { $block findInst $name }]]]]
eco::write_names [file join $build_dir 2_repair_nets.txt] $touched
stage_note "repair: [llength $new_cells] cells added in all, [llength $fillers_taken] fillers taken out, [llength $touched] nets touched"

# Time the repaired top on placement estimates
estimate_parasitics -placement
note_scene_slacks repaired
eco::note_patch_slacks repaired $new_cells
report_scenes [file join $build_dir repair_timing.rpt] 10

save_stage 2_repair
