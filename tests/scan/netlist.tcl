# Scan netlist of one level

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow common layout.tcl]
source [file join $root flow common scan_stitch.tcl]

set level $::env(SCAN_LEVEL)
set out $::env(SCAN_OUT)
set chain_list $::env(SCAN_CHAINS)
file mkdir $out
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Stitch a copy where the flow has not stitched its database
if {$::env(SCAN_STITCH) eq "copy"} {
    set swapped [swap_scan_flops $block [[[$block findBTerm scan_en] getNet] getName]]
    if {$swapped} { puts "scan: the copy had $swapped plain flops, now scan flops in place" }
    set chains {}
    set options {}
    if {$level eq "cal_bank"} {
        for {set i 0} {$i < 8} {incr i} { lappend chains [list $i clk "scan_in\[$i\]" "scan_out\[$i\]"] }
    } else {
        for {set i 0} {$i < 8} {incr i} { lappend chains [list $i clk "scan_in\[$i\]" "u_bank0/scan_in\[$i\]"] }
        lappend chains {8 pclk scan_in[8] scan_out[8]}
        set options {-async_ports {rst_n presetn}}
    }
    stitch_scan_chains $chains $chain_list {*}$options
    write_db [file join $out stitched.odb]
    write_def [file join $out stitched.def]
} elseif {![file exists $chain_list]} {
    error "no chain list $chain_list beside the database: the flow has not stitched it"
}

# Count the idle spare flops: SE on their group's tie net, QN driving nothing
set idle 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+_\d+_\d+_flop\d+$} [$inst getName]]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [llength [scan_stitch::sinks $output]]} continue
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} continue
    set driver [scan_stitch::driver $enable]
    if {[lindex $driver 0] eq "iterm" && [scan_stitch::is_tie [[lindex $driver 1] getInst]]} { incr idle }
}
puts "scan: $idle idle spare flops, SE tied and QN driving nothing"

# Check the enable. A tied SE is never on the scan_en tree, so the check may
# miss exactly the idle spare flops and no other flop.
if {[catch {report_scan_enable scan_en} message]} {
    if {!$idle || ![regexp {SE of (\d+) scan flops is not on} $message -> missed] || $missed != $idle} {
        error $message
    }
    puts "scan: the $missed scan flops off the scan_en tree are the idle spare flops"
}

# Write the netlist
write_verilog [file join $out $level.v]
puts "scan: netlist [file join $out $level.v]"
