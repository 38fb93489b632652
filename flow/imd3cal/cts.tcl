# imd3cal clock tree and repair

source [file join [file dirname [info script]] common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow imd3cal timing.tcl]
source [file join $root flow imd3cal clock_root.tcl]
source $::env(LAYOUT_HOOKS)

read_db [file join $build_dir 3_spares.odb]
read_top_scenes {SS FF}
load_rc
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set before [dict get [count_cells $block] total]

# Price clock wires on the layer they will take
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

# Lay the trunk from the clk pin to the root at the centre of the spine, and
# give the root gates, with their enable flops, and the free branch a head
# buffer each beside the root. The root and head buffers join the root's
# fence, and the trunk buffers stand along the spine outside it.
set region [$block findRegion root]
if {$region eq "NULL"} { error "cts: no root region" }
set box [lindex [$region getBoundaries] 0]
set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
set heads [build_clock_root $block $centre_x $centre_y $clock_trunk_buffers $clock_root_buffer $clock_head_buffer]
set group [$block findGroup root]
foreach inst [$block getInsts] {
    if {[regexp {^clk_(root|free|head_\d+)$} [$inst getName]]} { $group addInst $inst }
}
detailed_placement
stage_note "clock root: [dict size $heads] branches at [format %.1f $centre_x] [format %.1f $centre_y] um, $clock_trunk_buffers trunk buffers"

# Build a tree on each branch and on pclk
set nets [clock_tree_nets $block $heads]
build_clock_tree $clock_buffers $clock_root_buffer $clock_skew $clock_slew $nets
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# Delay every branch to the latest at SS: the bank gates to the bank's
# insertion behind its clk pin, the others to their registers' mean. The
# second round corrects the first by the delay that each buffer gave.
set latency [branch_latencies $block func_SS SS $heads]
set target [tcl::mathfunc::max {*}[dict values $latency]]
set added [dict create]
foreach round {1 2} {
    dict for {branch time} $latency {
        set step $clock_delay_step
        if {[dict exists $added $branch] && [dict get $added $branch count]} {
            set step [expr {max(4.0, ([dict get $latency $branch] - [dict get $added $branch start]) / [dict get $added $branch count])}]
        }
        set count [expr {int(round(($target - $time) / $step))}]
        if {$count <= 0} continue
        delay_branch $block [dict get $heads $branch] $clock_delay_buffer $count
        if {![dict exists $added $branch]} { dict set added $branch [dict create start $time count 0] }
        dict set added $branch count [expr {[dict get $added $branch count] + $count}]
    }
    detailed_placement
    estimate_parasitics -placement
    set latency [branch_latencies $block func_SS SS $heads]
    set target [tcl::mathfunc::max {*}[dict values $latency]]
}
set out [open [file join $build_dir cts_branches.rpt] w]
dict for {branch time} $latency {
    set count [expr {[dict exists $added $branch] ? [dict get $added $branch count] : 0}]
    puts $out [format "%-40s %6.1f ps, %2d delay buffers" $branch $time $count]
    stage_note [format "branch %s at %.1f ps with %d delay buffers" $branch $time $count]
}
close $out
set clock_cells [expr {[dict get [count_cells $block] total] - $before}]
stage_note "clock tree: $clock_cells cells"

# Time the tree, with the port delays at the registers' mean arrival
read_top_constraints
estimate_parasitics -placement
note_scene_slacks tree
report_scenes [file join $build_dir cts_tree_timing.rpt] 5
report_top_clocks $block [file join $build_dir cts_tree_timing.rpt]

# Repair setup, then hold with the margin for flat timing. Only the ends
# that miss the margin get hold cells, since padding the rest took 2,800 cells
# that no end needed.
repair_setup_and_missed_hold $setup_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set repaired [expr {[dict get [count_cells $block] total] - $before - $clock_cells}]
stage_note "repair: $repaired cells added"
note_scene_slacks repaired

# Report the tree and timing
report_scenes [file join $build_dir cts_timing.rpt] 20
report_clock_skew > [file join $build_dir cts_skew.rpt]
report_top_clocks $block [file join $build_dir cts_skew.rpt]
report_design_area

save_stage 4_cts
