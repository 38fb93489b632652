# Bank floorplan

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
set build $::env(BANK_BUILD)
set_thread_count $bank_threads

# Read the netlist and constraints
read_asap7_views SS $bank_flavours
read_verilog $::env(BANK_NETLIST)
link_design $bank_top
read_sdc $::env(BANK_SDC)
set_asap7_wires
set block [ord::get_db_block]

# Take the released die and check the scan-inserted area against it
lassign $bank_die_size die_width die_height
set m $bank_core_margin
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
lassign [scan_inserted_area $block] cell_area macro_area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
make_asap7_tracks
stage_note [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
stage_note [format "utilization %.3f, band %.3f to %.3f" $utilization \
    [expr {$bank_utilization - $bank_utilization_tolerance}] [expr {$bank_utilization + $bank_utilization_tolerance}]]
if {abs($utilization - $bank_utilization) > $bank_utilization_tolerance} {
    error "floorplan: utilization $utilization is outside the band around $bank_utilization"
}

# Swap the plain flops for scan flops
set scan_enable [[[$block findBTerm scan_en] getNet] getName]
stage_note "scan flops swapped: [swap_scan_flops $block $scan_enable]"

source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]

# Cut the rows around the macros and place taps
tapcell -distance $bank_tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $bank_macro_halo -halo_width_y $bank_macro_halo

source [file join $flow_dir pdn.tcl]
pdngen

# Stop if a strap crosses an SRAM supply pin without a via
set crossings [macro_pin_crossings_without_via $block]
foreach crossing [lrange $crossings 0 9] { puts "no via: $crossing" }
if {[llength $crossings]} { error "floorplan: [llength $crossings] strap crossings over SRAM supply pins have no via" }
stage_note "every strap crossing over an SRAM supply pin has its via"

# The write pin gate takes its enable from the wr_en pin within the input
# budget, and the tree puts the gate near its root, where its clock comes
# early. The LVT cell's shorter enable setup keeps that path in the budget.
set pin_gate [$block findInst u_write_pin_gate.u_icg]
if {$pin_gate eq "NULL"} { error "floorplan: no write pin gate" }
$pin_gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
stage_note "write pin gate: [[$pin_gate getMaster] getName]"

# Hold the clock gates through the repairs
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
}
if {[llength $gates]} { set_dont_touch [get_cells $gates] }
stage_note "clock gates held: [llength $gates]"

set counts [count_cells $block]
stage_note "instances [dict get $counts total], flops [dict get $counts flops] (scan [dict get $counts scan]), taps [dict get $counts taps], macros [dict get $counts macros]"

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog $build/2_floorplan.v
