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

# Check the enable and write the netlist
report_scan_enable scan_en
write_verilog [file join $out $level.v]
puts "scan: netlist [file join $out $level.v]"
