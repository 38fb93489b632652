# Scan chain stitching

namespace eval scan_stitch {
    variable buffer_pattern {^(BUF|HB|CKBUF)}
    variable inverter_pattern {^(INV|CKINV)}
    variable tie_pattern {^TIE(LO|HI)}
    variable clock_pins {CLK clk}
    variable clock_memo
    variable source_memo
    variable enable_memo
    variable async_ports {}
    variable fed_through
}

# Signal inputs of an instance
proc scan_stitch::signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        lappend pins $iterm
    }
    return $pins
}

# Driver of a net as {iterm OBJECT}, {port OBJECT} or {}
proc scan_stitch::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return {}
}

# Input pins and output ports that a net feeds
proc scan_stitch::sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}

proc scan_stitch::is_buffer {inst} {
    variable buffer_pattern
    return [regexp $buffer_pattern [[$inst getMaster] getName]]
}

proc scan_stitch::is_tie {inst} {
    variable tie_pattern
    return [regexp $tie_pattern [[$inst getMaster] getName]]
}

# Whether a net is the enable or hangs on it through buffers
proc scan_stitch::on_enable {net enable} {
    variable enable_memo
    set path {}
    set result 0
    while {$net ne "NULL"} {
        set id [$net getId]
        if {[info exists enable_memo($id)]} { set result $enable_memo($id); break }
        lappend path $id
        if {$id == [$enable getId]} { set result 1; break }
        set found [driver $net]
        if {![llength $found] || [lindex $found 0] ne "iterm"} break
        set inst [[lindex $found 1] getInst]
        if {![is_buffer $inst]} break
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    foreach id $path { set enable_memo($id) $result }
    return $result
}

proc scan_stitch::clock_pin {inst} {
    variable clock_pins
    foreach name $clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
}

# Trace a clock net back through buffers, inverters and clock gates to its
# port. Returns the port name, or fails on any other cell or an inversion.
proc scan_stitch::clock_source {net} {
    variable clock_memo
    variable inverter_pattern
    set id [$net getId]
    if {[info exists clock_memo($id)]} { return $clock_memo($id) }
    set start [$net getName]
    set inversions 0
    set seen {}
    while {1} {
        if {[info exists clock_memo([$net getId])]} {
            set port $clock_memo([$net getId])
            break
        }
        lappend seen [$net getId]
        set found [driver $net]
        if {![llength $found]} { error "scan_stitch: clock net $start has no driver" }
        lassign $found kind object
        if {$kind eq "port"} {
            set port [$object getName]
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[[$object getMTerm] getName] eq "GCLK"} {
            set next [$inst findITerm CLK]
        } else {
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} {
                error "scan_stitch: clock net $start passes [$inst getName] ($master)"
            }
            set next [lindex $inputs 0]
            if {[regexp $inverter_pattern $master]} { incr inversions }
        }
        set net [$next getNet]
        if {$net eq "NULL"} { error "scan_stitch: clock pin [$inst getName] has no net" }
    }
    if {$inversions % 2} { error "scan_stitch: clock net $start is inverted from $port" }
    foreach id $seen { set clock_memo($id) $port }
    return $port
}

# Domain of an instance's clock pin, or empty where it has none
proc scan_stitch::domain_of {inst} {
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} { return "" }
    return [clock_source [$pin getNet]]
}

