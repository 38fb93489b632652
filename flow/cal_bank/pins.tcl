# Bank pins, all on the south edge

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# Bound the edge by the observation SRAMs
set west_box [[dict get $srams obs0] getBBox]
set east_box [[dict get $srams obs1] getBBox]
set inner_west [expr {[ord::dbu_to_microns [$west_box xMax]] + $bank_macro_halo}]
set inner_east [expr {[ord::dbu_to_microns [$east_box xMin]] - $bank_macro_halo}]

# Group the ports by bus, bits in order
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}
proc bus_pins {buses names} {
    set pins {}
    foreach bus $names {
        if {![dict exists $buses $bus]} { error "pins: no port $bus" }
        foreach bit [lsort -integer -index 0 [dict get $buses $bus]] { lappend pins [lindex $bit 1] }
    }
    return $pins
}
set groups [dict create \
    tap_in [bus_pins $buses {tap_in}] \
    west [bus_pins $buses {rd_valid rd_clear rd_ref_addr rd_obs_addr rd_rot rd_half cfg_valid cfg_addr cfg_data bank_id rst_n clk}] \
    middle [bus_pins $buses {wr_en wr_addr wr_ref wr_obs obs_valid obs_data xb_valid xb_data}] \
    east [bus_pins $buses {acc_sel acc_out scan_en test_mode scan_in scan_out}] \
    tap_out [bus_pins $buses {tap_out}]]
set signals 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr signals }
}
set placed [concat {*}[dict values $groups]]
if {[llength [lsort -unique $placed]] != $signals || [llength $placed] != $signals} {
    error "pins: the groups hold [llength $placed] pins for $signals signal ports"
}

# Lay each group out from its start on every third M5 track
proc place_group {pins start} {
    global bank_pin_layer bank_pin_pitch bank_pin_size
    set y [expr {[lindex $bank_pin_size 1] / 2.0}]
    set x [expr {0.012 + ceil(($start - 0.012) / 0.048) * 0.048}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $bank_pin_layer -location [list $x $y] -pin_size $bank_pin_size
        set x [expr {$x + $bank_pin_pitch}]
    }
    return $x
}
proc group_span {pins} {
    global bank_pin_pitch
    return [expr {[llength $pins] * $bank_pin_pitch}]
}

set third [expr {$die_width / 3.0}]
set tap_in_end [place_group [dict get $groups tap_in] $inner_west]
set tap_out_start [expr {$inner_east - [group_span [dict get $groups tap_out]]}]
place_group [dict get $groups tap_out] $tap_out_start
set middle [dict get $groups middle]
place_group $middle [expr {$die_width / 2.0 - [group_span $middle] / 2.0}]
set west [dict get $groups west]
place_group $west [expr {($tap_in_end + $third) / 2.0 - [group_span $west] / 2.0}]
set east [dict get $groups east]
place_group $east [expr {(2 * $third + $tap_out_start) / 2.0 - [group_span $east] / 2.0}]

foreach {name pins} $groups { stage_note "pins $name: [llength $pins]" }
if {[group_span $middle] > $third} { error "pins: the middle group is wider than a third of the edge" }
