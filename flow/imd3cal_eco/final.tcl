# imd3cal ECO final database, netlist, parasitics and reports

source [file join [file dirname [info script]] .. imd3cal common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow common gate.tcl]
source [file join $root flow common spares.tcl]
source [file join $root flow imd3cal timing.tcl]
source $::env(LAYOUT_HOOKS)

read_db [file join $build_dir 1_edit.odb]
read_top_scenes {SS TT FF}
load_rc
set block [ord::get_db_block]
set ::clock_tree_built 1

# Write the layout and netlist before extraction
write_db [file join $build_dir final.odb]
write_verilog [file join $build_dir final.v]
write_def [file join $build_dir final.def.part]

# Report the spare groups with the spares now taken
lassign [write_spare_report top $block [file join $build_dir spares.rpt]] groups logic largest exempt
stage_note [format "spares: %d groups, %d spine cells within %.1f um of a group, %d cells outside the spine" \
    $groups $logic $largest $exempt]

# Time every mode and corner on the extracted wires
set timing [file join $build_dir final_timing.rpt]
time_extracted [file join $build_dir final.spef]
note_scene_slacks final
report_scenes $timing 20
report_top_clocks $block $timing

# Count the cells by kind and flavour, fillers aside
set counts [count_cells $block]
set fills 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { incr fills }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts taps] - $fills}]
set summary [file join $build_dir final_summary.rpt]
set out [open $summary w]
foreach name [scene_names] { puts $out [scene_line $name] }
puts $out "cells $cells, flops [dict get $counts flops] (scan [dict get $counts scan]), taps [dict get $counts taps], fillers $fills, macros [dict get $counts macros]"
close $out

# Stop here on what sign-off would refuse
stage_gate imd3cal $root read_top_constraints $summary [file join $build_dir edit_drc.rpt] [file join $build_dir final_gate.rpt]

file rename -force [file join $build_dir final.def.part] [file join $build_dir final.def]