# Clock domains and asynchronous ports that reach a net through logic.
# Walks the cone with an explicit stack, since cones can be deep.
proc scan_stitch::net_sources {net} {
    variable source_memo
    variable async_ports
    set stack [list $net]
    set visiting [dict create]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set id [$current getId]
        if {[info exists source_memo($id)]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set found [driver $current]
        if {![llength $found]} {
            set source_memo($id) {}
            set stack [lrange $stack 0 end-1]
            continue
        }
        lassign $found kind object
        if {$kind eq "port"} {
            set name [$object getName]
            set source_memo($id) [expr {$name in $async_ports ? [list async:$name] : {}}]
            set stack [lrange $stack 0 end-1]
            continue
        }
        set inst [$object getInst]
        if {[[$inst getMaster] isBlock] || [clock_pin $inst] ne ""} {
            set domain [domain_of $inst]
            set source_memo($id) [expr {$domain eq "" ? {} : [list $domain]}]
            set stack [lrange $stack 0 end-1]
            continue
        }
        set pending {}
        set merged {}
        foreach iterm [signal_inputs $inst] {
            set input [$iterm getNet]
            if {$input eq "NULL"} continue
            set input_id [$input getId]
            if {[info exists source_memo($input_id)]} {
                lappend merged {*}$source_memo($input_id)
            } elseif {![dict exists $visiting $input_id]} {
                lappend pending $input
            }
        }
        if {[llength $pending] && ![dict exists $visiting $id]} {
            dict set visiting $id 1
            lappend stack {*}$pending
        } else {
            set source_memo($id) [lsort -unique $merged]
            set stack [lrange $stack 0 end-1]
        }
    }
    return $source_memo([$net getId])
}

# Clock gate that an instance's clock passes last, or empty where the clock
# reaches it ungated
proc scan_stitch::branch_of {inst} {
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} { return "" }
    set net [$pin getNet]
    while {1} {
        set found [driver $net]
        if {![llength $found] || [lindex $found 0] ne "iterm"} { return "" }
        set iterm [lindex $found 1]
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "GCLK"} { return [$cell getName] }
        set inputs [signal_inputs $cell]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# Whether a flop drives a clock gate's enable, through buffers alone
proc scan_stitch::drives_gate_enable {inst} {
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} continue
            if {[[$sink getMTerm] getName] eq "ENA"} { return 1 }
            set cell [$sink getInst]
            if {![is_buffer $cell]} continue
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
            }
        }
    }
    return 0
}

# Order a domain's flops branch by branch: each clock gate's flops and the
# ungated ones in a snake of their own, the groups from west to east, and
# the flops that drive a gate's enable last. Hops between branches then
# come at a few group ends, not all along the chains.
proc scan_stitch::branch_order {block insts} {
    set groups [dict create]
    set enables {}
    foreach inst $insts {
        if {[drives_gate_enable $inst]} { lappend enables $inst; continue }
        dict lappend groups [branch_of $inst] $inst
    }
    set keyed {}
    dict for {branch members} $groups {
        set sum 0.0
        foreach inst $members {
            set box [$inst getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $branch]
    }
    set ordered {}
    set band_rows {}
    foreach item [lsort -real -index 0 $keyed] {
        set branch [lindex $item 1]
        set members [dict get $groups $branch]
        lassign [snake_order $block $members] sorted rows
        lappend ordered {*}$sorted
        lappend band_rows $rows
        puts [format "scan: branch %s, %d flops" [expr {$branch eq "" ? "ungated" : $branch}] [llength $members]]
    }
    if {[llength $enables]} {
        lassign [snake_order $block $enables] sorted rows
        lappend ordered {*}$sorted
        puts "scan: [llength $enables] flops that drive a gate's enable go last"
    }
    return [list $ordered [join $band_rows /]]
}

# Order flops in a snake over bands of rows. A band is as many rows as
# keeps the turns and the steps inside a band about equal in wire, so a
# chain does not run the whole width for every few flops.
proc scan_stitch::snake_order {block insts} {
    set rows [$block getRows]
    if {![llength $rows]} { error "scan_stitch: the block has no rows" }
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set core [$block getCoreArea]
    set y0 [$core yMin]

    set points {}
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points [list $inst $x $y]
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set band_rows [expr {max(1, round(sqrt(2.0 * $width * $height / [llength $insts]) / $row_height))}]
    set band [expr {$band_rows * $row_height}]

    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set index [expr {($y - $y0) / $band}]
        set key [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $index $key $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }
    return [list $sorted $band_rows]
}

# Net of an output pin, made where the pin has none
proc scan_stitch::output_net {block iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} { return $net }
    set inst [$iterm getInst]
    set name "scan_[string map {/ _ . _} [$inst getName]]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    return $net
}

