# imd3cal placement

source [file join [file dirname [info script]] common.tcl]

# Load the floorplan
read_views
read_db [file join $build_dir 2_floorplan.odb]
read_sdc [file join $root flow constraints imd3cal_func.sdc]
set_dont_use [concat $::asap7_dont_use $no_slvt]
load_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Find the spine from the banks
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [um [$die xMax]]
set spine_low 0.0
set spine_high $die_w
foreach {name row column orient} $bank_slots {
    set box [[$block findInst $name] getBBox]
    if {$row eq "north"} { set spine_high [um [$box yMin]] } else { set spine_low [um [$box yMax]] }
}
puts [format "place: spine %.3f to %.3f um" $spine_low $spine_high]

# Return the box of a part of the spine
proc region_box {part} {
    global die_w spine_low spine_high region_end_span region_middle_span bank_slots north_mouth block
    global region_root_span region_root_height
    set centre [expr {$die_w / 2.0}]
    set middle [expr {($spine_low + $spine_high) / 2.0}]
    switch $part {
        root {
            return [list [expr {$centre - $region_root_span / 2}] [expr {$middle - $region_root_height / 2}] \
                [expr {$centre + $region_root_span / 2}] [expr {$middle + $region_root_height / 2}]]
        }
        west   { return [list 0 $spine_low $region_end_span $spine_high] }
        east   { return [list [expr {$die_w - $region_end_span}] $spine_low $die_w $spine_high] }
        middle { return [list [expr {$centre - $region_middle_span / 2}] $spine_low [expr {$centre + $region_middle_span / 2}] $spine_high] }
        apb {
            set west [[$block findInst [lindex $bank_slots [expr {4 * $north_mouth}]]] getBBox]
            set east [[$block findInst [lindex $bank_slots [expr {4 * ($north_mouth + 1)}]]] getBBox]
            set x0 [expr {[um [$west xMax]] - 8.0}]
            set x1 [expr {[um [$east xMin]] + 8.0}]
            return [list $x0 [expr {($spine_low + $spine_high) / 2}] $x1 $spine_high]
        }
        default { return $part }
    }
}

# Return the cells that match a unit's patterns
proc unit_cells {patterns} {
    set cells {}
    foreach pattern $patterns { lappend cells {*}[get_cells -quiet $pattern] }
    return $cells
}

# Return box a without box b, as up to four boxes
proc box_minus {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} { return [list $a] }
    set pieces {}
    if {$bx0 > $ax0} { lappend pieces [list $ax0 $ay0 $bx0 $ay1] }
    if {$bx1 < $ax1} { lappend pieces [list $bx1 $ay0 $ax1 $ay1] }
    set cx0 [expr {max($ax0, $bx0)}]
    set cx1 [expr {min($ax1, $bx1)}]
    if {$by0 > $ay0} { lappend pieces [list $cx0 $ay0 $cx1 $by0] }
    if {$by1 < $ay1} { lappend pieces [list $cx0 $by1 $cx1 $ay1] }
    return $pieces
}

# Find the cells that drive output ports, since a fence must take them along
set port_cone [dict create]
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
    set cell_name [get_full_name $cell]
    if {$cell_name eq "" || [get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    dict set port_cone $cell_name 1
}

# Give each fence its part less the parts of the fences listed before it
set taken {}
set claimed [dict create]
foreach {name patterns part mode} $place_regions {
    if {$mode ne "fence"} continue
    set box [region_box $part]
    set boxes [list $box]
    foreach other $taken {
        set left {}
        foreach piece $boxes { lappend left {*}[box_minus $piece $other] }
        set boxes $left
    }
    lappend taken $box
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach piece $boxes {
        odb::dbBox_create $region [dbu [lindex $piece 0]] [dbu [lindex $piece 1]] [dbu [lindex $piece 2]] [dbu [lindex $piece 3]]
    }
    set group [odb::dbGroup_create $region $name]
    set cells [unit_cells $patterns]
    if {![llength $cells]} { error "region $name: no cell matches $patterns" }

    # Take the logic in front of the unit's registers along, or the fence
    # would push it out and stretch every path into the unit
    set members [dict create]
    foreach cell $cells { dict set members [get_full_name $cell] 1 }
    set inputs [get_pins -of_objects $cells -filter "direction == input"]
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
        set cell_name [get_full_name $cell]
        if {$cell_name eq "" || [dict exists $members $cell_name]} continue
        if {[get_property $cell is_sequential] || [get_property $cell is_macro]} continue
        dict set members $cell_name 1
    }
    # Take along the cells between the unit's registers and the output ports
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    foreach cell [get_fanout -from $outputs -flat -only_cells] {
        set cell_name [get_full_name $cell]
        if {$cell_name eq "" || [dict exists $members $cell_name]} continue
        if {![dict exists $port_cone $cell_name]} continue
        dict set members $cell_name 1
    }
    foreach cell_name [dict keys $members] {
        if {[dict exists $claimed $cell_name]} continue
        dict set claimed $cell_name $name
        $group addInst [$block findInst $cell_name]
    }
    puts [format "place: region %s fences %d registers and %d cells in all in %d boxes within %.1f %.1f %.1f %.1f" \
        $name [llength $cells] [dict size $members] [llength $boxes] {*}$box]
}

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Stitch the top's flops by location. Chains 0 to 7 run through the banks'
# segments, which the RTL joins from bank 0 to bank 5, and then through the
# top's clk flops, so that every bank pin stays as synthesized. Chain 8 takes
# the pclk flops. The flops go branch by branch, since a hop between two
# branches of the tree needs hold cells for the insertion that they do not
# share.
source [file join $root flow common layout.tcl]
source [file join $root flow common scan_stitch.tcl]
set scan_enable [[[$block findBTerm scan_en] getNet] getName]
set chains {}
for {set i 0} {$i < 8} {incr i} {
    lappend chains [list $i clk "u_bank5/scan_out\[$i\]" "scan_out\[$i\]"]
}
lappend chains [list 8 pclk "scan_in\[8\]" "scan_out\[8\]"]
set lengths [stitch_scan_chains $chains [file join $build_dir scan_chains.txt] \
    -enable $scan_enable -async_ports {rst_n presetn} -by_branch 1]
puts "place: scan chains of $lengths flops"

# Put a buffer between each switching port and its register
set before [dict get [count_cells $block] total]
buffer_ports -inputs -outputs
puts "place: [expr {[dict get [count_cells $block] total] - $before}] port buffers"

# Repair slew and load, with the scan enable freed from its case value so
# that it gets a buffer tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# Repair again on the legal placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# Report where each unit's registers landed
foreach {name patterns part mode} $place_regions {
    set box [region_box $part]
    set cells [unit_cells $patterns]
    if {![llength $cells]} { error "unit $name: no cell matches $patterns" }
    set inside 0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set bbox [[$block findInst [get_full_name $cell]] getBBox]
        set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} { incr inside }
    }
    set count [llength $cells]
    puts [format "place: unit %s, %d registers, centre %.1f %.1f, %.0f%% in its %s part (%s)" \
        $name $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {100.0 * $inside / $count}] $part $mode]
}

# Report placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

save_stage 3_place
