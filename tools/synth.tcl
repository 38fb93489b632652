# Synthesis of either level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-"} { error "synth.tcl: $name is not set" }
    return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common asap7.tcl]

set top [setting SYNTH_TOP -]
set sources [setting SYNTH_FILES -]
set sdc [setting SYNTH_SDC -]
set out [file normalize [setting SYNTH_OUT -]]
set flavours [setting SYNTH_VT {RVT LVT}]
set macro_libs [setting SYNTH_MACRO_LIBS [asap7_macro_liberty fakeram_256x64]]
set macro_lefs [setting SYNTH_MACRO_LEFS [asap7_macro_lef fakeram_256x64]]
set boxes [setting SYNTH_BLACKBOXES]
set defines [setting SYNTH_DEFINES]
set stages [setting SYNTH_STAGES]
set effort [setting SYNTH_EFFORT medium]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# Read the slow corner, the default flavour first and macros last
puts "synth: $top from [llength $sources] files, flavours $flavours"
read_liberty {*}[asap7_liberty SS $flavours]
foreach lib $macro_libs {
    if {[file exists $lib]} { read_liberty $lib } else { puts "synth: no view $lib, box left empty" }
}
set_dont_use $::asap7_dont_use
read_lef [asap7_tech_lef]
read_lef {*}[asap7_cell_lefs $flavours]
foreach lef $macro_lefs {
    if {[file exists $lef]} { read_lef $lef }
}
flow_source [file join $::asap7_dir setRC.tcl]

# Name the sources and the boxes
set options {}
foreach define $defines { lappend options -define $define }
foreach box $boxes { lappend options -blackbox $box }
read_rtl -top $top {*}$options {*}$sources

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the constraints and hold the instantiated clock gates
read_sdc -read_dir /opt/signoff $sdc
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] instantiated clock gates held"

# Build
if {$stages ne ""} {
    synthesize -effort $effort -stages $stages
} else {
    synthesize -effort $effort
}
report_results
report_results > $out/$top.results.rpt
report_estimate > $out/$top.estimate.rpt
report_checks -path_count 20 > $out/$top.paths.rpt
report_cell_usage > $out/$top.usage.rpt
write_netlist $out/$top.v

# Count cells, flops and flavours
set counts [dict create total 0 flops 0 gates 0 macros 0 R 0 L 0 SL 0]
set areas [dict create total 0.0 macros 0.0]
set unsized {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]

    # Count a box without a timing view at no area, and stop on any other cell without one
    if {$area eq ""} {
        if {$ref ni $boxes} { error "synth.tcl: cell [get_full_name $cell] ($ref) has no area" }
        if {$ref ni $unsized} { lappend unsized $ref }
        set area 0.0
    }
    dict incr counts total
    dict set areas total [expr {[dict get $areas total] + $area}]
    if {[get_property $cell is_macro] || [string match fakeram* $ref] || $ref in $boxes} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    if {[regexp {^(DFF|SDF)} $ref]} { dict incr counts flops }
    if {[string match ICG* $ref]} { dict incr counts gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> tag]} { dict incr counts $tag }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set report [open $out/$top.cells.rpt w]
puts $report [format "%-28s %s" design $top]
puts $report [format "%-28s %d" "standard cells" $cells]
puts $report [format "%-28s %d" flops [dict get $counts flops]]
puts $report [format "%-28s %d" "clock gates" [dict get $counts gates]]
puts $report [format "%-28s %d" macros [dict get $counts macros]]
foreach {tag name} {R RVT L LVT SL SLVT} {
    set n [dict get $counts $tag]
    puts $report [format "%-28s %d (%.1f%%)" "$name cells" $n [expr {$cells ? 100.0 * $n / $cells : 0}]]
}
puts $report [format "%-28s %.1f" "standard cell area (um2)" [expr {[dict get $areas total] - [dict get $areas macros]}]]
puts $report [format "%-28s %.1f" "macro area (um2)" [dict get $areas macros]]
if {[llength $unsized]} {
    puts $report [format "%-28s %s" "boxes without a view" [join $unsized " "]]
    puts "synth: no area for [join $unsized { }], counted as 0"
}
close $report
puts "synth: [dict get $counts total] instances, $cells standard cells, [dict get $counts flops] flops"
