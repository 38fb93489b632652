# Layout procs for both levels

source [file join [file dirname [info script]] asap7.tcl]

# Read technology, cells and macros of one corner
proc read_asap7_views {corner flavours {macros {fakeram_256x64}} {extra_libs {}}} {
    read_lef [asap7_tech_lef]
    foreach lef [asap7_cell_lefs $flavours] { read_lef $lef }
    foreach macro $macros { read_lef [asap7_macro_lef $macro] }
    foreach lib [asap7_liberty $corner $flavours] { read_liberty $lib }
    foreach macro $macros { read_liberty [asap7_macro_liberty $macro] }
    foreach lib $extra_libs { read_liberty $lib }
}

proc set_asap7_wires {} {
    source [file join $::asap7_dir setRC.tcl]
}

proc make_asap7_tracks {} {
    source [file join $::asap7_dir openRoad make_tracks.tcl]
}

proc stage_note {text} {
    puts "stage: $text"
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Scan twin of a plain flop master, or an empty string
proc scan_twin_name {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    return ""
}

# Area of the standard cells and macros once every plain flop is a scan flop
proc scan_inserted_area {block} {
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin_name [$master getName]]
        if {$twin ne ""} { set master [$db findMaster $twin] }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Swap every plain flop for its scan twin in place. The scan enable goes to
# SE; SI stays open until the chains are stitched.
proc swap_scan_flops {block scan_enable} {
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} { error "swap_scan_flops: no net $scan_enable" }
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin_name [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "swap_scan_flops: no master $twin" }

        # note the old connections, then replace the instance
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} {
            set iterm [$inst findITerm $term]
            dict set nets $term [$iterm getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# A register whose clock pin is held by a spare group's tie cell
proc tied_clock {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
    return [string match spare_*_tie [[$clock getNet] getName]]
}

# Count the instances of each threshold flavour and kind
proc count_cells {block} {
    set counts [dict create total 0 flops 0 scan 0 macros 0 taps 0 R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        dict incr counts total
        if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
        if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
        if {[string match SDF* $name]} { dict incr counts scan }
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} { dict incr counts $tag }
    }
    return $counts
}

# Read the Liberty of one corner beside a saved database
proc read_asap7_liberty {corner flavours {macros {fakeram_256x64}} {extra_libs {}}} {
    foreach lib [asap7_liberty $corner $flavours] { read_liberty $lib }
    foreach macro $macros { read_liberty [asap7_macro_liberty $macro] }
    foreach lib $extra_libs { read_liberty $lib }
}

# Write the timing summary of a stage into one report
proc report_stage_timing {file paths} {
    set digits 1
    set out [open $file w]
    puts $out "wns [format %.1f [sta::worst_slack -max]] ps"
    puts $out "tns [format %.1f [sta::total_negative_slack -max]] ps"
    puts $out "worst hold [format %.1f [sta::worst_slack -min]] ps"
    close $out
    report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits $digits >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Crossings of grid straps over macro supply pins that hold no via, as a
# list of {instance pin layer xmin ymin xmax ymax} in microns. A strap that
# covers only part of a pin's width counts as a crossing too.
proc macro_pin_crossings_without_via {block} {
    # note the straps and the middle of every via by net and layer
    set straps [dict create]
    set landings [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    dict lappend landings $name,[[$via getBottomLayer] getName] \
                        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } else {
                    dict lappend straps $name,[[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set missing {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [[$inst findITerm [$mterm getName]] getNet]
            if {$net eq "NULL"} { error "macro_pin_crossings_without_via: [$inst getName]/[$mterm getName] has no net" }
            set net [$net getName]
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    set upper [[$layer getUpperLayer] getUpperLayer]
                    if {$upper eq "NULL"} continue
                    set key $net,[$upper getName]
                    if {![dict exists $straps $key]} continue
                    set rect [odb::Rect]
                    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    $transform apply $rect
                    set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
                    set points {}
                    if {[dict exists $landings $net,[$layer getName]]} { set points [dict get $landings $net,[$layer getName]] }
                    foreach strap [dict get $straps $key] {
                        lassign $strap sx0 sy0 sx1 sy1
                        set ox0 [expr {max($x0, $sx0)}]; set oy0 [expr {max($y0, $sy0)}]
                        set ox1 [expr {min($x1, $sx1)}]; set oy1 [expr {min($y1, $sy1)}]
                        if {$ox0 >= $ox1 || $oy0 >= $oy1} continue
                        set landed 0
                        foreach point $points {
                            lassign $point x y
                            if {$x > $ox0 && $x < $ox1 && $y > $oy0 && $y < $oy1} { set landed 1; break }
                        }
                        if {!$landed} {
                            lappend missing [list [$inst getName] [$mterm getName] [$layer getName] \
                                [ord::dbu_to_microns $ox0] [ord::dbu_to_microns $oy0] \
                                [ord::dbu_to_microns $ox1] [ord::dbu_to_microns $oy1]]
                        }
                    }
                }
            }
        }
    }
    return $missing
}

# Markers in a report of the router's checker
proc count_drc_markers {file} {
    if {![file exists $file]} { error "count_drc_markers: no report $file" }
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $in
    return $count
}
