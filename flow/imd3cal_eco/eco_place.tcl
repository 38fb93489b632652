# ECO placement and join procs

namespace eval eco {
    variable rows
    variable free
    variable fillers
    variable edges
    variable removed {}
    variable penalty 500
}

# Index the free sites of every row: those under fillers, which a new cell
# may take out, and those left empty. A new cell joins no fence, so the
# fence boxes are taken out of the free intervals.
proc eco::index_free_sites {block filler_masters} {
    variable rows
    variable free
    variable fillers
    variable edges
    array unset free
    array unset fillers
    array unset edges
    set rows [dict create]
    set segments [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set width [expr {[$row getSiteCount] * [$row getSpacing]}]
        dict set rows $y [dict create orient [$row getOrient] site [$site getWidth] height [$site getHeight] origin $x]
        dict lappend segments $y [list $x [expr {$x + $width}]]
    }
    set ys [lsort -integer [dict keys $rows]]
    set height [dict get $rows [lindex $ys 0] height]

    # Note the fillers and the sites that other cells hold
    set count 0
    array set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] in $filler_masters} {
            lappend fillers([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
            incr count
            continue
        }
        set first [lsearch -sorted -integer -bisect $ys [$box yMin]]
        for {set i [expr {max($first, 0)}]} {$i < [llength $ys] && [lindex $ys $i] < [$box yMax]} {incr i} {
            set y [lindex $ys $i]
            if {$y + $height <= [$box yMin]} continue
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Free intervals: the row segments less the cells and the fences
    foreach y $ys {
        set intervals {}
        set cells [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
        foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
            lassign $segment x0 x1
            set at $x0
            foreach cell $cells {
                lassign $cell c0 c1
                if {$c1 <= $at || $c0 >= $x1} continue
                if {$c0 > $at} { lappend intervals [list $at $c0] }
                set at [expr {max($at, $c1)}]
            }
            if {$at < $x1} { lappend intervals [list $at $x1] }
        }
        foreach fence $fences {
            lassign $fence fx0 fy0 fx1 fy1
            if {$y + $height <= $fy0 || $y >= $fy1} continue
            set intervals [subtract_interval $intervals $fx0 $fx1]
        }
        set free($y) $intervals
        if {![info exists fillers($y)]} { set fillers($y) {} }
        set fillers($y) [lsort -integer -index 0 $fillers($y)]
        set edges($y) [row_edges $y]
    }
    return $count
}

proc eco::subtract_interval {intervals a b} {
    set result {}
    foreach interval $intervals {
        lassign $interval x0 x1
        if {$b <= $x0 || $a >= $x1} { lappend result $interval; continue }
        if {$x0 < $a} { lappend result [list $x0 $a] }
        if {$b < $x1} { lappend result [list $b $x1] }
    }
    return $result
}

# Edges of the fillers and of the free intervals of a row, sorted. A cell
# that starts and ends on them leaves no gap that needs a new filler.
proc eco::row_edges {y} {
    variable fillers
    variable free
    set edges {}
    foreach item $fillers($y) { lappend edges [lindex $item 0] [lindex $item 1] }
    foreach item $free($y) { lappend edges {*}$item }
    return [lsort -integer -unique $edges]
}

# Best start of a cell of width w in one row for a centre at x, as
# {cost start} or {} where nothing fits within the bound. A start or end off
# a filler edge costs a penalty, since the gap left beside the cell needs a
# new filler.
proc eco::best_in_row {y x w bound} {
    variable free
    variable edges
    variable rows
    variable penalty
    if {![info exists free($y)]} { return {} }
    set site [dict get $rows $y site]
    set origin [dict get $rows $y origin]
    set best {}
    foreach interval $free($y) {
        lassign $interval x0 x1
        if {$x1 - $x0 < $w} continue
        if {$bound ne "" && ($x0 - $x > $bound + $w || $x - $x1 > $bound + $w)} continue
        set start [expr {min(max($x - $w / 2, $x0), $x1 - $w)}]
        set start [expr {$origin + round(double($start - $origin) / $site) * $site}]
        if {$start < $x0} { incr start $site }
        if {$start + $w > $x1} { incr start -$site }
        if {$start < $x0} continue
        set candidates [list $start]
        set first [lsearch -sorted -integer -bisect $edges($y) [expr {$start - 4 * $w}]]
        foreach edge [lrange $edges($y) [expr {max(0, $first)}] end] {
            if {$edge > $start + 5 * $w} break
            if {$edge >= $x0 && $edge + $w <= $x1} { lappend candidates $edge }
            if {$edge - $w >= $x0 && $edge <= $x1} { lappend candidates [expr {$edge - $w}] }
        }
        foreach candidate $candidates {
            if {($candidate - $origin) % $site} continue
            set cost [expr {abs($candidate + $w / 2 - $x)}]
            if {[lsearch -sorted -integer $edges($y) $candidate] < 0} { incr cost $penalty }
            if {[lsearch -sorted -integer $edges($y) [expr {$candidate + $w}]] < 0} { incr cost $penalty }
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $candidate] }
        }
    }
    return $best
}

