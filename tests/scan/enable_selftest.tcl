# Enable check on a loaded spare flop

# Run the netlist script, which must stop at the enable check
set script [file join [file dirname [file normalize [info script]]] netlist.tcl]
if {![catch {source $script} message]} {
    error "the enable check let a loaded spare flop through"
}
if {![string match "*SE of * scan flops is not on scan_en*" $message]} {
    error "the netlist script stopped for another reason: $message"
}
puts "scan: enable check refused the loaded spare flop: $message"
