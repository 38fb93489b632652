# Port timing and clock arrivals of the routed top at one corner

set here [file dirname [file normalize [info script]]]
source [file join $here port_groups.tcl]
set corner [need_env HANDOFF_CORNER]
set top [need_env HANDOFF_TOP]
set bank_views [need_env HANDOFF_BANK_VIEWS]
set sdc [need_file [need_env HANDOFF_SDC]]
set result [need_env HANDOFF_OUT]

read_routed_top $top $bank_views $corner $sdc

# Time the ports as the top's own sign-off does, then without the credit for
# the clock path that the reference register shares with the port
# registers, which a chip's register never shares
set out [open $result.part w]
write_group_slacks $out routed $corner $top_port_groups
set ::sta_crpr_enabled 0
write_group_slacks $out routed_no_credit $corner $top_port_groups
set ::sta_crpr_enabled 1

# Early and late rising arrival at a clock pin
proc arrival_pair {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    return [list $early $late]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers at the ports of the named groups, where each input's worst path
# ends and where the worst path to each output starts
proc port_register_cells {groups names} {
    set cells [dict create]
    foreach {group direction patterns} $groups {
        if {$group ni $names} continue
        foreach port [group_objects $patterns {}] {
            set query [expr {$direction eq "in" ? [list -from $port] : [list -to $port]}]
            set paths [find_timing_paths {*}$query -path_delay max -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} continue
            set pin [get_property [lindex $paths 0] [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $cells]
}

# Average the arrival at each clock's port registers, and note the mean over
# all its registers and the register that the budgets count from
foreach {clock names} {clk {tx obs coef} pclk {apb_in apb_out}} {
    set early {}
    set late {}
    foreach cell [port_register_cells $top_port_groups $names] {
        set pair [arrival_pair $clock [get_pins $cell/CLK]]
        if {![llength $pair]} { error "handoff: no rising $clock arrival at $cell/CLK" }
        lappend early [lindex $pair 0]
        lappend late [lindex $pair 1]
    }
    if {![llength $early]} { error "handoff: no port register on $clock" }
    set port_early [mean $early]
    set port_late [mean $late]
    set port_mean [expr {($port_early + $port_late) / 2.0}]
    puts $out [format "clock %s %s port_registers %d %.2f %.2f %.2f" $corner $clock [llength $early] $port_early $port_late $port_mean]

    set all_mean [mean_clock_arrival $clock]
    puts $out [format "clock %s %s all_registers - - - %.2f" $corner $clock $all_mean]

    set reference [lindex [at_mean_arrival $clock] end]
    lassign [arrival_pair $clock $reference] ref_early ref_late
    puts $out [format "clock %s %s reference %s %.2f %.2f %.2f" $corner $clock [get_full_name $reference] \
        $ref_early $ref_late [expr {($ref_early + $ref_late) / 2.0}]]
    puts [format "handoff: %s %s: %d port registers at %.1f ps (early %.1f, late %.1f), all registers %.1f ps, budgets from %s at %.1f ps" \
        $corner $clock [llength $early] $port_mean $port_early $port_late $all_mean [get_full_name $reference] [expr {($ref_early + $ref_late) / 2.0}]]
}
close $out
file rename -force $result.part $result
puts "handoff: results in $result"
