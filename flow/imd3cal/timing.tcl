# imd3cal timing scenes

source [file join $root flow common scenes.tcl]

proc bank_view {corner} {
    global bank_views
    set lib [file join $bank_views cal_bank_$corner.lib]
    if {![file exists $lib]} { error "bank timing view $lib is missing" }
    return $lib
}

# Read the scenes of both modes at the given corners, with the bank's view
# of each corner
proc read_top_scenes {corners} {
    global flavours
    set libraries [dict create]
    foreach corner $corners {
        dict set libraries $corner [concat [asap7_liberty $corner $flavours] [list [bank_view $corner]]]
    }
    define_mode_scenes $corners $libraries {func shift} read_top_constraints
}

# Read both modes' constraints. Shift leaves scan_en and test_mode free in
# the flow: held at 1, they hold the root gates' SE high, the timer passes no
# clock edge through them, and the banks and gated units would go untimed.
proc read_top_constraints {} {
    global root
    read_sdc -mode func [file join $root flow constraints imd3cal_func.sdc]
    read_sdc -mode shift [file join $root flow constraints imd3cal_shift.sdc]
    set_mode shift
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_mode func
}

# Extract the routed wires, write them as SPEF and time by them. The
# constraints are read again on the new wires.
proc time_extracted {spef} {
    extract_parasitics -ext_model_file [file join $::asap7_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
    read_top_constraints
}

# Insertion delay of the bank from its view at one corner and clock slew:
# the middle of the earliest and latest rising arrival at its registers
proc bank_insertion {corner slew} {
    set in [open [bank_view $corner]]
    set text [read $in]
    close $in
    set at [string first "lu_table_template(template_3)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
        error "bank_insertion: no template_3 in the $corner view"
    }
    set index [split $index ,]
    set times {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
        if {$at < 0 || ![regexp -start $at {cell_rise[^v]*values\("([^"]+)"\)} $text -> values]} {
            error "bank_insertion: no ${kind}_clock_tree_path in the $corner view"
        }
        lappend times [interpolate $index [split $values ,] $slew]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $xs $i]; set x1 [lindex $xs [expr {$i + 1}]]
    set y0 [lindex $ys $i]; set y1 [lindex $ys [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Registers next to a signal port: those that a port reaches, or is reached
# from, through buffers and inverters alone. clk, pclk and the scan enable
# are left out.
proc port_registers {block} {
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {clk pclk scan_en test_mode rst_n presetn}} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    if {$forward == [$iterm isInputSignal]} {
                        foreach other [$inst getITerms] {
                            if {[$other getNet] eq "NULL"} continue
                            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
                        }
                    }
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    # a scan input on the net is the chain, not the port
                    set pin [[$iterm getMTerm] getName]
                    if {$forward ? $pin eq "D" : $pin in {Q QN}} { dict set found [$inst getName] [$bterm getName] }
                }
            }
        }
    }
    return $found
}

# Write the clock arrivals of each functional scene: the mean over the
# top's clk registers, their spread, the worst port register off the mean,
# and each bank's clk pin with the bank's own insertion added
proc report_top_clocks {block file} {
    set ports [port_registers $block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
    }
    set flops {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        lappend flops [get_full_name $inst]
    }
    set out [open $file a]
    puts $out "\nclock arrivals of clk (midway early and late), [llength $flops] registers, [dict size $ports] at ports"
    foreach name [scene_names] {
        if {![string match func_* $name]} continue
        set corner [string range $name 5 end]
        set times [dict create]
        foreach flop $flops { dict set times $flop [rising_arrival $name clk [get_pins $flop/CLK]] }
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        set worst_name ""
        dict for {flop port} $ports {
            if {![dict exists $times $flop]} continue
            set offset [expr {abs([dict get $times $flop] - $mean)}]
            if {$offset > $worst} { set worst $offset; set worst_name "$flop ($port)" }
        }
        puts $out [format "%s: mean %.1f ps, registers %.1f to %.1f ps, worst port register %.1f ps off (%s)" \
            $name $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_name]
        stage_note [format "%s: mean clock arrival %.1f ps, port registers within %.1f ps" $name $mean $worst]
        foreach bank $banks {
            set pin [get_pins $bank/clk]
            set at [rising_arrival $name clk $pin]
            lassign [worst_clock_slew $name [list $pin]] slew
            set inner [expr {$at + [bank_insertion $corner $slew]}]
            puts $out [format "%s: %s/clk at %.1f ps, slew %.1f ps, its registers at %.1f ps, %+.1f ps from the top's mean" \
                $name $bank $at $slew $inner [expr {$inner - $mean}]]
        }
    }
    close $out
}

# Clock pins of the registers, clock gates and banks
proc clock_sink_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]] && ![tied_clock $inst]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}