# Place a new cell into free sites nearest its centre (x, y) in database
# units, taking out the fillers in those sites. Returns the fillers removed.
proc eco::place_cell {block inst x y} {
    variable rows
    variable free
    variable fillers
    variable edges
    variable removed
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set ys [lsort -integer [dict keys $rows]]
    set target [expr {$y - $h / 2}]
    set below [lsearch -sorted -integer -bisect $ys $target]
    set above [expr {$below + 1}]
    set best {}
    while {$below >= 0 || $above < [llength $ys]} {
        # take the nearer of the next rows below and above
        set down [expr {$below >= 0 ? abs([lindex $ys $below] - $target) : ""}]
        set up [expr {$above < [llength $ys] ? abs([lindex $ys $above] - $target) : ""}]
        if {$up eq "" || ($down ne "" && $down <= $up)} {
            set row_y [lindex $ys $below]
            incr below -1
        } else {
            set row_y [lindex $ys $above]
            incr above
        }
        set dy [expr {abs($row_y - $target)}]
        if {[llength $best] && $dy >= [lindex $best 0]} break
        set bound [expr {[llength $best] ? [lindex $best 0] - $dy : ""}]
        set found [best_in_row $row_y $x $w $bound]
        if {![llength $found]} continue
        set cost [expr {[lindex $found 0] + $dy}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row_y [lindex $found 1]] }
    }
    if {![llength $best]} { error "eco::place_cell: no free sites for [$inst getName]" }
    lassign $best cost row_y start

    # Take out the fillers under the cell
    set taken {}
    set kept {}
    foreach item $fillers($row_y) {
        lassign $item x0 x1 name
        if {$x1 <= $start || $x0 >= $start + $w} { lappend kept $item; continue }
        set filler [$block findInst $name]
        if {$filler eq "NULL"} { error "eco::place_cell: filler $name is gone" }
        odb::dbInst_destroy $filler
        lappend taken $name
    }
    set fillers($row_y) $kept
    set free($row_y) [subtract_interval $free($row_y) $start [expr {$start + $w}]]
    set edges($row_y) [row_edges $row_y]
    lappend removed {*}$taken

    # A cell that repair put into a unit's fence leaves it, since the
    # free sites lie outside the fences
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    $inst setOrient [dict get $rows $row_y orient]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    return $taken
}

# Centre of an instance in database units
proc eco::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Copies of a net through buffers and inverters, with their parity to it,
# as a list of {net parity}. Clock nets are left out.
proc eco::net_copies {net {depth 4}} {
    set found [list [list $net 0]]
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current parity level
        set queue [lrange $queue 1 end]
        if {$level >= $depth} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} continue
            set next_parity [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set copy [$output getNet]
                if {[$copy getSigType] eq "CLOCK"} continue
                lappend found [list $copy $next_parity]
                lappend queue [list $copy $next_parity [expr {$level + 1}]]
            }
        }
    }
    return $found
}

# Distance from a point to the nearest instance pin of a net
proc eco::net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# Names listed one a line in a file
proc eco::read_names {file} {
    set names {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {$line ne ""} { lappend names $line }
    }
    close $in
    return $names
}

proc eco::write_names {file names} {
    set out [open $file w]
    foreach name $names { puts $out $name }
    close $out
}

