# imd3cal ECO join

source [file join [file dirname [info script]] .. imd3cal common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow common scan_stitch.tcl]
source [file join $root flow imd3cal timing.tcl]
source [file join $root flow imd3cal_eco eco_place.tcl]
source $::env(LAYOUT_HOOKS)

read_db $::env(ECO_START)
read_top_scenes {SS FF}
load_rc
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_top_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Time the released top on placement estimates, the measure of the join
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
note_scene_slacks released

# Read the patch and its joins
source $::env(ECO_PATCH_CELLS)
set inputs [dict create]
set outputs [dict create]
set olds [dict create]
set clocks [dict create]
set released_nets [dict create]

proc port_bits {port width} {
    if {$width eq ""} { return [list $port] }
    set bits {}
    for {set b 0} {$b < $width} {incr b} { lappend bits "$port\[$b\]" }
    return $bits
}

proc join_input {port register polarity {width ""}} {
    foreach bit [port_bits $port $width] reg [port_bits $register $width] {
        dict set ::inputs $bit [list $reg $polarity]
    }
}

proc join_output {port register pin old {width ""}} {
    foreach bit [port_bits $port $width] reg [port_bits $register $width] old_bit [port_bits $old $width] {
        dict set ::outputs $bit [list $reg $pin $old_bit]
        dict set ::olds $old_bit $bit
    }
}

proc join_clock {port register} {
    dict set ::clocks $port $register
}

proc join_net {port net driver} {
    dict set ::released_nets $port [list $net $driver]
}

source $::env(ECO_JOINS)

# Find the released registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name -> base]} { dict set registers $base $inst }
}
proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "join: no released register $name" }
    return [dict get $::registers $name]
}

# Check that every port of the patch has a join, and every join a port
set port_names [dict create]
foreach port $patch_ports {
    lassign $port bit kind
    dict set port_names $bit $kind
    if {$kind eq "input" && ![dict exists $inputs $bit] && ![dict exists $olds $bit] && ![dict exists $clocks $bit]
        && ![dict exists $released_nets $bit]} {
        error "join: patch input $bit has no join"
    }
    if {$kind eq "output" && ![dict exists $outputs $bit]} { error "join: patch output $bit has no join" }
}
foreach bit [concat [dict keys $inputs] [dict keys $olds] [dict keys $clocks] [dict keys $outputs] [dict keys $released_nets]] {
    if {![dict exists $port_names $bit]} { error "join: $bit is no port of $patch_module" }
}
if {[llength $patch_assigns]} { error "join: the patch netlist has [llength $patch_assigns] assigns" }

# Move the joined D pins onto new nets that the patch drives. The old D nets
# are held from buffering later, since a buffer there costs the released
# path its slack.
set held {}
set touched [dict create]
set anchors [dict create]
set port_nets [dict create]
dict for {bit join} $outputs {
    lassign $join reg pin old_bit
    set inst [register $reg]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    set new_net [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $bit]"]
    $iterm disconnect
    $iterm connect $new_net
    dict set port_nets $bit $new_net
    dict set port_nets $old_bit $old_net
    dict set touched [$old_net getName] 1
    lappend held [$old_net getName]
    dict set touched [$new_net getName] 1
    dict set anchors $bit [eco::centre $inst]
    dict set anchors $old_bit [eco::centre $inst]
}
dict for {bit join} $inputs {
    dict set anchors $bit [eco::centre [register [lindex $join 0]]]
}

# Find each joined combinational net by name and stop if another cell drives
# it, since net names change with every layout of the released top
dict for {bit join} $released_nets {
    lassign $join name driver
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "join: no released net $name" }
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; [$iterm getInst] getName }]
    if {$drivers ne [list $driver]} { error "join: net $name is driven by {$drivers}, not $driver" }
    dict set port_nets $bit $net
    dict set touched $name 1
    dict set anchors $bit [eco::centre [$block findInst $driver]]
}

