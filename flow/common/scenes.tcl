# Timing scenes and reports for either level

# Read each corner's Liberty and define one scene for each mode and corner
# (func_SS, shift_FF and so on). libraries is a dict of corner to files;
# reader is the command that reads every mode's constraints.
proc define_mode_scenes {corners libraries modes reader} {
    foreach corner $corners {
        foreach lib [dict get $libraries $corner] { read_liberty $lib }
    }
    {*}$reader
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
        }
    }
    set_mode [lindex $modes 0]
}

proc scene_names {} {
    return [lmap scene [sta::scenes] { $scene name }]
}

proc scene_line {name} {
    return [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $name \
        [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
        [sta::worst_slack -min -scene $name]]
}

proc note_scene_slacks {label} {
    foreach name [scene_names] { puts "stage: $label [scene_line $name]" }
}

# Write the slack lines of every scene, then each scene's worst paths
proc report_scenes {file paths} {
    set out [open $file w]
    foreach name [scene_names] { puts $out [scene_line $name] }
    close $out
    foreach name [scene_names] {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $name -group_path_count $paths -format full_clock_expanded \
                -fields {slew cap input_pins fanout} -digits 1 >> $file
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Clock arrival at a pin in one scene, midway between early and late
proc rising_arrival {scene clock pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "rising_arrival: no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Worst rising slew at the given clock pins in one scene, as {slew pin}
proc worst_clock_slew {scene pins} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        with_output_to_variable text [list report_slews -scenes $scene -digits 2 $pin]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} { error "worst_clock_slew: no slew at [get_full_name $pin]" }
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    return [list $worst $worst_pin]
}