# Worst slack of the paths through a set of cells in one scene, as
# {slack startpoint endpoint}
proc eco::worst_through {cells side scene} {
    set pins [get_pins -of_objects [get_cells $cells]]
    set paths [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc eco::note_patch_slacks {label cells} {
    foreach {side scene} {max func_SS min func_FF max shift_SS min shift_FF} {
        set worst [worst_through $cells $side $scene]
        if {![llength $worst]} { error "eco: no $side path through the new cells in $scene" }
        lassign $worst slack from to
        puts [format "stage: %s new logic %s %s %.1f ps, %s to %s" $label $scene \
            [expr {$side eq "max" ? "setup" : "hold"}] $slack $from $to]
    }
}

# Route the nets that the ECO touched: their old wires go, the global router
# updates their guides in one incremental session, and the detailed router
# routes them around the wires that stay
proc eco::route_nets {block names markers_report} {
    global_route -start_incremental
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        foreach iterm $iterms { $iterm disconnect }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach iterm $iterms { $iterm connect $net }
        incr count
    }
    global_route -end_incremental
    detailed_route -output_drc $markers_report -verbose 1
    return $count
}

# After a repair, place the cells that it added, and the new cells that it
# resized or moved, into free sites. masters holds every instance's master
# and place from before the repair. Returns the cells placed.
proc eco::settle_cells {block masters new_names filler_masters} {
    set new [dict create]
    foreach name $new_names { dict set new $name 1 }
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend moved $inst
        } elseif {[dict exists $new $name] && [lrange [dict get $masters $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend moved $inst
        }
    }
    set targets [dict create]
    foreach inst $moved {
        dict set targets $inst [centre $inst]
        $inst setPlacementStatus UNPLACED
    }
    index_free_sites $block $filler_masters
    foreach inst [lsort -command eco::wider $moved] {
        lassign [dict get $targets $inst] x y
        place_cell $block $inst $x $y
    }
    return $moved
}

proc eco::wider {a b} {
    return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# Nets of the given cells, supplies left out
proc eco::cell_nets {insts} {
    set names [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set names [$net getName] 1 }
        }
    }
    return [dict keys $names]
}

# Hold every released cell and net, so that repair changes the new cells and
# the nets that the ECO joined alone
proc eco::hold_released {new_cells nets held} {
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $new_cells]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $nets]
    set_dont_touch [get_nets $held]
}

proc eco::free_released {} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}

# Master and place of every instance, as a dict of name to
# {master x y orientation}
proc eco::masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $masters
}

# Keep the released cells that repair sized where they stand: a wider cell
# takes the free sites beside it, and one that finds none there gets its old
# master back. Returns the cells that keep their new size.
proc eco::fit_resized {block masters new_names filler_masters} {
    variable free
    variable fillers
    variable edges
    variable removed
    set db [ord::get_db]
    set new [dict create]
    foreach name $new_names { dict set new $name 1 }

    # Put every released cell that repair changed back as it was, noting the
    # new masters
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict exists $new $name]} continue
        lassign [dict get $masters $name] old x y orient
        set master [$inst getMaster]
        if {$old eq [$master getName] && [list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} continue
        if {$old ne [$master getName]} {
            lappend changed [list $inst $master]
            $inst swapMaster [$db findMaster $old]
        }
        $inst setOrient $orient
        eco::keep_corner $inst $x $y
    }

    # Keep a new size where the sites to the right of the cell are free
    index_free_sites $block $filler_masters
    set kept {}
    set reverted 0
    foreach item $changed {
        lassign $item inst master
        lassign [$inst getLocation] x y
        set old_end [[$inst getBBox] xMax]
        set end [expr {$x + [$master getWidth]}]
        set room [expr {$end <= $old_end}]
        foreach interval $free($y) {
            if {[lindex $interval 0] <= $old_end && [lindex $interval 1] >= $end} { set room 1 }
        }
        if {!$room} { incr reverted; continue }
        set kept_fillers {}
        foreach filler $fillers($y) {
            lassign $filler x0 x1 name
            if {$x1 <= $old_end || $x0 >= $end} { lappend kept_fillers $filler; continue }
            odb::dbInst_destroy [$block findInst $name]
            lappend removed $name
        }
        set fillers($y) $kept_fillers
        if {$end > $old_end} { set free($y) [subtract_interval $free($y) $old_end $end] }
        set edges($y) [row_edges $y]

        # A flipped cell keeps its origin at its right edge, so move the
        # origin back by the growth to keep the corner that the DEF gives
        $inst swapMaster $master
        eco::keep_corner $inst $x $y
        lappend kept $inst
    }
    puts "stage: [llength $kept] released cells sized in place, $reverted given their old size back for want of room"
    return $kept
}

# Move an instance's origin so that its lower-left corner lands on x y
proc eco::keep_corner {inst x y} {
    lassign [$inst getLocation] px py
    lassign [$inst getOrigin] ox oy
    $inst setOrigin [expr {$ox + $x - $px}] [expr {$oy + $y - $py}]
    lassign [$inst getLocation] px py
    if {$px != $x || $py != $y} { error "eco::keep_corner: [$inst getName] stays at $px $py" }
}
