# Hold cells of the routed top by path class

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
source [file join $root flow common asap7.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_classes: $name is not set" }
    return $::env($name)
}

proc need_file {file} {
    if {![file exists $file] || [file size $file] == 0} { error "hold_classes: $file is missing or empty" }
    return $file
}

# Read the inputs. HOLD_SPEF is the extracted wires, or the word placement
# for the estimates that the tree stage's repair works on.
set corner [need_env HOLD_CORNER]
set database [need_file [need_env HOLD_DB]]
set spef [need_env HOLD_SPEF]
if {$spef ne "placement"} { need_file $spef }
set bank_views [need_env HOLD_BANK_VIEWS]
set output [need_env HOLD_OUT]
set_thread_count [need_env HOLD_THREADS]
set flavours {RVT LVT SLVT}
source [file join $root flow imd3cal timing.tcl]
need_file [bank_view $corner]

# Read the stage lists, earliest stage first. A hold cell found in none of
# them was added after the last listed stage.
set stage_lists {}
if {[info exists ::env(HOLD_STAGE_LISTS)]} { set stage_lists $::env(HOLD_STAGE_LISTS) }
set last_stage [expr {[info exists ::env(HOLD_LAST_STAGE)] ? $::env(HOLD_LAST_STAGE) : "later"}]
set first_stage [dict create]
foreach entry $stage_lists {
    if {![regexp {^([a-z_]+)=(.+)$} $entry -> stage file]} { error "hold_classes: stage list entry '$entry' is not STAGE=FILE" }
    set channel [open [need_file $file]]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        if {![regexp {^hold[0-9]+$} $line]} { error "hold_classes: unparsed line in $file: $line" }
        if {![dict exists $first_stage $line]} { dict set first_stage $line $stage }
    }
    close $channel
    puts "hold: [llength [dict keys $first_stage]] hold cells listed up to stage $stage"
}

# Find the hold cells by the name that repair gives them
read_db $database
set block [ord::get_db_block]
set hold_insts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set hold_insts [$inst getName] $inst }
}
if {![dict size $hold_insts]} {
    error "hold_classes: no hold cells (hold<N>) in [file tail $database], so it is no layout that repair has fixed for hold"
}
puts "hold: [dict size $hold_insts] hold cells in [file tail $database]"

# Check each for one input, and note its master and stage
set masters [dict create]
set stages [dict create]
dict for {name inst} $hold_insts {
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] }
    }
    if {$inputs ne "A" || [$inst findITerm Y] eq "NULL"} {
        error "hold_classes: hold cell $name ($master) is not a cell from A to Y"
    }
    dict incr masters $master
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $last_stage}]
    dict set stages $name $stage
}
set gone 0
foreach name [dict keys $first_stage] {
    if {![dict exists $hold_insts $name]} { incr gone }
}
puts "hold: $gone listed hold cells are no longer in the layout"
foreach master [lsort [dict keys $masters]] { puts "hold: master $master [dict get $masters $master]" }

# Chain the hold cells that drive only the next one. Every cell of such a
# segment lies on the same paths, so one search serves the segment.
set next [dict create]
set has_previous [dict create]
dict for {name inst} $hold_insts {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver eq "" || ![dict exists $hold_insts $driver]} continue
    set driven [[[dict get $hold_insts $driver] findITerm Y] getNet]
    if {[llength [$driven getITerms]] == 2 && [llength [$driven getBTerms]] == 0} {
        dict set next $driver $name
        dict set has_previous $name 1
    }
}
set segments {}
foreach name [lsort -dictionary [dict keys $hold_insts]] {
    if {[dict exists $has_previous $name]} continue
    set segment [list $name]
    while {[dict exists $next [lindex $segment end]]} { lappend segment [dict get $next [lindex $segment end]] }
    lappend segments $segment
}
set chained [tcl::mathop::+ {*}[lmap segment $segments { llength $segment }]]
if {$chained != [dict size $hold_insts]} { error "hold_classes: segments hold $chained of [dict size $hold_insts] hold cells" }
puts "hold: [llength $segments] segments of hold cells in series"

