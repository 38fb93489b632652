# Bank final database, netlist, parasitics and reports

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
source [file join $flow_dir timing.tcl]
set build $::env(BANK_BUILD)
set_thread_count $bank_threads

read_db $build/6_eco.odb
read_bank_scenes {SS TT FF}
set_asap7_wires
set block [ord::get_db_block]
set ::clock_tree_built 1

# Write the layout and netlist before extraction
write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def.part

# Report the spare groups as the layout now holds them
source [file join $flow_dir .. common spares.tcl]
lassign [write_spare_report bank $block $build/spares.rpt] groups logic largest
stage_note [format "spares: %d groups, %d logic cells within %.1f um of a group" $groups $logic $largest]

# Time every mode and corner on the extracted wires
time_extracted $build/final.spef
note_scene_slacks final
report_scene_timing $build/final_timing.rpt 20
report_clock_arrivals $block $build/final_timing.rpt
stage_note [format "worst clock slew at TT: %.1f ps" [report_clock_slews $block func_TT $build/final_timing.rpt]]

# Count the cells by kind and flavour, fillers aside
set counts [count_cells $block]
set fillers [dict create total 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {^FILLER.*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
        dict incr fillers total
        dict incr fillers $tag
    }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts taps] - [dict get $fillers total]}]
set summary [open $build/final_summary.rpt w]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $summary [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $name \
        [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
puts $summary "cells $cells, flops [dict get $counts flops] (scan [dict get $counts scan]), taps [dict get $counts taps], fillers [dict get $fillers total], macros [dict get $counts macros]"
foreach {tag name} {R RVT L LVT SL SLVT} {
    set count [expr {[dict get $counts $tag] - [dict get $fillers $tag]}]
    puts $summary [format "%s %d (%.1f%%)" $name $count [expr {100.0 * $count / $cells}]]
}
close $summary
report_design_area

# Stop here on what sign-off would refuse
source [file join $flow_dir .. common gate.tcl]
stage_gate cal_bank [file join $flow_dir .. ..] read_bank_constraints $build/final_summary.rpt $build/eco_drc.rpt $build/final_gate.rpt

file rename -force $build/final.def.part $build/final.def
