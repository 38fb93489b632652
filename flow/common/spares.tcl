# Spare cell groups

# Cells of a group in two rows: name, cell. The tie cell stands in the lower
# row beside the flops, whose four inputs are its longest loads.
set spare_rows {
    {flop0 SDFHx1 flop1 SDFHx1 tie0 TIELOx1 nand0 NAND2xp5 nand1 NAND2xp5}
    {nor0 NOR2xp33 nor1 NOR2xp33 aoi0 AOI21xp5 oai0 OAI21xp5 aoi1 AOI22xp5 oai1 OAI22xp5
     xor0 XOR2xp5 inv0 INVx1 inv1 INVx1 inv2 INVx1 buf0 BUFx4f}
}
set spare_kinds {flop nand nor aoi oai xor inv buf tie}
set spare_tie_pin L

proc spare_dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc spare_um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Grid points of a level as {column row x y}, in um, each the centre of a
# group. The bank's grid spans the lane area between the SRAM columns, with
# one more group in the gap between each column's two SRAMs. The top's spans
# the spine in two rows, 8 um in from each end.
proc spare_grid {level block} {
    set points {}
    set core [$block getCoreArea]
    switch $level {
        bank {
            set west {}
            set east {}
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} { lappend west $box } else { lappend east $box }
            }
            if {[llength $west] != 2 || [llength $east] != 2} { error "spare_grid: expected two SRAMs on each side" }
            set halo $::bank_macro_halo
            set lane_x0 [expr {[spare_um [tcl::mathfunc::max {*}[lmap box $west { $box xMax }]]] + $halo}]
            set lane_x1 [expr {[spare_um [tcl::mathfunc::min {*}[lmap box $east { $box xMin }]]] - $halo}]
            set core_y0 [spare_um [$core yMin]]
            set core_y1 [spare_um [$core yMax]]
            set columns $::bank_spare_columns
            set rows $::bank_spare_rows
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$lane_x0 + ($lane_x1 - $lane_x0) * ($column + 0.5) / $columns}]
                for {set row 0} {$row < $rows} {incr row} {
                    set y [expr {$core_y0 + ($core_y1 - $core_y0) * ($row + 0.5) / $rows}]
                    lappend points [list [expr {$column + 1}] $row $x $y]
                }
            }

            # one group in each side gap, between the SRAMs' halos
            set middle_row [expr {$rows / 2}]
            foreach side {west east} column [list 0 [expr {$columns + 1}]] {
                set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} [set $side]]
                set gap_y0 [expr {[spare_um [[lindex $boxes 0] yMax]] + $halo}]
                set gap_y1 [expr {[spare_um [[lindex $boxes 1] yMin]] - $halo}]
                if {$side eq "west"} {
                    set x [expr {([spare_um [$core xMin]] + $lane_x0) / 2}]
                } else {
                    set x [expr {($lane_x1 + [spare_um [$core xMax]]) / 2}]
                }
                lappend points [list $column $middle_row $x [expr {($gap_y0 + $gap_y1) / 2}]]
            }
        }
        top {
            lassign [spare_spine $block] spine_y0 spine_y1
            set x0 $::top_spare_end_inset
            set x1 [expr {[spare_um [$core xMax]] - $::top_spare_end_inset}]
            set columns $::top_spare_columns
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$x0 + ($x1 - $x0) * $column / ($columns - 1)}]
                foreach row {0 1} share {0.25 0.75} {
                    lappend points [list $column $row $x [expr {$spine_y0 + ($spine_y1 - $spine_y0) * $share}]]
                }
            }
        }
        default { error "spare_grid: unknown level $level" }
    }
    return $points
}

# Spine of the top between the bank rows, as {y0 y1} in um
proc spare_spine {block} {
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set y0 [$core yMin]
    set y1 [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] > $middle} { set y1 [expr {min($y1, [$box yMin])}] } else { set y0 [expr {max($y0, [$box yMax])}] }
    }
    return [list [spare_um $y0] [spare_um $y1]]
}

# Sites taken in each row by fixed cells, macros and hard blockages, as a
# dict from row origin y to a list of {x0 x1} in dbu
proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taken [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y0 [$row_box yMin]
        set y1 [$row_box yMax]
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1} continue
            lappend spans [list $bx0 $bx1]
        }
        dict set taken $y0 $spans
    }
    return $taken
}

