# Netlist edits on spare cells

# Instance and pin of a name INST/PIN, split at the last slash
proc eco_iterm {block name} {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance [string range $name 0 [expr {$cut - 1}]]" }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $name" }
    return $iterm
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net driven by a released output pin
proc eco_driven_net {block name} {
    set iterm [eco_iterm $block $name]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { error "eco: $name is not an output" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $name drives no net" }
    return $net
}

proc eco_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Combinational cells in the D cones of the given flops, up to registers,
# macros and ports
proc eco_d_cone {block flops} {
    set cone [dict create]
    set nets {}
    foreach name $flops {
        lappend nets [[eco_iterm $block $name/D] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            if {[eco_sequential $inst] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[[$input getMTerm] getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
                if {[[$input getMTerm] getSigType] in {POWER GROUND}} continue
                lappend nets [$input getNet]
            }
        }
    }
    return $cone
}

# Pins where a net enters a cone, by name
proc eco_cone_entries {net cone} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[dict exists $cone [[$iterm getInst] getName]]} { lappend found [eco_pin_name $iterm] }
    }
    return [lsort $found]
}

# Move a pin to another net, noting both nets as touched
proc eco_move {iterm net touched_name} {
    upvar 1 $touched_name touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc eco_new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Take an idle spare gate: it must be a spare, and its output must drive nothing
proc eco_take_spare {block name} {
    if {![regexp {^spare_top_\d+_\d+_[a-z]+\d+$} $name]} { error "eco: $name is not a spare cell of the top" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no spare $name" }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { error "eco: spare $name is taken already" }
    }
    return $inst
}
