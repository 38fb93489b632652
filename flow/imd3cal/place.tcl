# imd3cal placement

source [file join [file dirname [info script]] common.tcl]

# Load the floorplan
read_views
read_db [file join $build_dir floorplan.odb]
read_sdc [file join $root flow constraints imd3cal_func.sdc]
set_dont_use $::asap7_dont_use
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

# Confine the units that the floorplan puts in place
proc region_box {part} {
    global die_w spine_low spine_high region_span bank_slots north_mouth block
    set centre [expr {$die_w / 2.0}]
    switch $part {
        west   { return [list 0 $spine_low $region_span $spine_high] }
        east   { return [list [expr {$die_w - $region_span}] $spine_low $die_w $spine_high] }
        middle { return [list [expr {$centre - $region_span / 2}] $spine_low [expr {$centre + $region_span / 2}] $spine_high] }
        apb {
            set west [[$block findInst [lindex $bank_slots [expr {4 * $north_mouth}]]] getBBox]
            set east [[$block findInst [lindex $bank_slots [expr {4 * ($north_mouth + 1)}]]] getBBox]
            set x0 [expr {[um [$west xMax]] - 15.0}]
            set x1 [expr {[um [$east xMin]] + 15.0}]
            return [list $x0 [expr {($spine_low + $spine_high) / 2}] $x1 $spine_high]
        }
        default { return $part }
    }
}

foreach {name patterns part} $place_regions {
    set box [region_box $part]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu [lindex $box 0]] [dbu [lindex $box 1]] [dbu [lindex $box 2]] [dbu [lindex $box 3]]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            $group addInst [$block findInst [get_full_name $cell]]
            incr count
        }
    }
    if {$count == 0} { error "region $name: no cell matches $patterns" }
    puts [format "place: region %s holds %d cells in %.1f %.1f %.1f %.1f" $name $count {*}$box]
}

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

save_stage place