# Make the patch cells, with every flop as its scan twin
set new_cells {}
set internal [dict create]
set pending [dict create]
set flops {}
foreach cell $patch_cells {
    lassign $cell name master pins
    set twin [scan_twin_name $master]
    if {$twin ne ""} {
        set inst_name [string map {[ \\[ ] \\]} $name]
        set master $twin
    } else {
        set inst_name "eco_[string trim $name _]"
    }
    set found [$db findMaster $master]
    if {$found eq "NULL"} { error "join: no master $master" }
    if {[$block findInst $inst_name] ne "NULL"} { error "join: $inst_name exists in the released top" }
    set inst [odb::dbInst_create $block $found $inst_name]
    lappend new_cells $inst
    if {$twin ne ""} { lappend flops $inst }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "join: $master has no pin $pin" }
        if {[dict exists $port_nets $net]} {
            $iterm connect [dict get $port_nets $net]
        } elseif {[dict exists $inputs $net] || [dict exists $clocks $net]} {
            dict lappend pending $net $iterm
        } elseif {[dict exists $port_names $net]} {
            error "join: port $net of $inst_name has no net"
        } else {
            if {![dict exists $internal $net]} {
                set new_net [odb::dbNet_create $block "eco_[string trim $net _]"]
                dict set internal $net $new_net
                dict set touched [$new_net getName] 1
            }
            $iterm connect [dict get $internal $net]
        }
    }
}
stage_note "join: [llength $new_cells] patch cells, [llength $flops] of them scan flops, [dict size $internal] patch nets"

# Neighbours of each cell: on a net that it drives, the loads, and on a net
# that it reads, the driver, with the ports' registers as fixed points. The
# new flops' outputs are left out, because their paths have a whole cycle
# and a chain through them would pull each unit's logic towards the other.
# A joined D pin counts eight times, so that its gate stands at the flop.
set drivers [dict create]
set loads [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            dict set drivers [$net getName] $inst
        } else {
            dict lappend loads [$net getName] $inst
        }
    }
}
set port_of_net [dict create]
dict for {bit net} $port_nets { dict lappend port_of_net [$net getName] $bit }
foreach inst $new_cells {
    set fixed {}
    set linked {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $drivers $name] && [dict get $drivers $name] in $flops} continue
        set points {}
        set cells {}
        if {[dict exists $port_of_net $name]} {
            foreach bit [dict get $port_of_net $name] {
                set weight [expr {[dict exists $outputs $bit] || [dict exists $olds $bit] ? 8 : 1}]
                lappend points {*}[lrepeat $weight [dict get $anchors $bit]]
            }
        }
        if {[$iterm isOutputSignal]} {
            if {[dict exists $loads $name]} { lappend cells {*}[dict get $loads $name] }
        } elseif {[dict exists $drivers $name]} {
            lappend cells [dict get $drivers $name]
        }
        lappend fixed {*}$points
        lappend linked {*}$cells
    }
    dict set neighbours $inst [list $fixed $linked]
}
dict for {bit iterms} $pending {
    if {![dict exists $anchors $bit]} continue
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [dict get $neighbours $inst] fixed linked
        dict set neighbours $inst [list [linsert $fixed end [dict get $anchors $bit]] $linked]
    }
}

# Find each cell's place as the mean of its neighbours, starting from the
# mean of its anchors
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {bit point} $anchors {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set position [dict create]
foreach inst $new_cells {
    set fixed [lindex [dict get $neighbours $inst] 0]
    dict set position $inst [expr {[llength $fixed] ? [mean_point $fixed] : $middle}]
}
for {set round 0} {$round < 60} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        lassign [dict get $neighbours $inst] fixed linked
        set points $fixed
        foreach other $linked { lappend points [dict get $position $other] }
        dict set next $inst [expr {[llength $points] ? [mean_point $points] : [dict get $position $inst]}]
    }
    set position $next
}

# Put the cells into free sites, flops first, since they are the widest
set count [eco::index_free_sites $block $fillers]
stage_note "join: $count fillers indexed"
set ordered [concat $flops [lmap inst $new_cells { if {$inst in $flops} continue; set inst }]]
set moved 0.0
foreach inst $ordered {
    lassign [dict get $position $inst] x y
    eco::place_cell $block $inst [expr {round($x)}] [expr {round($y)}]
    lassign [eco::centre $inst] px py
    set moved [expr {$moved + abs($px - $x) + abs($py - $y)}]
}
stage_note [format "join: %d cells placed, %.2f um from their targets on average, %d fillers taken out" \
    [llength $ordered] [expr {[um $moved] / [llength $ordered]}] [llength $eco::removed]]

