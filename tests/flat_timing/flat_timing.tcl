# Flat timing of the top and its six banks

source [file join [file dirname [file normalize [info script]]] .. .. flow common asap7.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing: $name is not set" }
    return $::env($name)
}

proc need_file {file} {
    if {![file exists $file] || [file size $file] == 0} { error "flat_timing: $file is missing or empty" }
    return $file
}

set mode [need_env FLAT_MODE]
set corner [need_env FLAT_CORNER]
set sdc [need_file [need_env FLAT_SDC]]
set top_netlist [need_file [need_env FLAT_TOP_NETLIST]]
set bank_netlist [need_file [need_env FLAT_BANK_NETLIST]]
set top_spef [need_file [need_env FLAT_TOP_SPEF]]
set bank_spef [need_file [need_env FLAT_BANK_SPEF]]
set path_count [need_env FLAT_PATHS]
set_thread_count [need_env FLAT_THREADS]
set tag ${mode}_$corner
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5}

# Time clocks through the tree once both levels have one
proc parasitics_note {spef} {
    if {![file exists $spef.source]} { return [list "extracted by sign-off" "clock tree built"] }
    set channel [open $spef.source]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $lines] != 2 || ![string match "clock tree *" [lindex $lines 1]]} {
        error "flat_timing: unparsed note $spef.source"
    }
    return $lines
}
lassign [parasitics_note $top_spef] top_source top_tree
lassign [parasitics_note $bank_spef] bank_source bank_tree
set clocks ideal
if {$top_tree eq "clock tree built" && $bank_tree eq "clock tree built"} { set clocks propagated }
puts "flat: mode $mode, corner $corner, $clocks clocks"
puts "flat: top $top_tree, bank $bank_tree"
puts "flat: top parasitics $top_source, bank parasitics $bank_source"

# Read one corner of the kit and the SRAM, never the bank's timing view
foreach lib [asap7_liberty $corner {RVT LVT SLVT}] { read_liberty $lib }
read_liberty [asap7_macro_liberty fakeram_256x64]