# Place one group with its centre nearest the grid point, both rows started
# at the same site, each cell on the first free sites of its row. The group is
# connected to its own tie cell and fixed where it stands (LOCKED is the
# database's name for DEF's FIXED).
proc insert_spare_group {block level column row x y flavour taken_name} {
    upvar 1 $taken_name taken
    global spare_rows spare_tie_pin
    set db [ord::get_db]
    set group spare_${level}_${column}_${row}

    # pick the two rows whose common edge is nearest the grid point
    set target [spare_dbu $y]
    set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]]
    set best ""
    for {set i 0} {$i + 1 < [llength $rows]} {incr i} {
        set lower [lindex $rows $i]
        set upper [lindex $rows [expr {$i + 1}]]
        if {[[$upper getBBox] yMin] != [[$lower getBBox] yMax]} continue
        if {[[$lower getBBox] xMin] > [spare_dbu $x] || [[$lower getBBox] xMax] < [spare_dbu $x]} continue
        set distance [expr {abs([[$lower getBBox] yMax] - $target)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set pair [list $lower $upper]
        }
    }
    if {$best eq ""} { error "insert_spare_group: no pair of rows at $x $y" }

    # start both rows half the lower row's width left of the grid point
    set width 0
    foreach {name cell} [lindex $spare_rows 0] {
        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "insert_spare_group: no master ${cell}_ASAP7_75t_$flavour" }
        incr width [$master getWidth]
    }
    set site [[[lindex $pair 0] getSite] getWidth]
    set origin_x [[[lindex $pair 0] getBBox] xMin]
    set start [expr {$origin_x + round(([spare_dbu $x] - $width / 2.0 - $origin_x) / double($site)) * $site}]

    set tie_net [odb::dbNet_create $block ${group}_tie]
    set cells {}
    foreach row_cells $spare_rows placement_row $pair {
        set row_y [[$placement_row getBBox] yMin]
        set row_x1 [[$placement_row getBBox] xMax]
        set cursor $start
        set spans [dict get $taken $row_y]
        foreach {name cell} $row_cells {
            set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
            set cell_width [$master getWidth]

            # step past any span that the cell would overlap
            set moved 1
            while {$moved} {
                set moved 0
                foreach span $spans {
                    lassign $span x0 x1
                    if {$cursor < $x1 && $cursor + $cell_width > $x0} {
                        set cursor [expr {$origin_x + int(ceil(($x1 - $origin_x) / double($site))) * $site}]
                        set moved 1
                    }
                }
            }
            if {$cursor + $cell_width > $row_x1} { error "insert_spare_group: $group runs off its row" }

            set inst [odb::dbInst_create $block $master ${group}_$name]
            $inst setOrient [$placement_row getOrient]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus LOCKED
            lappend spans [list $cursor [expr {$cursor + $cell_width}]]
            lappend cells $inst
            set cursor [expr {$cursor + $cell_width}]
        }
        dict set taken $row_y $spans
    }

    # tie every input low, and keep the gates, buffer and tie from repair
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[string match *_tie0 [$inst getName]] && [$mterm getName] eq $spare_tie_pin} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    return $cells
}

# Insert every group of a level and connect their supplies
proc insert_spares {level block flavour} {
    set taken [spare_obstacles $block]
    set count 0
    foreach point [spare_grid $level $block] {
        lassign $point column row x y

        # refuse a grid point inside a fence that still stands
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[spare_dbu $x] >= [$box xMin] && [spare_dbu $x] <= [$box xMax] &&
                    [spare_dbu $y] >= [$box yMin] && [spare_dbu $y] <= [$box yMax]} {
                    error "insert_spares: grid point $column $row lies inside fence [$region getName]"
                }
            }
        }
        incr count [llength [insert_spare_group $block $level $column $row $x $y $flavour taken]]
    }
    add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
    global_connect
    return $count
}

# Spare instances of a block, by group
proc spare_groups {block level} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^(spare_${level}_\\d+_\\d+)_(\[a-z\]+)\\d+\$" [$inst getName] -> group kind]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

# Class of a cell outside the distance rule's area
proc spare_exempt_class {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return logic }
    if {[regexp {^(input|output)\d+$} $name]} { return port }
    if {[regexp {^clk} $name]} { return tree }
    return repair
}

# Manhattan gap between two boxes {x0 y0 x1 y1}
proc spare_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {$dx + $dy}]
}

