# Netlist and parasitics of one level

source [file join [file dirname [file normalize [info script]]] .. .. flow common layout.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "level_parasitics: $name is not set" }
    return $::env($name)
}

set def_file [need_env CHECK_DEF]
set netlist_out [need_env CHECK_NETLIST_OUT]
set spef_out [need_env CHECK_SPEF_OUT]
set threads [need_env CHECK_THREADS]
set extra_lefs [expr {[info exists ::env(CHECK_EXTRA_LEFS)] ? $::env(CHECK_EXTRA_LEFS) : ""}]
set_thread_count $threads
foreach file [list $def_file {*}$extra_lefs] {
    if {![file exists $file]} { error "level_parasitics: $file is missing" }
}

# Read the kit, the SRAM and any hardened block, then the layout
set flavours {RVT LVT SLVT}
read_lef [asap7_tech_lef]
foreach lef [asap7_cell_lefs $flavours] { read_lef $lef }
read_lef [asap7_macro_lef fakeram_256x64]
foreach lef $extra_lefs { read_lef $lef }
foreach lib [asap7_liberty SS $flavours] { read_liberty $lib }
read_liberty [asap7_macro_liberty fakeram_256x64]
read_def $def_file
set block [ord::get_db_block]
puts "parasitics: [$block getName] from $def_file"

# Write the netlist as the layout holds it
file mkdir [file dirname $netlist_out]
write_verilog $netlist_out
puts "parasitics: netlist $netlist_out"

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set_asap7_wires
file mkdir [file dirname $spef_out]
if {$routed} {
    extract_parasitics -ext_model_file [file join $::asap7_dir rcx_patterns.rules]
    write_spef $spef_out
    set source "extracted from the routed wires"
} else {
    estimate_parasitics -placement -spef_file $spef_out
    set source "estimated from the placement, before routing"
}
puts "parasitics: $source"

# Note whether the clock tree is built, from the nets that it marks as clock
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
set tree [expr {$clock_nets > 10 ? "built" : "not built"}]
puts "parasitics: $clock_nets clock nets, clock tree $tree"
if {![file exists $spef_out] || [file size $spef_out] == 0} { error "level_parasitics: no SPEF written to $spef_out" }
set channel [open $spef_out.source w]
puts $channel $source
puts $channel "clock tree $tree"
close $channel
puts "parasitics: SPEF $spef_out"