# Count the unannotated drivers, and return the hold cells among them
proc unannotated_hold_cells {hold_insts} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated [dict create]
    set counts [dict create]
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            dict set unannotated $name 1
        } elseif {[string trim $line] ne ""} {
            error "hold_classes: unparsed annotation line: $line"
        }
    }
    if {[dict size $counts] != 2} { error "hold_classes: report_parasitic_annotation gave no counts" }
    set bare {}
    foreach name [dict keys $hold_insts] {
        if {[dict exists $unannotated $name/Y]} { lappend bare $name }
    }
    puts "hold: [dict get $counts unannotated] drivers unannotated, [dict get $counts {partially unannotated}] in part, [llength $bare] of them hold cells"
    return $bare
}

# Time the layout at one corner in both modes, and stop where the SPEF
# leaves a hold cell's wires unannotated
set ::clock_tree_built 1
read_top_scenes [list $corner]
if {$spef eq "placement"} {
    source [file join $root flow imd3cal settings.tcl]
    source [file join $::asap7_dir setRC.tcl]
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_spef $spef
    set bare [unannotated_hold_cells $hold_insts]
    if {[llength $bare]} {
        error "hold_classes: [file tail $spef] leaves [llength $bare] hold cells unannotated, such as [lindex $bare 0]"
    }
}
read_top_constraints
set scenes [list func_$corner shift_$corner]
foreach scene $scenes {
    if {$scene ni [scene_names]} { error "hold_classes: scene $scene was not defined" }
    puts "hold: [scene_line $scene]"
}

# Classify a path's start or end as port, bank, register or clock gate
proc end_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "cal_bank"} { return bank }
    if {[regexp {^ICG} $ref]} { return gate }
    if {[regexp {^(DFF|SDF)} $ref]} { return register }
    error "hold_classes: path end $name on a $ref, which is no register, gate, bank or port"
}

# Sort a path into its class by its ends
proc path_class {start_kind start end_kind end} {
    if {[regexp {/SI$} $end] || [regexp {^scan_in\[} $start] || [regexp {^scan_out\[} $end]
            || [regexp {/scan_in\[} $end] || [regexp {/scan_out\[} $start]} {
        return scan_shift
    }
    if {$start_kind eq "port" || $end_kind eq "port"} { return ports }
    if {$start_kind eq "bank" && $end_kind eq "bank"} { return bank_to_bank }
    if {$start_kind eq "bank"} { return bank_to_top }
    if {$end_kind eq "bank"} { return top_to_bank }
    return inside_top
}

# Find the clock pin of a register, gate or bank
proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK clk}} { return $pin }
    }
    error "hold_classes: [get_full_name $cell] has no clock pin"
}

# Walk the clock cells from the clock port down to a clock pin, port first
set chains [dict create]
proc clock_chain {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { error "hold_classes: clock pin [get_full_name $pin] has no net" }
    set key [get_full_name $net]
    if {[dict exists $::chains $key]} { return [dict get $::chains $key] }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] != 1} { error "hold_classes: clock net $key has no driver" }
        set chain [list [get_full_name $ports]]
    } else {
        if {[llength $drivers] != 1} { error "hold_classes: clock net $key has [llength $drivers] drivers" }
        set cell [get_cells -of_objects $drivers]
        set ref [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB)} $ref]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        } elseif {[regexp {^ICG} $ref]} {
            set input [clock_pin $cell]
        } else {
            error "hold_classes: clock net $key is driven by a $ref, which the tree walk does not know"
        }
        set chain [concat [clock_chain $input] [list [get_full_name $cell]]]
    }
    dict set ::chains $key $chain
    return $chain
}

# Name the branch: the root gate, the free branch, or the head of a gate
# for the gate's own enable flop
proc branch_of {chain} {
    foreach cell $chain {
        if {[regexp {g_bank\[([0-9])\]\.u_gate\.u_icg$} $cell -> bank]} { return gate_bank$bank }
        if {[regexp {u_(lag|corr)_gate\.u_icg$} $cell -> unit]} { return gate_$unit }
    }
    foreach cell $chain {
        if {$cell eq "clk_free" || [string match clk_free_delay_* $cell]} { return free }
        if {[regexp {^clk_head_([0-9]+)(_delay_[0-9]+)?$} $cell -> head]} { return head$head }
    }
    return [lindex $chain 0]
}

