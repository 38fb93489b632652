# imd3cal metal-only ECO on the release 1.3 top

source [file join [file dirname [info script]] .. imd3cal common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow imd3cal timing.tcl]
source [file join $root flow imd3cal_eco netlist_edit.tcl]
source [file join $root flow imd3cal_eco arrangement.tcl]
source $::env(LAYOUT_HOOKS)

read_db $::env(ECO_START)
read_top_scenes {SS FF}
load_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
read_top_constraints
puts "stage: arrangement $arrangement"

# Time the release 1.3 top on its own parasitics first
read_spef $::env(ECO_START_SPEF)
read_top_constraints
note_scene_slacks before
set before_paths [file join $build_dir edit_before.rpt]
set out [open $before_paths w]
foreach name [scene_names] { puts $out [scene_line $name] }
close $out
foreach pin {remap16210/A _44544_/A _64965_/B1 _64291_/A2 _64291_/A3 _64270_/A1 _64270_/B1} {
    foreach {scene side} {func_SS max func_FF min} {
        set out [open $before_paths a]
        puts $out "\n$pin, $scene, [expr {$side eq "max" ? "setup" : "hold"}]"
        close $out
        report_checks -through [get_pins $pin] -path_delay $side -scenes $scene -format end -digits 1 >> $before_paths
    }
}

# Record every cell as it stands, to hold the edit to metal alone
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Trace each released net into its cones and stop unless the pins found are
# exactly those expected
set moves {}
foreach entry $entries {
    lassign $entry label flops driver expected kind target
    set net [eco_driven_net $block $driver]
    set found [eco_cone_entries $net [eco_d_cone $block $flops]]
    puts "stage: trace $label: [$net getName] from $driver enters at $found"
    if {$found ne [lsort $expected]} {
        error "eco: $label: [$net getName] enters the cones at {$found}, not at {[lsort $expected]}"
    }
    lappend moves [list $kind $target]
}

# Take the spares, so that no released cell is touched
set taken {}
foreach gate $gates {
    lassign $gate name inputs output
    set inst [eco_take_spare $block $name]
    $inst setDoNotTouch 0
    lappend taken $inst
}

# Free the tie nets of the groups taken for the edit
set tie_nets {}
foreach inst $taken {
    regexp {^(spare_top_\d+_\d+)_} [$inst getName] -> group
    set net [$block findNet ${group}_tie]
    if {$net eq "NULL"} { error "eco: group $group has no tie net" }
    if {$net ni $tie_nets} { lappend tie_nets $net }
}
foreach net $tie_nets { $net setDoNotTouch 0 }

# Connect the spares and move the pins. The global router keeps its guides
# in an incremental session, and the touched nets lose their old wires.
global_route -start_incremental
set touched [dict create]
foreach gate $gates {
    lassign $gate name inputs output
    set inst [$block findInst $name]
    dict for {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
        if {$source eq "tie"} {
            if {![string match *_tie [[$iterm getNet] getName]]} { error "eco: $name/$pin is not on its group's tie net" }
            continue
        }
        if {[string match eco_* $source]} {
            eco_move $iterm [eco_new_net $block $source] touched
        } else {
            eco_move $iterm [eco_driven_net $block $source] touched
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { eco_move $iterm [eco_new_net $block $output] touched }
    }
}
foreach entry $entries move $moves {
    lassign $entry label flops driver expected
    lassign $move kind target
    if {$kind eq "net"} {
        if {[lsort [dict keys $target]] ne [lsort $expected]} { error "eco: $label: the pins moved are not those traced" }
        dict for {pin name} $target { eco_move [eco_iterm $block $pin] [eco_new_net $block $name] touched }
    } else {
        foreach {pin partner} $target {
            set iterm [eco_iterm $block $pin]
            set other [[[$iterm getInst] findITerm $partner] getNet]
            eco_move $iterm $other touched
        }
    }
}
foreach inst $taken { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# Every input of a taken spare must now be driven
foreach inst $taken {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[$iterm getNet] eq "NULL"} { error "eco: [eco_pin_name $iterm] is open" }
    }
}

# Route the touched nets around the wires that stay
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set markers_report [file join $build_dir edit_drc.rpt]
detailed_route -output_drc $markers_report -verbose 1
check_routes $markers_report
stage_note "router violations: [count_drc_markers $markers_report]"
stage_note "wiring faults: [count_wiring_faults]"

# Hold the edit to metal: the same cells, masters and places
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        puts "stage: cell $name added"
        incr changed
    } elseif {[dict get $cells_before $name] ne $now} {
        puts "stage: cell $name changed from {[dict get $cells_before $name]} to {$now}"
        incr changed
    }
}
if {$changed || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "eco: $changed cells added, moved or resized, [expr {[dict size $cells_before] - [llength [$block getInsts]]}] removed"
}
stage_note "cells: [dict size $cells_before], none added, removed, moved or resized"

# List the spares taken and the nets touched
set out [open [file join $build_dir taken_spares.txt] w]
foreach inst $taken {
    regexp {^(spare_top_\d+_\d+)_} [$inst getName] -> group
    puts $out "cell [$inst getName] [[$inst getMaster] getName] group $group"
}
close $out
set out [open [file join $build_dir changed_nets.txt] w]
foreach name [lsort [dict keys $touched]] { puts $out $name }
close $out
stage_note "edit: [llength $taken] spares taken, [dict size $touched] nets touched"

save_stage 1_edit

# Time the edit on extracted wires, with the worst paths through each new net
time_extracted [file join $build_dir edit.spef]
note_scene_slacks edit
set paths [file join $build_dir edit_paths.rpt]
set out [open $paths w]
foreach name [scene_names] { puts $out [scene_line $name] }
foreach name [lsort [dict keys $touched]] {
    if {![string match eco_* $name]} continue
    foreach {scene side} {func_SS max func_FF min shift_SS max shift_FF min} {
        puts $out "\n$name, $scene, [expr {$side eq "max" ? "setup" : "hold"}]"
        close $out
        report_checks -through [get_nets $name] -path_delay $side -scenes $scene -format end -digits 1 >> $paths
        set out [open $paths a]
    }
}
close $out
foreach name {eco_not_counting eco_abandon eco_not_full eco_status5 eco_status5_mask} {
    if {[$block findNet $name] eq "NULL"} continue
    foreach {scene side} {func_SS max func_FF min} {
        report_checks -through [get_nets $name] -path_delay $side -scenes $scene -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 >> $paths
    }
}
foreach flops [list $counter_flops [list $read_bit4 $read_bit5]] {
    foreach flop $flops {
        report_checks -to [get_pins $flop/D] -path_delay max -scenes func_SS -format end -digits 1 >> $paths
    }
}
