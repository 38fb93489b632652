# Slack of the bank's port groups on one side of the crossing at one corner

set here [file dirname [file normalize [info script]]]
source [file join $here port_groups.tcl]
set level [need_env HANDOFF_LEVEL]
set corner [need_env HANDOFF_CORNER]
set result [need_env HANDOFF_OUT]
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5}

# Time the bank's side at its own ports with its own constraints, or the
# top's side at the six banks' pins with the banks' timing views
if {$level eq "bank"} {
    read_routed_bank [need_env HANDOFF_BANK] $corner [need_env HANDOFF_SDC]
    set instances {}
} elseif {$level eq "top"} {
    read_routed_top [need_env HANDOFF_TOP] [need_env HANDOFF_BANK_VIEWS] $corner [need_env HANDOFF_SDC]
    set instances $banks
} else {
    error "handoff: HANDOFF_LEVEL is $level, not bank or top"
}

set out [open $result.part w]
write_group_slacks $out $level $corner $bank_port_groups $instances
close $out
file rename -force $result.part $result
puts "handoff: results in $result"