# Link the top with the banks as netlists
read_verilog $top_netlist
read_verilog $bank_netlist
link_design imd3cal
foreach bank $banks {
    set inside [llength [get_cells -quiet $bank/*]]
    if {$inside == 0} { error "flat_timing: $bank has no cells, so it was not linked to the bank netlist" }
    puts "flat: $bank linked with $inside cells at its first level"
}
set rams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $rams] != 24} { error "flat_timing: found [llength $rams] SRAMs, expected 24" }

# Annotate the top, then each bank instance
read_spef $top_spef
foreach bank $banks { read_spef -path $bank $bank_spef }
puts "flat: parasitics [file tail $top_spef] at the top, [file tail $bank_spef] in each bank"

# Load the mode's constraints
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# Count the loaded drivers without parasitics. Drivers of unloaded nets
# (spare adder outputs, unread SRAM bits, ignored ports) have none to carry.
proc driver_loads {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set port [get_ports -quiet $name]
        if {![llength $port]} { error "flat_timing: driver $name is neither a pin nor a port" }
        set net [get_nets -quiet -of_objects $port]
    }
    if {![llength $net]} { return 0 }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lists [dict create unannotated {} partial {}]
set counts [dict create]
set list ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
        set list unannotated
        dict set counts unannotated $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
        set list partial
        dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $list ne ""} {
        dict lappend lists $list $name
    } elseif {[string trim $line] ne ""} {
        error "flat_timing: unparsed annotation line: $line"
    }
}
foreach list {unannotated partial} {
    if {![dict exists $counts $list] || [dict get $counts $list] != [llength [dict get $lists $list]]} {
        error "flat_timing: the $list driver list of report_parasitic_annotation could not be read"
    }
}
# Leave out tie cells and cells fed only by them, whose nets never switch
proc tie_cell {cell} { string match TIE* [get_property $cell ref_name] }

proc constant_driver {name} {
    set cell [get_cells -quiet [file dirname $name]]
    if {![llength $cell]} { return 0 }
    if {[tie_cell $cell]} { return 1 }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![llength $inputs]} { return 0 }
    foreach input $inputs {
        set net [get_nets -quiet -of_objects $input]
        if {![llength $net]} { return 0 }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $drivers] != 1 || ![tie_cell [get_cells -of_objects $drivers]]} { return 0 }
    }
    return 1
}

set loaded_bare {}
set constant 0
foreach name [dict get $lists unannotated] {
    if {[driver_loads $name] == 0} continue
    if {[constant_driver $name]} { incr constant; continue }
    lappend loaded_bare $name
}
set loaded_partial {}
foreach name [dict get $lists partial] {
    if {[constant_driver $name]} { incr constant; continue }
    lappend loaded_partial $name
}
puts "flat: [dict get $counts unannotated] drivers without parasitics and [dict get $counts partial] partly annotated"
puts "flat: $constant of them drive constant nets, [llength $loaded_bare] drive switching loads bare, [llength $loaded_partial] in part"
set listed [concat $loaded_bare $loaded_partial]
foreach name [lrange $listed 0 19] { puts "unannotated $name" }
if {[llength $listed] > 20} { puts "unannotated and [expr {[llength $listed] - 20}] more" }
set unannotated [expr {[llength $loaded_bare] + [llength $loaded_partial]}]
puts "FIGURE flat_unannotated_loaded_drivers_$tag $unannotated"

# Report the whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "FIGURE flat_setup_slack_ps_%s %.1f" $tag $setup]
puts [format "FIGURE flat_hold_slack_ps_%s %.1f" $tag $hold]
puts [format "FIGURE flat_setup_tns_ps_%s %.1f" $tag $setup_tns]
puts [format "FIGURE flat_hold_tns_ps_%s %.1f" $tag $hold_tns]

# Find the worst paths, all of them or those through some pins
proc worst_paths {delay count {through {}}} {
    set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $through]} { lappend options -through $through }
    set found [find_timing_paths {*}$options]
    set rows {}
    foreach path_end $found {
        set slack [get_property $path_end slack]
        set from [get_full_name [get_property $path_end startpoint]]
        set endpoint [get_property $path_end endpoint]
        lappend rows [list $slack $from [get_full_name $endpoint] $endpoint]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# List and report the worst paths of the whole design
foreach {delay check} {max setup min hold} {
    set rows [worst_paths $delay $path_count]
    puts "flat: worst $check paths, $mode $corner (slack ps, start, end)"
    foreach row $rows {
        puts [format "worst %s %8.1f %s -> %s" $check {*}[lrange $row 0 2]]
    }
    if {[llength $rows]} {
        report_checks -path_delay $delay -to [lindex $rows 0 3] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
}

# List the worst paths that end inside a bank, where each block keeps its
# own hold margin for this run
set bank_ends {}
foreach pin [all_registers -data_pins] {
    if {[string match u_bank* [get_full_name $pin]]} { lappend bank_ends $pin }
}
lappend bank_ends {*}[get_pins -of_objects $rams -filter "direction == input"]
puts "flat: [llength $bank_ends] timing ends inside the banks"
foreach {delay check} {max setup min hold} {
    set found [find_timing_paths -path_delay $delay -to $bank_ends -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} { error "flat_timing: no $check path ends inside a bank" }
    set rows {}
    foreach path_end $found {
        lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]
    puts [format "FIGURE flat_bank_%s_slack_ps_%s %.1f" $check $tag [lindex $rows 0 0]]
    puts "flat: worst $check paths ending inside a bank, $mode $corner (slack ps, start, end)"
    foreach row $rows { puts [format "inside %s %8.1f %s -> %s" $check {*}$row] }
}

# List the worst paths through a bank boundary
set boundary {}
foreach bank $banks { lappend boundary {*}[get_pins $bank/*] }
puts "flat: [llength $boundary] bank boundary pins"

foreach {delay check} {max setup min hold} {
    set rows [worst_paths $delay $path_count $boundary]
    if {![llength $rows]} { error "flat_timing: no $check path crosses a bank boundary" }
    puts [format "FIGURE flat_crossing_%s_slack_ps_%s %.1f" $check $tag [lindex $rows 0 0]]
    puts "flat: worst $check paths across a bank boundary, $mode $corner (slack ps, start, end)"
    foreach row $rows {
        puts [format "crossing %s %8.1f %s -> %s" $check {*}[lrange $row 0 2]]
    }
}
report_checks -path_delay max -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Give the verdict of this session
set failed 0
if {$unannotated != 0} {
    puts "flat: FAIL, $unannotated loaded drivers have no parasitics or only some"
    set failed 1
}
if {$setup < 0 || $hold < 0} {
    puts [format "flat: FAIL, negative slack in %s at %s (setup %.1f ps, hold %.1f ps)" $mode $corner $setup $hold]
    set failed 1
}
if {!$failed} {
    puts [format "flat: PASS %s %s, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