# Find the branch's head buffer, or the chain's first cell without one
proc head_of {chain} {
    foreach cell $chain {
        if {[regexp {^(clk_head_[0-9]+|clk_free)$} $cell]} { return $cell }
    }
    return [lindex $chain 0]
}

# Find the last cell that two chains share, and the cells below it
proc common_point {a b} {
    set shared 0
    while {$shared < [llength $a] && $shared < [llength $b] && [lindex $a $shared] eq [lindex $b $shared]} { incr shared }
    if {!$shared} { return [list none [llength $a] [llength $b]] }
    return [list [lindex $a [expr {$shared - 1}]] [expr {[llength $a] - $shared}] [expr {[llength $b] - $shared}]]
}

# Read the early and late rising clock arrival at a pin in one scene
set arrivals [dict create]
proc clock_arrival {scene object} {
    set key "$scene [get_full_name $object]"
    if {[dict exists $::arrivals $key]} { return [dict get $::arrivals $key] }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $object]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold_classes: no rising clock arrival at [get_full_name $object] in $scene"
    }
    dict set ::arrivals $key [list $early $late]
    return [list $early $late]
}

# Find the output of a clock cell, or the clock port itself
proc output_of {name} {
    set ports [get_ports -quiet $name]
    if {[llength $ports]} { return $ports }
    return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

# Look up the bank view's clock tree path behind its clk pin
set view_text ""
proc bank_tree_path {kind slew} {
    if {$::view_text eq ""} {
        set channel [open [bank_view $::corner]]
        set ::view_text [read $channel]
        close $channel
    }
    set text $::view_text
    set at [string first "lu_table_template(template_3)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} { error "hold_classes: no template_3 in the bank view" }
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise[^v]*values\("([^"]+)"\)} $text -> values]} {
        error "hold_classes: no ${kind}_clock_tree_path in the bank view"
    }
    return [interpolate [split $index ,] [split $values ,] $slew]
}

# Give the clock arrival at the registers behind a clock pin: the pin
# itself for a top register, the pin plus the view's tree for a bank
proc register_arrival {scene pin} {
    lassign [clock_arrival $scene $pin] early late
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "cal_bank"} {
        lassign [worst_clock_slew $scene [list $pin]] slew
        set early [expr {$early + [bank_tree_path min $slew]}]
        set late [expr {$late + [bank_tree_path max $slew]}]
    }
    return [list $early $late]
}

# Add up the delay of the hold cells along a path, their own arcs and the
# wires from one hold cell to the next, and return each cell's arc too
proc inserted_delay {points} {
    set delay 0.0
    set cells [dict create]
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        set from [get_full_name [get_property [lindex $points $i] pin]]
        set to [get_full_name [get_property [lindex $points $i+1] pin]]
        set step [expr {[get_property [lindex $points $i+1] arrival] - [get_property [lindex $points $i] arrival]}]
        if {[regexp {^(hold[0-9]+)/A$} $from -> cell] && $to eq "$cell/Y"} {
            set delay [expr {$delay + $step}]
            dict set cells $cell $step
        } elseif {[regexp {^hold[0-9]+/Y$} $from] && [regexp {^hold[0-9]+/A$} $to]} {
            set delay [expr {$delay + $step}]
        }
    }
    return [list $delay $cells]
}

# Print a time, or a dash for none
proc format_time {value} {
    if {$value eq ""} { return - }
    return [format %.1f $value]
}