# Remove buffers and tie cells that drive nothing any more
proc scan_stitch::prune {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && ![llength [sinks $net]]} {
        set found [driver $net]
        if {![llength $found] || [lindex $found 0] ne "iterm"} break
        set inst [[lindex $found 1] getInst]
        if {![is_buffer $inst] && ![is_tie $inst]} break
        set inputs [signal_inputs $inst]
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Hand a chain's last net to its output: an output port, whose tied-off
# buffer is kept as the port's driver, or an instance pin such as a bank's
# scan input at the top.
proc scan_stitch::connect_output {block target net} {
    if {[string first / $target] >= 0} {
        set slash [string last / $target]
        set inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "scan_stitch: no instance for $target" }
        set sink [$inst findITerm [string range $target [expr {$slash + 1}] end]]
        if {$sink eq "NULL"} { error "scan_stitch: no pin $target" }
    } else {
        set port [$block findBTerm $target]
        if {$port eq "NULL"} { error "scan_stitch: no port $target" }
        set port_net [$port getNet]
        if {$port_net eq "NULL"} { error "scan_stitch: port $target has no net" }
        # Move a port that a chain input fed straight through, such as
        # the top's scan_out behind the last bank
        if {[info exists ::scan_stitch::fed_through([$port getName])]} {
            set port_name [$port_net getName]
            $port disconnect
            if {$port_name eq $target} { $port_net rename "scan_head_[string map {[ _ ] {}} $target]" }
            $port connect $net
            prune $port_net
            if {$port_name eq $target && [$block findNet $target] eq "NULL"} { $net rename $target }
            return
        }
        set sink ""
        set found [driver $port_net]
        while {[llength $found] && [lindex $found 0] eq "iterm"} {
            set inst [[lindex $found 1] getInst]
            if {[is_tie $inst]} break
            if {![is_buffer $inst]} { error "scan_stitch: port $target is driven by [$inst getName], not a tie-off" }
            set sink [lindex [signal_inputs $inst] 0]
            set found [driver [$sink getNet]]
        }
        if {$sink eq ""} { error "scan_stitch: port $target is not driven by a buffered tie-off" }
    }
    set old [$sink getNet]
    if {$old ne "NULL"} { $sink disconnect }
    $sink connect $net
    if {$old ne "NULL"} { prune $old }
}

# Net that starts a chain: a scan input port, or an instance's output pin
# such as a bank's scan output at the top. Where that pin also feeds the
# chain's output port, the port is marked to be moved to the chain's end.
proc scan_stitch::input_net {block input output} {
    variable fed_through
    if {[string first / $input] < 0} {
        set port [$block findBTerm $input]
        if {$port eq "NULL"} { error "scan_stitch: no port $input" }
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $input]
            $port connect $net
        }
        return $net
    }
    set slash [string last / $input]
    set inst [$block findInst [string range $input 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "scan_stitch: no instance for $input" }
    set pin [$inst findITerm [string range $input [expr {$slash + 1}] end]]
    if {$pin eq "NULL" || ![$pin isOutputSignal]} { error "scan_stitch: $input is no output pin" }
    set net [output_net $block $pin]

    # Follow the buffers that placement may have put in front of the port
    set next $net
    while {$next ne "NULL"} {
        foreach bterm [$next getBTerms] {
            if {[$bterm getName] ne $output} {
                error "scan_stitch: $input also drives port [$bterm getName]"
            }
            set fed_through($output) 1
        }
        set loads [sinks $next]
        if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} break
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst]} break
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
        }
    }
    return $net
}

# Manhattan distance from flop to flop along a chain, in microns
proc scan_stitch::chain_length {block flops} {
    set total 0
    set previous ""
    foreach inst $flops {
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$previous ne ""} {
            set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
    }
    return [expr {double($total) / [$block getDbUnitsPerMicron]}]
}

