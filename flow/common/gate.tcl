# Stage gate for either level

# Rows of signoff/pending, as {key reason}; none if the file is absent
proc pending_rows {root} {
    set file [file join $root signoff pending]
    if {![file exists $file]} { return {} }
    set rows {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(.+)$} $line -> key reason]} { error "pending_rows: unread line '$line'" }
        lappend rows [list $key $reason]
    }
    close $in
    return $rows
}

# The reason of the first row that lists this design's check, or an empty string
proc pending_reason {rows design check} {
    foreach row $rows {
        lassign $row key reason
        set parts [split $key :]
        if {[llength $parts] < 2} continue
        if {![string match [lindex $parts 0] $design] || [lindex $parts 1] ne $check} continue
        return $reason
    }
    return ""
}

# Setup and hold slack lines of a stage's summary, as {scene setup hold}
proc summary_slacks {file} {
    if {![file exists $file]} { error "summary_slacks: no report $file" }
    set found {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+): setup (\S+) ps, tns \S+ ps, hold (\S+) ps$} $line -> scene setup hold]} {
            lappend found [list $scene $setup $hold]
        }
    }
    close $in
    if {![llength $found]} { error "summary_slacks: no slack line in $file" }
    return $found
}

# Faults of the macros: unplaced, outside the die, turned or overlapping
proc macro_faults {block} {
    set faults {}
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
            continue
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend faults "$name is turned [$inst getOrient]" }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name reaches outside the die"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $faults
}

# Supply pins of instances that are not on a supply net of their kind, and
# supply nets that are not in one piece
proc supply_faults {block} {
    set faults {}
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {[incr open] <= 5} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
            }
        }
    }
    if {$open > 5} { lappend faults "[expr {$open - 5}] more supply pins are not on a supply net" }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend faults "[$net getName] is not in one piece: $message"
        }
    }
    return $faults
}

# Stop the stage on negative slack, router markers or wiring faults that
# signoff/pending does not list, an unconstrained endpoint, a constraint that
# matches nothing, a faulty macro or an open supply. reader is the command
# that reads every mode's constraints again.
proc stage_gate {design root reader timing_report drc_report gate_report} {
    set block [ord::get_db_block]
    set rows [pending_rows $root]
    set failures {}
    set notes {}

    # Read the constraints again and keep what the reader says
    with_output_to_variable text [list uplevel #0 $reader]
    set unmatched {}
    foreach line [split $text \n] {
        if {[regexp {not found|does nothing|matches nothing|is empty} $line]} { lappend unmatched [string trim $line] }
    }
    if {[llength $unmatched]} {
        lappend failures "constraints: [llength $unmatched] match nothing, such as [lindex $unmatched 0]"
    } else {
        lappend notes "constraints: every one matches"
    }

    # Look for unconstrained endpoints in every mode. An input port that
    # drives nothing has no path to constrain, and an end that only a
    # set_max_delay from an unclocked port reaches is bounded by it.
    set modes [lsort -unique [lmap scene [sta::scenes] { lindex [split [$scene name] _] 0 }]]
    foreach mode $modes {
        set_mode $mode
        with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
        set listed {}
        set reading 0
        foreach line [split $text \n] {
            if {[regexp {There (?:is|are) \d+ unconstrained endpoints?\.} $line]} {
                set reading 1
            } elseif {$reading && [regexp {^\s+(\S+)\s*$} $line -> name]} {
                lappend listed $name
            } elseif {[string trim $line] ne ""} {
                set reading 0
                if {[regexp -nocase {unconstrained} $line]} { lappend failures "$mode: unread check_setup line: $line" }
            }
        }
        set open {}
        set unread 0
        set bounded 0
        foreach name $listed {
            set pattern [string map {[ \\[ ] \\]} $name]
            set end [get_ports -quiet $pattern]
            if {[llength $end] && [get_property $end direction] eq "input"} {
                incr unread
                continue
            }
            if {![llength $end]} { set end [get_pins -quiet $pattern] }
            if {![llength $end]} {
                lappend failures "$mode: unconstrained endpoint $name not found"
                continue
            }
            with_output_to_variable paths {report_checks -to $end -path_delay max -format end}
            if {[regexp {\((MET|VIOLATED)\)} $paths]} {
                incr bounded
            } else {
                lappend open $name
            }
        }
        if {[llength $open]} {
            lappend failures "$mode: [llength $open] unconstrained endpoints, such as [lindex $open 0]"
        } else {
            lappend notes "$mode: no unconstrained endpoint ($unread input ports that drive nothing, $bounded ends bounded by set_max_delay)"
        }
    }
    set_mode [lindex $modes 0]

    # Judge the slack of every scene
    set reason [pending_reason $rows $design slack]
    set slacks [summary_slacks $timing_report]
    set negative 0
    foreach row $slacks {
        lassign $row scene setup hold
        foreach {kind value} [list setup $setup hold $hold] {
            if {$value >= 0} continue
            incr negative
            if {$reason ne ""} {
                lappend notes "$scene: $kind $value ps, listed in signoff/pending ($reason)"
            } else {
                lappend failures "$scene: $kind slack $value ps"
            }
        }
    }

    if {!$negative} { lappend notes "slack: setup and hold met in all [llength $slacks] scenes" }

    # Count router markers and wiring faults
    set markers [count_drc_markers $drc_report]
    if {[info commands count_wiring_faults] eq ""} { source $::env(LAYOUT_HOOKS) }
    set wiring [count_wiring_faults]
    set reason [pending_reason $rows $design routing]
    if {$markers || $wiring} {
        if {$reason ne ""} {
            lappend notes "routing: $markers router markers and $wiring wiring faults, listed in signoff/pending ($reason)"
        } else {
            lappend failures "routing: $markers router markers and $wiring wiring faults"
        }
    } else {
        lappend notes "routing: no router marker or wiring fault"
    }

    # Check the macros and supplies
    set faults [macro_faults $block]
    foreach fault $faults { lappend failures "macro: $fault" }
    if {![llength $faults]} { lappend notes "macros: placed inside the die, upright or mirrored, apart" }
    set faults [supply_faults $block]
    foreach fault $faults { lappend failures "supply: $fault" }
    if {![llength $faults]} { lappend notes "supplies: every supply pin on its net, each net in one piece" }

    set out [open $gate_report w]
    foreach line $notes { puts $out "pass  $line" }
    foreach line $failures { puts $out "FAIL  $line" }
    close $out
    foreach line $failures { puts "gate: FAIL $line" }
    puts "gate: $design, [llength $notes] passed, [llength $failures] failed"
    if {[llength $failures]} { error "stage gate: [llength $failures] faults in $design, see $gate_report" }
}
