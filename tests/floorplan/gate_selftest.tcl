# Stage gate self test on the routed bank

set root [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file join $root flow cal_bank]
source [file join $flow_dir settings.tcl]
source [file join $root flow common layout.tcl]
source [file join $flow_dir timing.tcl]
source [file join $root flow common gate.tcl]
source $::env(LAYOUT_HOOKS)
set build [file join $root build cal_bank]
set scratch [file normalize $::env(GATE_SCRATCH)]
file mkdir $scratch


puts "gate self test: loading the final bank"
read_db [file join $build final.odb]
read_bank_scenes {SS FF}
set_asap7_wires
set ::clock_tree_built 1
read_spef [file join $build final.spef]
read_bank_constraints
set block [ord::get_db_block]

# Write the reports that the cases start from
set summary [file join $scratch summary.rpt]
set out [open $summary w]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $name \
        [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
        [sta::worst_slack -min -scene $name]]
}
close $out
set clean_drc [file join $scratch clean_drc.rpt]
close [open $clean_drc w]

# Run the gate and return its report, or an empty string if it passed
proc run_gate {reader timing drc} {
    set report [file join $::scratch gate.rpt]
    if {![catch {stage_gate cal_bank $::root $reader $timing $drc $report}]} { return "" }
    set in [open $report]
    set text [read $in]
    close $in
    return $text
}

set passed 0
set failed 0
proc expect {name text pattern} {
    if {$text ne "" && [string match "*FAIL  $pattern*" $text]} {
        puts "pass  $name: the gate stopped on '$pattern'"
        incr ::passed
    } else {
        puts "FAIL  $name: the gate did not stop on '$pattern'"
        incr ::failed
    }
}

# A clean bank passes
puts "gate self test: clean bank"
if {[run_gate read_bank_constraints $summary $clean_drc] eq ""} {
    puts "pass  clean: the gate let the routed bank pass"
    incr passed
} else {
    puts "FAIL  clean: the gate stopped the routed bank"
    incr failed
}

# Negative setup slack in one scene
set bad [file join $scratch negative.rpt]
set in [open $summary]
set lines [split [string trim [read $in]] \n]
close $in
set out [open $bad w]
puts $out [regsub {setup \S+ ps} [lindex $lines 0] {setup -1.0 ps}]
puts $out [join [lrange $lines 1 end] \n]
close $out
expect negative_slack [run_gate read_bank_constraints $bad $clean_drc] "*: setup slack -1.0 ps"

# A router marker
set bad [file join $scratch marker.rpt]
set out [open $bad w]
puts $out "violation type: Short"
puts $out "    srcs: net1 net2"
close $out
expect router_marker [run_gate read_bank_constraints $summary $bad] "routing: 1 router markers"

# A constraint that matches nothing
set bad [file join $scratch unmatched.sdc]
set out [open $bad w]
puts $out {set_false_path -from [get_ports no_such_port]}
close $out
proc read_with_unmatched {} {
    read_bank_constraints
    read_sdc -mode func $::scratch/unmatched.sdc
}
expect unmatched_constraint [run_gate read_with_unmatched $summary $clean_drc] "constraints: "

# An SRAM moved onto another
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
lassign $srams sram other
set status [$sram getPlacementStatus]
set location [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setLocation {*}[$other getLocation]
expect overlapping_macro [run_gate read_bank_constraints $summary $clean_drc] "macro: "
$sram setLocation {*}$location
$sram setPlacementStatus $status

# A supply pin taken off its net
foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} break
}
set net [$iterm getNet]
$iterm disconnect
expect open_supply [run_gate read_bank_constraints $summary $clean_drc] "supply: "
$iterm connect $net

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