# Note the clock arrival at the root and at each branch head
file mkdir [file dirname $output]
set branches [open $output.branches.part w]
puts $branches [join {cell pin scene early late} \t]
set found 0
foreach cell [get_cells -quiet {clk_root clk_free clk_head_*}] {
    if {![regexp {^(clk_root|clk_free|clk_head_[0-9]+)$} [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ni {A Y}} continue
        lassign [clock_arrival func_$corner $pin] early late
        puts $branches [join [list [get_full_name $cell] [get_property $pin lib_pin_name] func_$corner $early $late] \t]
    }
    incr found
}
close $branches
if {$found < 2} { error "hold_classes: found $found of the clock root and branch heads" }
puts "hold: clock root and [expr {$found - 1}] branch heads"

# Find the worst hold path through each segment in either mode
set rows [open $output.paths.part w]
puts $rows [join {segment cells scene class start end start_kind end_kind slack inserted hold_on_path
    launch_pin launch_early launch_late capture_pin capture_early capture_late
    common common_early common_late launch_levels capture_levels launch_branch capture_branch
    launch_head capture_head} \t]
set segment_class [dict create]
set cell_delay [dict create]
set sample_paths {}
set class_cells [dict create]
set untimed 0
set done 0
set started [clock seconds]
foreach segment $segments {
    set tail [lindex $segment end]
    set worst ""
    foreach scene $scenes {
        foreach path_end [find_timing_paths -path_delay min -through [get_pins $tail/Y] -group_path_count 1 -scenes $scene] {
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack]} continue
            if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $scene $slack $path_end] }
        }
    }
    incr done
    if {$done % 500 == 0} { puts "hold: $done of [llength $segments] segments searched, [expr {[clock seconds] - $started}] s" }
    if {$worst eq ""} {
        dict set segment_class [lindex $segment 0] untimed
        dict incr class_cells untimed [llength $segment]
        incr untimed [llength $segment]
        continue
    }
    lassign $worst scene slack path_end
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_kind [end_kind $start_pin]
    set end_kind [end_kind $end_pin]
    set class [path_class $start_kind $start $end_kind $end]
    lassign [inserted_delay $points] inserted arcs
    set on_path [dict size $arcs]
    foreach name $segment {
        if {![dict exists $arcs $name]} { error "hold_classes: the worst path through $tail misses $name of its own segment" }
        dict set cell_delay $name [dict get $arcs $name]
    }

    # trace both ends' clocks
    set launch_pin ""; set launch {"" ""}; set launch_chain {}
    if {$start_kind ne "port"} {
        set clock [clock_pin [get_cells -of_objects $start_pin]]
        set launch_pin [get_full_name $clock]
        set launch [register_arrival $scene $clock]
        set launch_chain [clock_chain $clock]
    }
    set capture_pin ""; set capture {"" ""}; set capture_chain {}
    if {$end_kind ne "port"} {
        set clock [get_property $path_end endpoint_clock_pin]
        set capture_pin [get_full_name $clock]
        set capture [register_arrival $scene $clock]
        set capture_chain [clock_chain $clock]
    }
    set common port; set common_time {"" ""}; set levels {"" ""}
    if {[llength $launch_chain] && [llength $capture_chain]} {
        lassign [common_point $launch_chain $capture_chain] common launch_levels capture_levels
        set levels [list $launch_levels $capture_levels]
        if {$common ne "none"} { set common_time [clock_arrival $scene [output_of $common]] }
    }
    set launch_branch port; set launch_head port
    if {[llength $launch_chain]} { set launch_branch [branch_of $launch_chain]; set launch_head [head_of $launch_chain] }
    set capture_branch port; set capture_head port
    if {[llength $capture_chain]} { set capture_branch [branch_of $capture_chain]; set capture_head [head_of $capture_chain] }

    set fields [list [lindex $segment 0] [llength $segment] $scene $class $start $end $start_kind $end_kind \
        [format_time $slack] [format_time $inserted] $on_path \
        [expr {$launch_pin eq "" ? "-" : $launch_pin}] [format_time [lindex $launch 0]] [format_time [lindex $launch 1]] \
        [expr {$capture_pin eq "" ? "-" : $capture_pin}] [format_time [lindex $capture 0]] [format_time [lindex $capture 1]] \
        $common [format_time [lindex $common_time 0]] [format_time [lindex $common_time 1]] \
        [expr {[lindex $levels 0] eq "" ? "-" : [lindex $levels 0]}] [expr {[lindex $levels 1] eq "" ? "-" : [lindex $levels 1]}] \
        $launch_branch $capture_branch $launch_head $capture_head]
    puts $rows [join $fields \t]
    lappend sample_paths [list $class $scene $start $end [dict keys $arcs] $inserted $slack]
    dict set segment_class [lindex $segment 0] $class
    dict incr class_cells $class [llength $segment]
}
close $rows
puts "hold: searched [llength $segments] segments in [expr {[clock seconds] - $started}] s"

