# Bank placement and first repair

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
source [file join $flow_dir .. common scan_stitch.tcl]
source [file join $flow_dir scan_ends.tcl]
set build $::env(BANK_BUILD)
set_thread_count $bank_threads

read_db $build/2_floorplan.odb
read_asap7_liberty SS $bank_flavours
read_sdc $::env(BANK_SDC)
set_asap7_wires
set_dont_use $bank_dont_use
set block [ord::get_db_block]

# Place for timing under ideal clocks
global_placement -timing_driven -density $bank_place_density
estimate_parasitics -placement
stage_note [format "global placement: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Stitch the scan chains by location
set scan_enable [[[$block findBTerm scan_en] getNet] getName]
set chains {}
for {set i 0} {$i < $bank_chains} {incr i} {
    lappend chains [list $i clk "scan_in\[$i\]" "scan_out\[$i\]"]
}
set lengths [stitch_scan_chains $chains $build/scan_chains.txt -enable $scan_enable]
stage_note "scan chains: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# End each chain beside its output. A chain end placed far from the pins
# cannot reach scan_out within the functional output budget.
set outputs [lmap chain $chains { lindex $chain 3 }]
foreach move [end_chains_near_outputs $block $build/scan_chains.txt $outputs] {
    lassign $move chain flop from distance
    stage_note [format "chain %d ends on %s from chain %d, %.1f um from its output" $chain $flop $from $distance]
}

# Put a buffer between each switching port and its logic, as the reset
# gates behind some input pins would otherwise meet the port bare
set before [dict get [count_cells $block] total]
buffer_ports -inputs -outputs
stage_note "port buffers: [expr {[dict get [count_cells $block] total] - $before}]"

# Repair slew and load. The scan enable is freed from its case value for
# this step alone, so that it gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
stage_note [format "repair_design: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_note [format "placed: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Report timing, design rules and congestion
report_stage_timing $build/place_timing.rpt 50
set counts [count_cells $block]
set cells [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts taps]}]
set summary [open $build/place_summary.rpt w]
puts $summary [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary "cells $cells, flops [dict get $counts flops] (scan [dict get $counts scan]), taps [dict get $counts taps], macros [dict get $counts macros]"
foreach {tag name} {R RVT L LVT SL SLVT} {
    puts $summary [format "%s %d (%.1f%%)" $name [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $cells}]]
}
close $summary
report_design_area
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $build/place_congestion.rpt -allow_congestion -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
