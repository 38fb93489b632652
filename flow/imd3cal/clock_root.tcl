# imd3cal clock root at the centre of the spine

proc new_clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc new_clock_buffer {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Put a buffer in front of a net's loads: the buffer takes the net, and a
# new net from its output takes the loads
proc buffer_loads {block master name x y net loads} {
    set inst [new_clock_buffer $block $master $name $x $y]
    set out [new_clock_net $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    return $inst
}

# The flop that drives a pin, through buffers and inverters
proc driving_flop {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $driver }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Build the root at the centre: trunk buffers from the clk pin, the root
# buffer, a head buffer for each root gate and its enable flop, one for each
# unit gate whose enable is timed, and one for the free branch. Return a
# dict of branch to head buffer, the free branch under the name clk_free.
proc build_clock_root {block centre_x centre_y trunk_count root_master head_master} {
    set port_net [[$block findBTerm clk] getNet]
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set pin_x [um [$pin_box xMin]]
    set pin_y [um [$pin_box yMin]]

    # Lay the trunk along the spine, then the root buffer at the centre
    set loads [lsearch -all -inline -not [$port_net getITerms] NULL]
    set net $port_net
    for {set i 1} {$i <= $trunk_count} {incr i} {
        set x [expr {$pin_x + ($centre_x - $pin_x) * $i / ($trunk_count + 1.0)}]
        set y [expr {$pin_y + ($centre_y - $pin_y) * $i / ($trunk_count + 1.0)}]
        set inst [buffer_loads $block $root_master clk_trunk_$i $x $y $net $loads]
        set net [[$inst findITerm Y] getNet]
    }
    set root [buffer_loads $block $root_master clk_root $centre_x $centre_y $net $loads]
    set root_net [[$root findITerm Y] getNet]

    # Give each root gate and its enable flop a head of their own
    set heads [dict create]
    set index 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne $root_net} continue
        set flop [driving_flop [$inst findITerm ENA]]
        if {$flop ne ""} {
            set pins [list $clock [$flop findITerm CLK]]
        } elseif {![string match u_gate_control.* [$inst getName]]} {
            # A unit's own gate with a timed enable gets a head alone
            set pins [list $clock]
        } else {
            error "build_clock_root: no enable flop in front of [$inst getName]"
        }
        set box [$inst getBBox]
        set head [buffer_loads $block $head_master clk_head_$index [um [$box xMin]] [um [$box yMin]] $root_net $pins]
        dict set heads [$inst getName] $head
        incr index
    }

    # Hang every other load on the free branch
    set rest {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in [dict values $heads]} continue
        lappend rest $iterm
    }
    set free [buffer_loads $block $head_master clk_free $centre_x $centre_y $root_net $rest]
    dict set heads clk_free $free
    return $heads
}

# Nets that the tree builder is to buffer: the free branch, each gate's
# output and the pclk port
proc clock_tree_nets {block heads} {
    set nets {}
    dict for {branch head} $heads {
        lappend nets [branch_net $block $branch $head]
    }
    lappend nets [[$block findBTerm pclk] getNet]
    return [lmap net $nets { $net getName }]
}

# Mean rising arrival at the registers under a net, by the clock's fan-out
proc branch_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

proc mean_arrival {scene flops} {
    set sum 0.0
    foreach flop $flops { set sum [expr {$sum + [rising_arrival $scene clk [get_pins $flop/CLK]]}] }
    return [expr {$sum / [llength $flops]}]
}

# Latency of each branch at one scene: the mean at its registers, and for
# a bank gate the bank's clk pin plus the bank's insertion delay
proc branch_net {block branch head} {
    if {$branch eq "clk_free"} { return [[$head findITerm Y] getNet] }
    return [[[$block findInst $branch] findITerm GCLK] getNet]
}

proc branch_latencies {block scene corner heads} {
    set latency [dict create]
    dict for {gate head} $heads {
        set out [branch_net $block $gate $head]
        set bank ""
        foreach iterm [branch_sinks $out] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set bank [$iterm getInst] }
        }
        if {$bank ne ""} {
            set pin [get_pins [$bank getName]/clk]
            lassign [worst_clock_slew $scene [list $pin]] slew
            dict set latency $gate [expr {[rising_arrival $scene clk $pin] + [bank_insertion $corner $slew]}]
        } else {
            dict set latency $gate [mean_arrival $scene [branch_registers $out]]
        }
    }
    return $latency
}

# Input pins that a clock net reaches through buffers
proc branch_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Delay a branch by a chain of buffers in front of its head buffer
proc delay_branch {block head master count} {
    set input [$head findITerm A]
    set net [$input getNet]
    set box [$head getBBox]
    set name [$head getName]
    set index 0
    while {[$block findInst ${name}_delay_$index] ne "NULL"} { incr index }
    for {set i 0} {$i < $count} {incr i} {
        set inst [buffer_loads $block $master ${name}_delay_[expr {$index + $i}] [um [$box xMin]] [um [$box yMin]] $net [list $input]]
        set net [[$inst findITerm Y] getNet]
    }
}
