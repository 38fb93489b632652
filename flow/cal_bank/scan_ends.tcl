# Scan chain ends beside the scan outputs

# Input pin that takes a chain's last net toward an output port: the input
# of the buffer that drives the port
proc scan_output_sink {block port_name} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_ends: no net on port $port_name" }
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "scan_ends: port $port_name is driven by [$driver getName], not a buffer"
        }
        return [$driver findITerm A]
    }
    error "scan_ends: port $port_name has no driver"
}

# Move to the end of each chain the free flop nearest its output port, so
# that the port's path in the functional mode is short. The flop leaves its
# own chain, whose neighbours are joined, and the chain list is rewritten.
# Returns the moves as {chain flop from_chain distance_um}.
proc end_chains_near_outputs {block list_file outputs} {
    # read the chain list
    set chains [dict create]
    set heads [dict create]
    set notes {}
    set file [open $list_file]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        if {[regexp {^# chain (\d+) } $line -> number]} {
            dict set heads $number $line
            continue
        }
        if {[string match "#*" $line]} { lappend notes $line; continue }
        if {[scan $line "%d %d %s" number order name] != 3} { error "scan_ends: cannot read '$line' in $list_file" }
        dict lappend chains $number $name
    }
    close $file
    if {[dict size $chains] != [llength $outputs]} {
        error "scan_ends: $list_file holds [dict size $chains] chains for [llength $outputs] outputs"
    }

    set ends {}
    dict for {number flops} $chains { lappend ends [lindex $flops end] }
    set moves {}
    set number 0
    foreach output $outputs {
        set box [[$block findBTerm $output] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]

        # pick the nearest flop that ends no chain and was not moved
        set best ""
        set best_distance 0
        dict for {chain flops} $chains {
            foreach name $flops {
                if {$name in $ends} continue
                set fbox [[$block findInst $name] getBBox]
                set distance [expr {abs(([$fbox xMin] + [$fbox xMax]) / 2 - $px) + abs(([$fbox yMin] + [$fbox yMax]) / 2 - $py)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $name
                    set best_chain $chain
                    set best_distance $distance
                }
            }
        }

        # join the flop's neighbours in its own chain
        set flop [$block findInst $best]
        set flops [dict get $chains $best_chain]
        set index [lsearch -exact $flops $best]
        set in_net [[$flop findITerm SI] getNet]
        set out_net [[$flop findITerm QN] getNet]
        set next [$block findInst [lindex $flops [expr {$index + 1}]]]
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $in_net
        dict set chains $best_chain [lreplace $flops $index $index]

        # hang it behind the last flop of this chain, ahead of the output
        set last [$block findInst [lindex [dict get $chains $number] end]]
        set last_net [[$last findITerm QN] getNet]
        set sink [scan_output_sink $block $output]
        if {[$sink getNet] ne $last_net} { error "scan_ends: $output is not on the end of chain $number" }
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $last_net
        $sink disconnect
        $sink connect $out_net
        dict lappend chains $number $best
        lappend ends $best
        lappend moves [list $number $best $best_chain [ord::dbu_to_microns $best_distance]]
        incr number
    }

    # write the list again with the new order
    set file [open $list_file w]
    puts $file [lindex $notes 0]
    puts $file [lindex $notes 1]
    dict for {chain flops} $chains {
        regsub { length \d+ } [dict get $heads $chain] " length [llength $flops] " head
        puts $file $head
    }
    puts $file "# each chain ends on the free flop nearest its output"
    foreach line [lrange $notes 2 end] { puts $file $line }
    dict for {chain flops} $chains {
        set order 0
        foreach name $flops { puts $file "$chain $order $name"; incr order }
    }
    close $file
    return $moves
}
