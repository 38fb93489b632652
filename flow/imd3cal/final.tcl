# imd3cal final database, netlist, parasitics and reports

source [file join [file dirname [info script]] common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow common gate.tcl]
source [file join $root flow imd3cal timing.tcl]
source $::env(LAYOUT_HOOKS)

read_db [file join $build_dir 6_eco.odb]
read_top_scenes {SS TT FF}
load_rc
set block [ord::get_db_block]
set ::clock_tree_built 1

# Write the layout and netlist before extraction
write_db [file join $build_dir final.odb]
write_verilog [file join $build_dir final.v]
write_def [file join $build_dir final.def.part]

# Report the spare groups as the layout now holds them
source [file join $root flow common spares.tcl]
lassign [write_spare_report top $block [file join $build_dir spares.rpt]] groups logic largest exempt
stage_note [format "spares: %d groups, %d spine cells within %.1f um of a group, %d cells outside the spine" \
    $groups $logic $largest $exempt]

# Time every mode and corner on the extracted wires
set timing [file join $build_dir final_timing.rpt]
time_extracted [file join $build_dir final.spef]
note_scene_slacks final
report_scenes $timing 20
report_top_clocks $block $timing
lassign [worst_clock_slew func_TT [clock_sink_pins $block]] slew pin
set out [open $timing a]
puts $out [format "\nfunc_TT: worst clock slew %.1f ps at %s" $slew $pin]
close $out
stage_note [format "worst clock slew at TT: %.1f ps at %s" $slew $pin]

# Count the cells by kind and flavour, fillers aside
set counts [count_cells $block]
set fills [dict create total 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {^FILLER.*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
        dict incr fills total
        dict incr fills $tag
    }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts taps] - [dict get $fills total]}]
set summary [file join $build_dir final_summary.rpt]
set out [open $summary w]
foreach name [scene_names] { puts $out [scene_line $name] }
puts $out "cells $cells, flops [dict get $counts flops] (scan [dict get $counts scan]), taps [dict get $counts taps], fillers [dict get $fills total], macros [dict get $counts macros]"
foreach {tag name} {R RVT L LVT SL SLVT} {
    set count [expr {[dict get $counts $tag] - [dict get $fills $tag]}]
    puts $out [format "%s %d (%.1f%%)" $name $count [expr {100.0 * $count / $cells}]]
}
close $out
report_design_area

# Stop here on what sign-off would refuse
stage_gate imd3cal $root read_top_constraints $summary [file join $build_dir eco_drc.rpt] [file join $build_dir final_gate.rpt]

file rename -force [file join $build_dir final.def.part] [file join $build_dir final.def]
