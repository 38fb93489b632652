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
set bank_sdc [need_file [need_env FLAT_BANK_SDC]]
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

# Load the mode's constraints. Wrap three of their commands while the SDC is
# read, so that each call is noted for the comparison with the bank and then
# run as usual.
namespace eval ::flat { variable top {} }
set noted {set_timing_derate create_clock set_clock_uncertainty}
foreach command $noted {
    rename ::$command ::flat::real_$command
    proc ::$command {args} [format {
        lappend ::flat::top [list %1$s $args]
        uplevel 1 [list ::flat::real_%1$s {*}$args]
    } $command]
}
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $sdc
foreach command $noted {
    rename ::$command {}
    rename ::flat::real_$command ::$command
}
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
puts "flat: top constraints [file tail $sdc], bank constraints [file tail $bank_sdc]"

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

# Split a derate into its sorted flags, its factor and its objects
proc parse_derate {words} {
    set flags {}
    set rest {}
    foreach word $words {
        if {[regexp {^-[a-z_]+$} $word]} { lappend flags $word } else { lappend rest $word }
    }
    switch [llength $rest] {
        1 { return [list [lsort $flags] [lindex $rest 0] {} 0] }
        2 { return [list [lsort $flags] [lindex $rest 0] [lindex $rest 1] 1] }
        default { error "flat_timing: unparsed derate: $words" }
    }
}

proc derate_text {derate} {
    lassign $derate flags value
    return "[join $flags] [format %g $value]"
}

# Return the factor of FLAGS on CELL and where it comes from. The tool takes
# an instance's own factor first, then its library cell's, then the design's.
proc effective_factor {derates flags cell} {
    set found [dict create]
    foreach derate $derates {
        lassign $derate derate_flags value objects has_objects
        if {$derate_flags ne $flags} continue
        if {!$has_objects} {
            dict set found design $value
            continue
        }
        foreach object $objects {
            switch [sta::object_type $object] {
                Instance {
                    if {[get_full_name $object] eq [get_full_name $cell]} { dict set found instance $value }
                }
                LibertyCell {
                    if {[get_name $object] eq [get_property $cell ref_name]} { dict set found library $value }
                }
            }
        }
    }
    foreach level {instance library design} {
        if {[dict exists $found $level]} { return [list $level [dict get $found $level]] }
    }
    return {none 1.0}
}

# Return the complete commands of an SDC file that start with one of NAMES
proc sdc_commands {file names} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set commands {}
    set command ""
    set mentions 0
    foreach line $lines {
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
        foreach name $names { incr mentions [regexp -all "\\m$name\\M" $line] }
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {^\s*(\S+)} $command -> first] && $first in $names} {
            lappend commands [list $first [string trim $command]]
        }
        set command ""
    }
    if {$mentions != [llength $commands]} {
        error "flat_timing: $file names [join $names {, }] $mentions times, but only [llength $commands] are plain commands"
    }
    return $commands
}

# Note a command of the bank's constraints without running it
proc ::flat::note {args} { lappend ::flat::noted $args }

proc bank_settings {commands name {instance ""}} {
    set ::flat::noted {}
    if {$instance ne ""} { current_instance $instance }
    foreach entry $commands {
        lassign $entry first command
        if {$first ne $name} continue
        eval [regsub {^\s*\S+} $command ::flat::note]
    }
    if {$instance ne ""} { current_instance }
    return $::flat::noted
}

# Return the period and uncertainties of each clock that some commands set
proc clock_settings {creates uncertainties} {
    set settings [dict create]
    foreach words $creates {
        set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
        set period [lindex $words [expr {[lsearch -exact $words -period] + 1}]]
        if {[lsearch -exact $words -name] < 0 || [lsearch -exact $words -period] < 0} {
            error "flat_timing: unparsed clock: $words"
        }
        dict set settings $name period [format %g $period]
    }
    foreach words $uncertainties {
        set checks {}
        set rest {}
        foreach word $words {
            if {$word in {-setup -hold}} { lappend checks [string range $word 1 end] } else { lappend rest $word }
        }
        if {[llength $rest] != 2 || ![string is double -strict [lindex $rest 0]]} {
            error "flat_timing: unparsed clock uncertainty: $words"
        }
        if {![llength $checks]} { set checks {setup hold} }
        foreach clock [lindex $rest 1] {
            foreach check $checks { dict set settings [get_name $clock] $check [format %g [lindex $rest 0]] }
        }
    }
    return $settings
}

# Find the worst path to some pins, or through some pins to one end
proc worst_end {delay options} {
    set found [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach path_end $found {
        lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_property $path_end endpoint]]
    }
    if {![llength $rows]} { error "flat_timing: no $delay path for $options" }
    return [lindex [lsort -real -index 0 $rows] 0]
}

