# imd3cal ECO final database, netlist, parasitics and reports

source [file join [file dirname [info script]] .. imd3cal common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow imd3cal timing.tcl]
source [file join $root flow imd3cal_eco eco_place.tcl]
source $::env(LAYOUT_HOOKS)

read_db [file join $build_dir 3_route.odb]
read_top_scenes {SS TT FF}
load_rc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_top_constraints

# Write the layout and netlist before extraction
write_db [file join $build_dir final.odb]
write_verilog [file join $build_dir final.v]
write_def [file join $build_dir final.def.part]

# Time every mode and corner on the extracted wires
set timing [file join $build_dir final_timing.rpt]
time_extracted [file join $build_dir final.spef]
note_scene_slacks final
report_scenes $timing 20

# Report the worst paths through the new logic
set new_cells [eco::read_names [file join $build_dir 3_route_cells.txt]]
eco::note_patch_slacks final $new_cells
set out [open $timing a]
puts $out "\nworst paths through the [llength $new_cells] new cells"
close $out
set pins [get_pins -of_objects [get_cells $new_cells]]
foreach {side scene} {max func_SS min func_FF} {
    report_checks -through $pins -path_delay $side -scenes $scene -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $timing
}

# Count the new cells by kind
set hold 0
set buffers 0
set flops 0
foreach name $new_cells {
    set master [[[$block findInst $name] getMaster] getName]
    if {[string match hold* $name]} {
        incr hold
    } elseif {[regexp {^(BUF|HB)} $master]} {
        incr buffers
    } elseif {[string match SDF* $master]} {
        incr flops
    }
}
set summary [file join $build_dir final_summary.rpt]
set out [open $summary w]
foreach name [scene_names] { puts $out [scene_line $name] }
foreach {side scene} {max func_SS min func_FF} {
    lassign [eco::worst_through $new_cells $side $scene] slack from to
    puts $out [format "new logic %s %s %.1f ps, %s to %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack $from $to]
}
puts $out "new cells [llength $new_cells]: $flops scan flops, $hold hold cells, $buffers other buffers"
puts $out "released cells sized in place [llength [eco::read_names [file join $build_dir 3_route_resized.txt]]]"
puts $out "fillers taken out [llength [eco::read_names [file join $build_dir 3_route_fillers.txt]]]"
puts $out "nets routed by the ECO [llength [eco::read_names [file join $build_dir 3_route_nets.txt]]]"
close $out
report_design_area

file rename -force [file join $build_dir final.def.part] [file join $build_dir final.def]
