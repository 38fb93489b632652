# Bank timing scenes

# Read the Liberty of each corner and both modes' constraints, with one
# scene for each mode and corner (func_SS, shift_FF and so on)
proc read_bank_scenes {corners} {
    global bank_flavours
    set macro [asap7_macro_liberty fakeram_256x64]
    set libraries [dict create]
    foreach corner $corners {
        dict set libraries $corner [asap7_liberty $corner $bank_flavours]
        foreach lib [dict get $libraries $corner] { read_liberty $lib }
    }
    read_liberty $macro

    read_bank_constraints
    foreach mode {func shift} {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $libraries $corner] [list $macro]]
        }
    }
    set_mode func
}

# Read both modes' constraints, again after the tree. The flow's shift mode
# leaves scan_en and test_mode free: held at 1, they hold the clock gates'
# SE high, the timer then passes no clock edge through the gates, and the
# lane registers and SRAMs would go untimed in shift. Sign-off holds them.
proc read_bank_constraints {} {
    read_sdc -mode func $::env(BANK_SDC)
    read_sdc -mode shift $::env(BANK_SDC_SHIFT)
    set_mode shift
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_mode func
}

# Worst setup and hold slack and total negative setup slack of each scene
proc note_scene_slacks {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        stage_note [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $name \
            [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
            [sta::worst_slack -min -scene $name]]
    }
}

# Write each scene's worst paths and the design rule checks into one report
proc report_scene_timing {file paths} {
    set out [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $out [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $name \
            [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
            [sta::worst_slack -min -scene $name]]
    }
    close $out
    foreach scene [sta::scenes] {
        set name [$scene name]
        report_checks -path_delay max -scenes $name -group_path_count $paths -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 >> $file
        report_checks -path_delay min -scenes $name -group_path_count $paths -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Registers on port paths: those a signal port reaches, or is reached
# from, through buffers and inverters alone. The clock and the scan enable,
# which reaches every flop, are left out.
proc port_registers {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {clk scan_en}} continue
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    # follow a repeater away from the port
                    set forward [expr {[$bterm getIoType] eq "INPUT"}]
                    if {$forward && [$iterm isInputSignal]} {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                        }
                    } elseif {!$forward && [$iterm isOutputSignal]} {
                        foreach other [$inst getITerms] {
                            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                        }
                    }
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    dict set found [$inst getName] 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrival: no rising clk arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Write, for each functional scene, the mean clock arrival at the flops,
# their spread, the worst offset of a port register from the mean and the
# SRAMs' arrival. The shift scenes share the tree.
proc report_clock_arrivals {block file} {
    set ports [port_registers $block]
    set flops {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend srams [$inst getName]
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && ![tied_clock $inst]} {
            lappend flops [$inst getName]
        }
    }
    set out [open $file a]
    puts $out "\nclock arrivals at the flops (midway early and late), [llength $ports] port registers"
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {![string match func_* $name]} continue
        set times [dict create]
        foreach flop $flops { dict set times $flop [clock_arrival $name [get_pins $flop/CLK]] }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        set worst_name ""
        foreach flop $ports {
            set offset [expr {abs([dict get $times $flop] - $mean)}]
            if {$offset > $worst} { set worst $offset; set worst_name $flop }
        }
        puts $out [format "%s: mean %.1f ps, flops %.1f to %.1f ps, worst port register %.1f ps off (%s)" \
            $name $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_name]
        foreach sram $srams {
            puts $out [format "%s: %s/clk at %.1f ps" $name $sram [clock_arrival $name [get_pins $sram/clk]]]
        }
        stage_note [format "%s: mean clock arrival %.1f ps, port registers within %.1f ps" $name $mean $worst]
    }
    close $out
}

# Extract the routed wires into a SPEF file and time by it, as sign-off
# does. The constraints are read again on the new wires.
proc time_extracted {spef} {
    extract_parasitics -ext_model_file [file join $::asap7_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    read_bank_constraints
}

# Write the worst rising slew at the clock pins of flops, clock gates and
# SRAMs in one scene, and return it
proc report_clock_slews {block scene file} {
    set worst 0.0
    set worst_pin ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set term clk
        } elseif {[regexp {^(SDF|DFF|ICG)} $name] && ![tied_clock $inst]} {
            set term CLK
        } else {
            continue
        }
        set pin [get_pins [$inst getName]/$term]
        with_output_to_variable text [list report_slews -scenes $scene -digits 2 $pin]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} { error "report_clock_slews: no slew at [get_full_name $pin]" }
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    set out [open $file a]
    puts $out [format "\n%s: worst clock slew %.1f ps at %s" $scene $worst $worst_pin]
    close $out
    return $worst
}
