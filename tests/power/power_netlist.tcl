# Connectivity of both levels for the power split

source [file join [file dirname [file normalize [info script]]] .. .. flow common asap7.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power netlist: $name is not set" }
    return $::env($name)
}

proc need_file {file} {
    if {![file exists $file] || [file size $file] == 0} { error "power netlist: $file is missing or empty" }
    return $file
}

set top_netlist [need_file [need_env POWER_TOP_NETLIST]]
set bank_netlist [need_file [need_env POWER_BANK_NETLIST]]
set output [need_env POWER_NETLIST_OUT]

# Link the banks as netlists, as the power sessions do
foreach lib [asap7_liberty TT {RVT LVT SLVT}] { read_liberty $lib }
read_liberty [asap7_macro_liberty fakeram_256x64]
read_verilog $top_netlist
read_verilog $bank_netlist
link_design imd3cal
set block [ord::get_db_block]

# Sort a master by its timing view once
proc master_kind {master} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} { return none }
    foreach {property kind} {is_memory memory is_macro memory is_clock_gate clock_gate is_sequential sequential
        is_buffer buffer is_inverter inverter} {
        if {[sta::liberty_cell_property $cell $property]} { return $kind }
    }
    return plain
}

# Write the ports, then every instance with the nets on its signal pins.
# Names lose the escapes of the database, so that they read as the power
# sessions print them.
set out [open $output w]
set ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $out [format "port %s %s %s" [$bterm getName] [string tolower [$bterm getIoType]] \
        [string map {\\ ""} [$net getName]]]
    incr ports
}

set kinds [dict create]
set written 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master]} { dict set kinds $master [master_kind $master] }
    set kind [dict get $kinds $master]
    if {$kind eq "none"} continue
    set line [format "inst %s %s %s" [string map {\\ ""} [$inst getName]] $master $kind]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set direction o
        } elseif {[$iterm isInputSignal]} {
            set direction i
        } else {
            continue
        }
        append line " $direction:[[$iterm getMTerm] getName]:[string map {\\ ""} [$net getName]]"
    }
    puts $out $line
    incr written
}
close $out
puts "power netlist: $ports ports and $written instances with a timing view in $output"