# Write the chain list: one line for each flop, chain and order first
proc scan_stitch::write_list {file chains barred} {
    set out [open $file w]
    puts $out "# scan chains: chain order instance, order 0 next to the scan input"
    puts $out "# instance names as the database holds them; every flop inverts (QN)"
    foreach chain $chains {
        lassign $chain number clock input output flops
        puts $out "# chain $number clock $clock length [llength $flops] from $input to $output"
    }
    dict for {name reason} $barred {
        puts $out "# no chain ends on $name ($reason)"
    }
    foreach chain $chains {
        lassign $chain number clock input output flops
        set order 0
        foreach inst $flops {
            puts $out "$number $order [$inst getName]"
            incr order
        }
    }
    close $out
}

# Stitch the scan flops of the current block into chains.
#
#   chains      list of {number clock input output}: clock is the clock port
#               of the chain's domain, input a scan input port or an output
#               pin (u_bank5/scan_out[0]), output a scan output port or an
#               input pin (u_bank0/scan_in[0])
#   list_file   chain list written for the shift simulation and the checks
#   -enable NET         scan enable net (scan_en)
#   -flops PATTERN      masters that are scan flops (SDFH*)
#   -async_ports LIST   asynchronous reset ports, such as {rst_n presetn}
#   -sync_patterns LIST instance name patterns of further synchronizer stages
#   -by_branch 1        order each domain's flops clock branch by clock branch
#
# Each domain's flops are cut into its chains in snake order, with lengths
# that differ by one at most. No chain ends on a flop whose D comes from
# another domain or an asynchronous port. Returns the chain lengths.
proc stitch_scan_chains {chains list_file args} {
    set options [dict merge {-enable scan_en -flops SDFH* -async_ports {} -sync_patterns {} -by_branch 0} $args]
    set block [ord::get_db_block]
    array unset scan_stitch::clock_memo
    array unset scan_stitch::source_memo
    array unset scan_stitch::enable_memo
    array unset scan_stitch::fed_through
    set scan_stitch::async_ports [dict get $options -async_ports]

    set enable [$block findNet [dict get $options -enable]]
    if {$enable eq "NULL"} { error "scan_stitch: no net [dict get $options -enable]" }

    # Group the scan flops by clock domain
    set domains [dict create]
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match [dict get $options -flops] $master]} {
            if {[regexp {^(DFF|DHL|DLL)} $master]} { incr plain }
            continue
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "scan_stitch: [$inst getName] is not placed"
        }
        dict lappend domains [scan_stitch::domain_of $inst] $inst
    }
    if {$plain} { puts "scan: $plain sequential cells are not scan flops and stay off the chains" }

    # Check that every domain has chains and every chain a domain
    set wanted [dict create]
    foreach chain $chains {
        lassign $chain number clock input output
        dict lappend wanted $clock $chain
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $wanted $clock]} {
            error "scan_stitch: [llength [dict get $domains $clock]] scan flops on clock '$clock' have no chain"
        }
    }

    # Mark the flops that a chain must not end on
    set patterns [dict get $options -sync_patterns]
    set barred [dict create]
    dict for {clock insts} $domains {
        foreach inst $insts {
            set name [$inst getName]
            set reason ""
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set reason "named $pattern" }
            }
            set d [[$inst findITerm D] getNet]
            if {$reason eq "" && $d ne "NULL"} {
                foreach source [scan_stitch::net_sources $d] {
                    if {$source ne $clock} { set reason "D from $source" }
                }
            }
            if {$reason ne ""} { dict set barred $name $reason }
        }
    }
    puts "scan: [dict size $barred] flops end no chain, fed from another domain or an asynchronous port, or named"

    # Order each domain and cut it into its chains
    set stitched {}
    dict for {clock specs} $wanted {
        if {![dict exists $domains $clock]} { error "scan_stitch: no scan flops on clock '$clock'" }
        if {[dict get $options -by_branch]} {
            lassign [scan_stitch::branch_order $block [dict get $domains $clock]] ordered band_rows
        } else {
            lassign [scan_stitch::snake_order $block [dict get $domains $clock]] ordered band_rows
        }
        set total [llength $ordered]
        set count [llength $specs]
        puts "scan: clock $clock, $total flops in $count chains, bands of $band_rows rows"
        set index 0
        foreach spec $specs {
            lassign $spec number clock input output
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set flops [lrange $ordered $first $last]
            incr index
            if {![llength $flops]} { error "scan_stitch: chain $number would be empty" }

            # Move barred flops at the end ahead of the last free one
            set free [expr {[llength $flops] - 1}]
            while {$free >= 0 && [dict exists $barred [[lindex $flops $free] getName]]} { incr free -1 }
            if {$free < 0} { error "scan_stitch: chain $number holds only synchronizer stages" }
            if {$free < [llength $flops] - 1} {
                puts "scan: chain $number moves [expr {[llength $flops] - 1 - $free}] barred flops ahead of its last"
                set flops [concat [lreplace $flops $free $free] [list [lindex $flops $free]]]
            }
            lappend stitched [list $number $clock $input $output $flops]
        }
    }

    # Wire each chain: SI from the previous QN, SE from the enable
    set lengths {}
    set enable_added 0
    foreach chain [lsort -integer -index 0 $stitched] {
        lassign $chain number clock input output flops
        set net [scan_stitch::input_net $block $input $output]
        foreach inst $flops {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { error "scan_stitch: [$inst getName] is already stitched" }
            $si connect $net
            set se [$inst findITerm SE]
            if {[$se getNet] eq "NULL"} {
                $se connect $enable
                incr enable_added
            } elseif {![scan_stitch::on_enable [$se getNet] $enable]} {
                error "scan_stitch: SE of [$inst getName] is on [[$se getNet] getName], not on the scan enable"
            }
            set net [scan_stitch::output_net $block [$inst findITerm QN]]
        }
        scan_stitch::connect_output $block $output $net
        lappend lengths [llength $flops]
        puts [format "scan: chain %s on %s, %d flops, %.0f um flop to flop, %s to %s" \
            $number $clock [llength $flops] [scan_stitch::chain_length $block $flops] $input $output]
    }
    if {$enable_added} { puts "scan: $enable_added SE pins joined to [$enable getName]" }

    scan_stitch::write_list $list_file [lsort -integer -index 0 $stitched] $barred
    puts "scan: chain list in $list_file"
    return $lengths
}