# Write each hold cell with its master, stage, segment and delay
set cells [open $output.cells.part w]
puts $cells [join {cell master stage segment class delay} \t]
foreach segment $segments {
    foreach name $segment {
        set delay [expr {[dict exists $cell_delay $name] ? [format %.1f [dict get $cell_delay $name]] : "-"}]
        puts $cells [join [list $name [[[dict get $hold_insts $name] getMaster] getName] [dict get $stages $name] \
            [lindex $segment 0] [dict get $segment_class [lindex $segment 0]] $delay] \t]
    }
}
close $cells

foreach class [lsort [dict keys $class_cells]] { puts "hold: class $class [dict get $class_cells $class] cells" }
if {$untimed == [dict size $hold_insts]} { error "hold_classes: no hold cell lies on a timed hold path" }

# Time one path from its start pin to its end in one scene
proc path_slack {scene start end} {
    set path_ends [find_timing_paths -path_delay min -through [get_pins_or_port $start] -to [get_pins_or_port $end] \
        -group_path_count 1 -scenes $scene]
    if {[llength $path_ends] != 1} { error "hold_classes: no hold path from $start to $end in $scene" }
    return [get_property [lindex $path_ends 0] slack]
}

proc get_pins_or_port {name} {
    if {[string first / $name] < 0} { return [get_ports $name] }
    return [get_pins $name]
}

# Take the hold cells off a sample of paths that share no cell, start or
# end, and compare the change of their hold slack with the delay counted
# for the cells. Placement estimates serve before and after, because the
# SPEF has no wires for the joined nets.
set remove [expr {[info exists ::env(HOLD_REMOVE)] ? $::env(HOLD_REMOVE) : 0}]
if {$remove > 0} {
    if {$spef ne "placement"} { error "hold_classes: HOLD_REMOVE needs HOLD_SPEF=placement" }
    # pick paths of each class in turn, spread over the class
    set by_class [dict create]
    foreach sample $sample_paths { dict lappend by_class [lindex $sample 0] $sample }
    set classes [lsort [dict keys $by_class]]
    set share [expr {max(1, $remove / [llength $classes])}]
    set used [dict create]
    set chosen {}
    for {set round 0} {$round < $share && [llength $chosen] < $remove} {incr round} {
        foreach class $classes {
            set members [dict get $by_class $class]
            set index [expr {($round * max(1, [llength $members] / $share)) % [llength $members]}]
            lassign [lindex $members $index] - - start end path_cells
            set keys [concat [list $start $end] $path_cells]
            set free 1
            foreach key $keys {
                if {[dict exists $used $key]} { set free 0 }
            }
            if {!$free || [llength $chosen] >= $remove} continue
            foreach key $keys { dict set used $key 1 }
            lappend chosen [lindex $members $index]
        }
    }
    set before [lmap sample $chosen { path_slack [lindex $sample 1] [lindex $sample 2] [lindex $sample 3] }]
    set removed [concat {*}[lmap sample $chosen { lindex $sample 4 }]]
    remove_buffers [get_cells $removed]
    estimate_parasitics -placement
    set probe [open $output.removal.part w]
    puts $probe [join {class scene start end cells inserted before after change} \t]
    foreach sample $chosen slack $before {
        lassign $sample class scene start end path_cells inserted
        set after [path_slack $scene $start $end]
        puts $probe [join [list $class $scene $start $end [llength $path_cells] [format_time $inserted] \
            [format_time $slack] [format_time $after] [format_time [expr {$slack - $after}]]] \t]
    }
    close $probe
    file rename -force $output.removal.part $output.removal.tsv
    puts "hold: took [llength $removed] hold cells off [llength $chosen] paths, compared in $output.removal.tsv"
}
foreach kind {paths cells branches} { file rename -force $output.$kind.part $output.$kind.tsv }
puts "hold: wrote $output.paths.tsv, $output.cells.tsv and $output.branches.tsv"