# Write the spare report of a level from its database. The distance rule
# covers every placed standard cell of the bank's core and of the top's
# spine. Cells of the top outside the spine are listed apart.
proc write_spare_report {level block file} {
    global spare_kinds
    set row_height [spare_dbu 0.27]
    set groups [spare_groups $block $level]
    set grid [dict create]
    foreach point [spare_grid $level $block] {
        lassign $point column row x y
        dict set grid spare_${level}_${column}_${row} [list $x $y]
    }

    set out [open $file w]
    puts $out "level $level"
    puts $out "groups [dict size $groups]"
    set kinds [dict create]
    foreach kind $spare_kinds { dict set kinds $kind 0 }
    set area 0.0
    set boxes [dict create]
    set lines {}
    foreach group [lsort -dictionary [dict keys $groups]] {
        set cells [dict get $groups $group]
        set x0 {}; set y0 {}; set x1 {}; set y1 {}
        foreach inst $cells {
            regexp {_([a-z]+)\d+$} [$inst getName] -> kind
            dict incr kinds $kind
            set box [$inst getBBox]
            set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend boxes $group $cell_box
            lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
            set area [expr {$area + [spare_um [$box dx]] * [spare_um [$box dy]]}]
            set load 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                incr load [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            set status [string map {LOCKED FIXED} [$inst getPlacementStatus]]
            lappend lines [format "cell %s %s %s %.3f %.3f dont_touch %d load %d" [$inst getName] \
                [[$inst getMaster] getName] $status [spare_um [$box xMin]] [spare_um [$box yMin]] \
                [$inst isDoNotTouch] $load]
        }
        set centre_x [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2.0}]
        set centre_y [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2.0}]
        if {[dict exists $grid $group]} {
            lassign [dict get $grid $group] grid_x grid_y
            set shift [expr {(abs($centre_x - [spare_dbu $grid_x]) + abs($centre_y - [spare_dbu $grid_y])) / double($row_height)}]
            set grid_text [format "%.3f %.3f" $grid_x $grid_y]
        } else {
            set shift -1
            set grid_text "none none"
        }
        lappend lines [format "group %s grid %s centre %.3f %.3f shift %.2f cells %d" $group $grid_text \
            [spare_um $centre_x] [spare_um $centre_y] $shift [llength $cells]]
    }
    dict for {kind count} $kinds { puts $out "kind $kind $count" }
    foreach line $lines { puts $out $line }
    puts $out [format "area %.3f" $area]

    # group outlines for a first, coarse search
    set outlines [dict create]
    dict for {group cell_boxes} $boxes {
        set x0 [tcl::mathfunc::min {*}[lmap b $cell_boxes { lindex $b 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap b $cell_boxes { lindex $b 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap b $cell_boxes { lindex $b 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap b $cell_boxes { lindex $b 3 }]]
        dict set outlines $group [list $x0 $y0 $x1 $y1]
    }
    if {$level eq "top"} {
        lassign [spare_spine $block] spine_y0 spine_y1
        set spine_y0 [spare_dbu $spine_y0]
        set spine_y1 [spare_dbu $spine_y1]
    }

    # nearest group of every logic cell
    set logic 0
    set largest -1
    set worst_cell ""
    set worst_group ""
    set exempt {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set nearest -1
        set nearest_group ""
        set candidates {}
        dict for {group outline} $outlines {
            lappend candidates [list [spare_gap $cell_box $outline] $group]
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate coarse group
            if {$nearest >= 0 && $coarse > $nearest} break
            foreach cell_of_group [dict get $boxes $group] {
                set gap [spare_gap $cell_box $cell_of_group]
                if {$nearest < 0 || $gap < $nearest} {
                    set nearest $gap
                    set nearest_group $group
                }
            }
        }
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$level eq "top" && ($centre_y < $spine_y0 || $centre_y > $spine_y1)} {
            lappend exempt [format "exempt %s %s %s %.3f %.3f %.3f" [$inst getName] [$master getName] \
                [spare_exempt_class $inst] [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um $nearest]]
            continue
        }
        incr logic
        if {$nearest > $largest} {
            set largest $nearest
            set worst_cell [$inst getName]
            set worst_group $nearest_group
        }
    }
    puts $out [format "logic %d largest %.3f cell %s group %s" $logic [spare_um $largest] $worst_cell $worst_group]
    foreach line $exempt { puts $out $line }
    puts $out "end"
    close $out
    return [list [dict size $groups] $logic [spare_um $largest] [llength $exempt]]
}