# Report how the scan enable reaches its pins through buffers, and fail if a
# scan flop's SE hangs elsewhere. Returns a dict of the figures.
proc report_scan_enable {{port scan_en} {flops SDFH*}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_stitch: no net on port $port" }

    # Walk down from the port through buffers
    set root [$bterm getNet]
    set tree [dict create [$root getId] 0]
    set queue [list $root]
    set buffers 0
    set widest 0
    set deepest 0
    set pins 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set depth [dict get $tree [$net getId]]
        set sinks [scan_stitch::sinks $net]
        set widest [expr {max($widest, [llength $sinks])}]
        foreach sink $sinks {
            if {[string match *dbBTerm* $sink]} continue
            set inst [$sink getInst]
            if {[scan_stitch::is_buffer $inst]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        dict set tree [[$iterm getNet] getId] [expr {$depth + 1}]
                        lappend queue [$iterm getNet]
                    }
                }
                incr buffers
            } else {
                incr pins
                set deepest [expr {max($deepest, $depth)}]
            }
        }
    }

    # Check every scan flop against the tree
    set total 0
    set missed {}
    foreach inst [$block getInsts] {
        if {![string match $flops [[$inst getMaster] getName]]} continue
        incr total
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $tree [$net getId]]} { lappend missed [$inst getName] }
    }
    puts "scan: $port reaches $pins pins through up to $deepest buffers ($buffers in its tree), widest net drives $widest"
    puts "scan: [expr {$total - [llength $missed]}] of $total scan flops have SE on the $port tree"
    if {[llength $missed]} {
        error "scan_stitch: SE of [llength $missed] scan flops is not on $port, first [lindex $missed 0]"
    }
    return [dict create pins $pins buffers $buffers depth $deepest widest $widest flops $total]
}
