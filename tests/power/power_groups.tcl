# Power of one window at one corner by cell group

source [file join [file dirname [file normalize [info script]]] power.tcl]

set groups_report [need_env POWER_GROUPS_REPORT]
set groups {hold clock_tree register sram rest}
set levels {top bank}
set scene [sta::cmd_scene]

# Sort a cell by its timing view once: memory, sequential, buffer or plain
proc cell_kind {cell} {
    if {[sta::liberty_cell_property $cell is_memory] || [sta::liberty_cell_property $cell is_macro]} { return memory }
    if {[sta::liberty_cell_property $cell is_sequential]} { return sequential }
    if {[sta::liberty_cell_property $cell is_buffer]} { return buffer }
    return plain
}

# Tell whether every output of an instance lies in the clock network
proc drives_clock_only {inst} {
    set outputs 0
    set clock 0
    set pins [sta::Instance_pin_iterator $inst]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[sta::pin_direction $pin] ni {output tristate bidirect}} continue
        incr outputs
        if {[sta::is_clock $pin]} { incr clock }
    }
    $pins finish
    return [expr {$outputs > 0 && $clock == $outputs}]
}

# Zero the sums of each group at each level
foreach group $groups {
    foreach level $levels {
        foreach field {count internal switching leakage} { set sum($group,$level,$field) 0 }
    }
}
set kinds [dict create]
set physical [dict create]
set failures {}
set listing [open $groups_report.cells w]

# Classify every leaf instance, list it and add its power to its group.
# Hold cells go by the name that hold repair gives them (hold and a number).
# The clock tree is every cell whose outputs all lie in the clock network,
# the rule that report_power applies to its own clock group.
foreach inst [sta::network_leaf_instances] {
    set path [get_full_name $inst]
    set level [expr {[regexp {^u_bank[0-5]/} $path] ? "bank" : "top"}]
    set cell [sta::Instance_liberty_cell $inst]
    if {$cell eq "NULL" || $cell eq ""} {
        set master [get_name [sta::Instance_cell $inst]]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            dict incr physical $master
        } else {
            lappend failures "$path ($master) has no timing view and is no filler, tap or decap"
        }
        continue
    }
    set master [get_name $cell]
    if {![dict exists $kinds $master]} { dict set kinds $master [cell_kind $cell] }
    set kind [dict get $kinds $master]
    if {[regexp {^hold[0-9]+$} [get_name $inst]]} {
        if {$kind ne "buffer"} {
            lappend failures "hold cell $path is a $master, not a buffer"
            continue
        }
        set group hold
    } elseif {$kind eq "memory"} {
        set group sram
    } elseif {[drives_clock_only $inst]} {
        set group clock_tree
    } elseif {$kind eq "sequential"} {
        set group register
    } else {
        set group rest
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $listing "$path $master $group $level $internal $switching $leakage"
    incr sum($group,$level,count)
    set sum($group,$level,internal) [expr {$sum($group,$level,internal) + $internal}]
    set sum($group,$level,switching) [expr {$sum($group,$level,switching) + $switching}]
    set sum($group,$level,leakage) [expr {$sum($group,$level,leakage) + $leakage}]
}
close $listing

# Stop on any instance left out, and on a group with no instance
if {[llength $failures]} {
    foreach line [lrange $failures 0 19] { puts "power groups: $line" }
    error "power groups: instances not classified: [llength $failures]"
}
foreach group $groups {
    set count 0
    foreach level $levels { incr count $sum($group,$level,count) }
    puts "power groups: $group [format %7d $count] instances"
    if {$count == 0} { error "power groups: no instance in group $group" }
}
dict for {master count} $physical { puts "power groups: physical $master $count, no timing view" }

# Write one line for each group and level, in watts
set out [open $groups_report w]
puts $out "window $window corner $corner begin_ps $begin_ps end_ps $end_ps"
foreach group $groups {
    foreach level $levels {
        puts $out [format "%s %s %d %.9e %.9e %.9e" $group $level $sum($group,$level,count) \
            $sum($group,$level,internal) $sum($group,$level,switching) $sum($group,$level,leakage)]
    }
}
close $out
puts "power groups: report in $groups_report"