# Tap each joined register output where it runs nearest to its loads
dict for {bit iterms} $pending {
    if {[dict exists $clocks $bit]} continue
    lassign [dict get $inputs $bit] reg polarity
    set inst [register $reg]
    set root_net [[$inst findITerm QN] getNet]
    if {$root_net eq "NULL"} { error "join: $reg has no QN net" }
    set wanted [expr {$polarity eq "QN" ? 0 : 1}]
    set loads [lmap iterm $iterms { eco::centre [$iterm getInst] }]
    lassign [mean_point $loads] x y
    set best ""
    foreach copy [eco::net_copies $root_net] {
        lassign $copy net parity
        if {$parity != $wanted} continue
        set distance [eco::net_distance $net $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "join: no copy of $reg/QN with parity $wanted" }
    set net [lindex $best 1]
    foreach iterm $iterms { $iterm connect $net }
    dict set touched [$net getName] 1
}

# Clock each new flop from the leaf of the nearest released flop of the same
# unit on its branch, so that it shares the unit's clock arrival
set released_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $flops} continue
    dict lappend released_flops [list [scan_stitch::domain_of $inst] [scan_stitch::branch_of $inst]] $inst
}
proc nearest {insts x y} {
    set best ""
    foreach inst $insts {
        lassign [eco::centre $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    return [lindex $best 1]
}
set flop_group [dict create]
dict for {port iterms} $pending {
    if {![dict exists $clocks $port]} continue
    set reference [register [dict get $clocks $port]]
    set group [list [scan_stitch::domain_of $reference] [scan_stitch::branch_of $reference]]
    set unit [lindex [split [$reference getName] .] 0].
    set unit_flops [lmap inst [dict get $released_flops $group] {
        if {[string first $unit [$inst getName]] != 0} continue
        set inst
    }]
    stage_note "join: $port on clock [lindex $group 0], branch [expr {[lindex $group 1] eq {} ? {ungated} : [lindex $group 1]}], leaves of [llength $unit_flops] flops of $unit"
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [eco::centre $inst] x y
        set leaf [[[nearest $unit_flops $x $y] findITerm CLK] getNet]
        $iterm connect $leaf
        dict set touched [$leaf getName] 1
        dict set flop_group $inst $group
    }
}

# Join each new flop's scan enable to the nearest released leaf of scan_en,
# and stitch it into its chain behind the nearest released flop on its branch
set chains_file [file join [file dirname $::env(ECO_START)] scan_chains.txt]
set header {}
set chain_of [dict create]
set chains [dict create]
set in [open $chains_file]
while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "#"} { lappend header $line; continue }
    if {![regexp {^(\d+) \d+ (\S+)$} $line -> number name]} { error "join: unread chain line '$line'" }
    dict lappend chains $number $name
    dict set chain_of $name $number
}
close $in
set stitched 0
foreach inst $flops {
    lassign [eco::centre $inst] x y
    set group [dict get $flop_group $inst]
    set candidates {}
    foreach other [dict get $released_flops $group] {
        set name [$other getName]
        if {![dict exists $chain_of $name]} continue
        set chain [dict get $chains [dict get $chain_of $name]]
        if {[lsearch -exact $chain $name] == [llength $chain] - 1} continue
        lappend candidates $other
    }
    set previous [nearest $candidates $x $y]
    set se_net [[$previous findITerm SE] getNet]
    [$inst findITerm SE] connect $se_net
    dict set touched [$se_net getName] 1

    set number [dict get $chain_of [$previous getName]]
    set chain [dict get $chains $number]
    set index [lsearch -exact $chain [$previous getName]]
    set following [$block findInst [lindex $chain [expr {$index + 1}]]]
    set si [$following findITerm SI]
    set scan_net [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $scan_net
    $si connect [[$inst findITerm QN] getNet]
    dict set touched [$scan_net getName] 1
    dict set touched [[[$inst findITerm QN] getNet] getName] 1
    dict set chains $number [linsert $chain [expr {$index + 1}] [$inst getName]]
    dict set chain_of [$inst getName] $number
    incr stitched
}
stage_note "join: $stitched new flops stitched into their chains"

# Write the chain list, the new cells, the fillers taken out and the nets touched
set out [open [file join $build_dir scan_chains.txt] w]
foreach line $header {
    if {[regexp {^# chain (\d+) (clock \S+) length \d+ (.*)$} $line -> number clock rest]} {
        set line "# chain $number $clock length [llength [dict get $chains $number]] $rest"
    }
    puts $out $line
}
foreach number [lsort -integer [dict keys $chains]] {
    set order 0
    foreach name [dict get $chains $number] { puts $out "$number $order $name"; incr order }
}
close $out
eco::write_names [file join $build_dir 1_join_cells.txt] [lmap inst $new_cells { $inst getName }]
eco::write_names [file join $build_dir 1_join_fillers.txt] $eco::removed
eco::write_names [file join $build_dir 1_join_nets.txt] [lsort [dict keys $touched]]
eco::write_names [file join $build_dir 1_join_held.txt] $held
stage_note "join: [llength $new_cells] cells added, [llength $eco::removed] fillers taken out, [dict size $touched] nets touched"

# Time the joined top on placement estimates
estimate_parasitics -placement
note_scene_slacks joined
eco::note_patch_slacks joined [lmap inst $new_cells { $inst getName }]
report_scenes [file join $build_dir join_timing.rpt] 10

save_stage 1_join