# Read the library check of the worst path to a pin from its report
proc library_margin {delay pin} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    with_output_to_variable text { report_checks -path_delay $delay -to $pin -digits 3 }
    if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time" $text -> value]} {
        error "flat_timing: no library $check time in the report of [get_full_name $pin]"
    }
    return [expr {abs($value)}]
}

# Measure each bank's SRAM paths: the worst end at an SRAM input and the
# worst path from an SRAM output, at the same ends as before when given
proc sram_paths {banks rams {before {}}} {
    set found [dict create]
    foreach bank $banks {
        set own [lsearch -all -inline -glob [lmap ram $rams { get_full_name $ram }] $bank/*]
        set inputs [get_pins -of_objects [get_cells $own] -filter "direction == input"]
        set outputs [get_pins -of_objects [get_cells $own] -filter "direction == output"]
        foreach delay {max min} {
            if {[dict size $before]} {
                set into_end [dict get $before $bank $delay into_end]
                set from_end [dict get $before $bank $delay from_end]
                lassign [worst_end $delay [list -to $into_end]] into_slack into_start
                lassign [worst_end $delay [list -through $outputs -to $from_end]] from_slack from_start
            } else {
                lassign [worst_end $delay [list -to $inputs]] into_slack into_start into_end
                lassign [worst_end $delay [list -through $outputs]] from_slack from_start from_end
            }
            dict set found $bank $delay [dict create into_end $into_end into_start $into_start \
                into_slack $into_slack margin [library_margin $delay $into_end] \
                ram [get_cells -of_objects $into_end] from_end $from_end from_start $from_start from_slack $from_slack]
        }
    }
    return $found
}

proc worst_sram_slack {paths delay} {
    set slacks {}
    dict for {bank by_delay} $paths { lappend slacks [dict get $by_delay $delay into_slack] [dict get $by_delay $delay from_slack] }
    return [tcl::mathfunc::min {*}$slacks]
}

# Time the design with the top's constraints alone
set top_derates {}
set top_creates {}
set top_uncertainties {}
foreach entry $::flat::top {
    lassign $entry name words
    switch $name {
        set_timing_derate { lappend top_derates [parse_derate $words] }
        create_clock { lappend top_creates $words }
        set_clock_uncertainty { lappend top_uncertainties $words }
    }
}
set top_only_setup [sta::worst_slack -max]
set top_only_hold [sta::worst_slack -min]
set top_only_paths [sram_paths $banks $rams]
puts [format "FIGURE flat_top_sdc_setup_slack_ps_%s %.1f" $tag $top_only_setup]
puts [format "FIGURE flat_top_sdc_hold_slack_ps_%s %.1f" $tag $top_only_hold]
puts [format "FIGURE flat_top_sdc_sram_setup_slack_ps_%s %.1f" $tag [worst_sram_slack $top_only_paths max]]
puts [format "FIGURE flat_top_sdc_sram_hold_slack_ps_%s %.1f" $tag [worst_sram_slack $top_only_paths min]]
puts [format "flat: with the top's constraints alone, setup %.1f ps, hold %.1f ps" $top_only_setup $top_only_hold]

# Check that the bank's clock is the top's
set bank_commands [sdc_commands $bank_sdc {set_timing_derate create_clock set_clock_uncertainty}]
set bank_clocks [clock_settings [bank_settings $bank_commands create_clock] \
    [bank_settings $bank_commands set_clock_uncertainty]]
set top_clocks [clock_settings $top_creates $top_uncertainties]
if {![dict size $bank_clocks]} { error "flat_timing: [file tail $bank_sdc] sets no clock" }
dict for {clock settings} $bank_clocks {
    if {![dict exists $top_clocks $clock] || [dict get $top_clocks $clock] ne $settings} {
        error "flat_timing: the bank's clock $clock ($settings) is not the top's ([expr {[dict exists $top_clocks $clock] ? [dict get $top_clocks $clock] : {none}}])"
    }
    puts "flat: bank clock $clock, $settings, as at the top"
}

# Check that the bank's derates of the whole design are the top's
set bank_whole {}
foreach words [bank_settings $bank_commands set_timing_derate] {
    set derate [parse_derate $words]
    if {![lindex $derate 3]} { lappend bank_whole [derate_text $derate] }
}
set top_whole {}
foreach derate $top_derates {
    if {![lindex $derate 3]} { lappend top_whole [derate_text $derate] }
}
if {[lsort $bank_whole] ne [lsort $top_whole]} {
    error "flat_timing: the bank derates the whole design by [join [lsort $bank_whole] {, }], the top by [join [lsort $top_whole] {, }]"
}
foreach text $bank_whole { puts "flat: bank derate $text on the whole design, as at the top" }

# Apply the bank's own derates of cells and nets to each bank's copies
set bank_derates [dict create]
foreach bank $banks {
    dict set bank_derates $bank {}
    foreach words [bank_settings $bank_commands set_timing_derate $bank] {
        set derate [parse_derate $words]
        lassign $derate flags value objects has_objects
        if {!$has_objects} continue
        dict lappend bank_derates $bank $derate
        set targets {}
        foreach object $objects {
            switch [sta::object_type $object] {
                LibertyCell {
                    set ref [get_name $object]
                    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $ref"] {
                        if {[string match $bank/* [get_full_name $cell]]} { lappend targets $cell }
                    }
                }
                Instance - Net { lappend targets $object }
                default { error "flat_timing: the bank derates a [sta::object_type $object], which this run cannot place" }
            }
        }
        if {![llength $targets]} { error "flat_timing: the bank's derate [derate_text $derate] names no cell or net of $bank" }
        set at_top {}
        foreach target $targets {
            if {[sta::object_type $target] ne "Instance"} continue
            lassign [effective_factor $top_derates $flags $target] level factor
            lappend at_top [expr {$level eq "none" ? "none" : [format %g $factor]}]
        }
        set_timing_derate {*}$flags $value $targets
        puts "flat: $bank derate [derate_text $derate] on [llength $targets] objects, the top's own factor [join [lsort -unique $at_top] /]"
    }
}
if {![llength [concat {*}[dict values $bank_derates]]]} { puts "flat: the bank derates no cell or net of its own" }

# Check that each bank's derates reached its SRAM paths. An SRAM check moves
# the slack of its end by the check's change alone, and a path from an SRAM
# keeps its slack where the bank's delay derate on the SRAM is the top's.
set own_paths [sram_paths $banks $rams $top_only_paths]
set missed 0
foreach bank $banks {
    foreach {delay edge} {max -late min -early} {
        set before [dict get $top_only_paths $bank $delay]
        set after [dict get $own_paths $bank $delay]
        set ram [dict get $before ram]
        set top_check [lindex [effective_factor $top_derates [list -cell_check $edge] $ram] 1]
        lassign [effective_factor [dict get $bank_derates $bank] [list -cell_check $edge] $ram] level own_check
        if {$level ni {instance library}} { set own_check $top_check }
        set margin_before [dict get $before margin]
        set margin_after [dict get $after margin]
        set expected_margin [expr {$margin_before * $own_check / $top_check}]
        set change [expr {[dict get $after into_slack] - [dict get $before into_slack]}]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts [format "probe %s %s into %s from %s: check %.2f -> %.2f ps (x%g expected), slack %.2f -> %.2f ps (change %+.2f, expected %+.2f)" \
            $bank $check [get_full_name [dict get $before into_end]] [dict get $before into_start] \
            $margin_before $margin_after [expr {$own_check / $top_check}] \
            [dict get $before into_slack] [dict get $after into_slack] $change [expr {$margin_before - $margin_after}]]
        if {abs($margin_after - $expected_margin) > 0.01 || abs($change + $margin_after - $margin_before) > 0.05} {
            puts "flat: FAIL, the bank's $check check derate on [get_full_name $ram] is not as its constraints set it"
            set missed 1
        }

        set top_delay [lindex [effective_factor $top_derates [list -cell_delay $edge] $ram] 1]
        lassign [effective_factor [dict get $bank_derates $bank] [list -cell_delay $edge] $ram] level own_delay
        if {$level ni {instance library}} { set own_delay $top_delay }
        set change [expr {[dict get $after from_slack] - [dict get $before from_slack]}]
        puts [format "probe %s %s from %s to %s: delay derate %g -> %g, slack %.2f -> %.2f ps (change %+.2f)" \
            $bank $check [dict get $before from_start] [get_full_name [dict get $before from_end]] \
            $top_delay $own_delay [dict get $before from_slack] [dict get $after from_slack] $change]
        if {$own_delay == $top_delay && abs($change) > 0.05} {
            puts "flat: FAIL, the path from [get_full_name $ram] moved though its delay derate is the top's"
            set missed 1
        } elseif {$own_delay != $top_delay} {
            puts "probe $bank: the bank's delay derate on the SRAM differs from the top's, so that path's change is not checked"
        }
    }
}
puts [format "FIGURE flat_sram_setup_slack_ps_%s %.1f" $tag [worst_sram_slack $own_paths max]]
puts [format "FIGURE flat_sram_hold_slack_ps_%s %.1f" $tag [worst_sram_slack $own_paths min]]
puts "FIGURE flat_derate_probe_misses_$tag $missed"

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
set failed $missed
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
