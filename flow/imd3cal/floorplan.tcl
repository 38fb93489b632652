# imd3cal floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist and constraints
read_views
set netlist [env_or IMD3CAL_NETLIST [file join $build_dir 1_synth.v]]
read_verilog $netlist
link_design imd3cal
read_sdc [file join $root flow constraints imd3cal_func.sdc]
set_dont_use $::asap7_dont_use
load_rc

# Swap the plain flops for scan flops
source [file join $root flow common layout.tcl]
set block [ord::get_db_block]
set scan_enable [[[$block findBTerm scan_en] getNet] getName]
puts "floorplan: [swap_scan_flops $block $scan_enable] flops swapped for scan flops"

# Size the die from the bank
set bank_master [[ord::get_db] findMaster cal_bank]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set step_x [expr {floor(($bank_w + $channel_max) / $macro_step_x) * $macro_step_x}]
set channel [expr {$step_x - $bank_w}]
set core_w [expr {2 * $step_x + $bank_w}]
set die_w [expr {$core_w + 2 * $core_margin}]
set core_h [expr {round(($die_w / $die_aspect - 2 * $core_margin) / 0.27) * 0.27}]
set die_h [expr {$core_h + 2 * $core_margin}]
set spine [expr {$core_h - 2 * $bank_h}]
puts [format "floorplan: bank %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, channels %.3f um" \
    $bank_w $bank_h $die_w $die_h $spine $channel]
if {$spine < $spine_min} { error [format "spine of %.3f um is under %.1f um" $spine $spine_min] }
if {$channel > $channel_max} { error [format "channel of %.3f um is over %.1f um" $channel $channel_max] }

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source [file join $::asap7_dir openRoad make_tracks.tcl]

# Shift a placed bank along x by less than a track so that its pins lie on
# the tracks of their layer. A mirrored copy misses them by the parity of
# the bank's width. The shift goes east unless that leaves the die.
proc put_pins_on_tracks {inst pin} {
    set block [ord::get_db_block]
    set shape [lindex [[lindex [[[$inst getMaster] findMTerm $pin] getMPins] 0] getGeometry] 0]
    set grid [$block findTrackGrid [$shape getTechLayer]]
    set xs [$grid getGridX]
    set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set rect [odb::Rect]
    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    [$inst getTransform] apply $rect
    set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set shift [expr {(([lindex $xs 0] - $centre) % $pitch + $pitch) % $pitch}]
    if {[[$inst getBBox] xMax] + $shift > [[$block getDieArea] xMax]} { set shift [expr {$shift - $pitch}] }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    return [um $shift]
}

# Place the banks around the spine
set core_top [expr {$die_h - $core_margin}]
set north_y [expr {$core_margin + floor(($core_h - $bank_h) / 0.27) * 0.27}]
set spine_low [expr {$core_margin + $bank_h}]
set spine_high $north_y
foreach {name row column orient} $bank_slots {
    set x [expr {$core_margin + $column * $step_x}]
    set y [expr {$row eq "north" ? $north_y : $core_margin}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [[ord::get_db_block] findInst $name]
    set shift [put_pins_on_tracks $inst clk]
    set x [expr {$x + $shift}]
    $inst setPlacementStatus FIRM
    set halo [dbu $bank_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orient]
}

# Keep standard cells out of the channels but let repair buffers in
set channels {}
foreach {row y0 y1} [list north $spine_high $core_top south $core_margin $spine_low] {
    set edges {}
    foreach {name bank_row column orient} $bank_slots {
        if {$bank_row ne $row} continue
        set box [[[ord::get_db_block] findInst $name] getBBox]
        lappend edges [list [um [$box xMin]] [um [$box xMax]]]
    }
    set edges [lsort -real -index 0 $edges]
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
        lappend channels [list [lindex $west 1] $y0 [lindex $east 0] $y1]
    }
}
foreach box $channels {
    create_blockage -region $box -soft
    puts [format "floorplan: channel blockage %.3f %.3f %.3f %.3f" {*}$box]
}

# Cut rows around the banks and place taps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# Place the pins by edge and order
proc edge_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} { error "no port matches $pattern" }
        foreach name $found { if {$name ni $names} { lappend names $name } }
    }
    return $names
}

proc lay_pins {edge layer pitch names centre} {
    global die_w die_h
    set span [expr {($pitch * ([llength $names] - 1))}]
    set first [expr {$centre - $span / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {round(($first + $index * $pitch - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            west  { set location [list 0 [expr {$first + $span - ($along - $first)}]] }
            east  { set location [list $die_w [expr {$first + $span - ($along - $first)}]] }
            north { set location [list $along $die_h] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge, %.3f to %.3f um" [llength $names] $edge $first [expr {$first + $span}]]
}

set spine_centre [expr {($spine_low + $spine_high) / 2.0}]
set north_centre [expr {$core_margin + $north_mouth * $step_x + $bank_w + $channel / 2.0}]
set south_centre [expr {$core_margin + $south_mouth * $step_x + $bank_w + $channel / 2.0}]
foreach {edge layer pitch patterns} $pin_edges {
    set centre [dict get [dict create west $spine_centre east $spine_centre north $north_centre south $south_centre] $edge]
    lay_pins $edge $layer $pitch [edge_ports $patterns] $centre
}

# Remove the rows next to the M5 pins in the channel mouths. The M5 straps
# keep clear of the pins, so the rails of those rows would reach no strap.
set block [ord::get_db_block]
set keepout [dbu $pin_row_keepout]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} continue
            lappend pin_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
        }
    }
}
set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set near 0
    foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { set near 1; break }
    }
    if {!$near} continue
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed_cells
        }
    }
    odb::dbRow_destroy $row
    incr removed_rows
}
puts "floorplan: $removed_rows rows and their $removed_cells taps removed next to the pins"

# Build the power grid
source [file join $root flow imd3cal pdn.tcl]

# Set the routing layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

save_stage 2_floorplan
