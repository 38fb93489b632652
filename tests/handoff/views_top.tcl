# Port timing of one imd3cal from its hand-off views at one corner

set here [file dirname [file normalize [info script]]]
source [file join $here port_groups.tcl]
source [file join $here .. .. flow common asap7.tcl]
set corner [need_env HANDOFF_CORNER]
set lef [need_file [need_env HANDOFF_LEF]]
set lib [need_file [need_env HANDOFF_LIB]]
set sdc [need_file [need_env HANDOFF_SDC]]
set arrivals [need_file [need_env HANDOFF_ARRIVALS]]
set result [need_env HANDOFF_OUT]

# Read the kit's technology and the block's abstract, the corner's cells for
# the drivers that the constraints name, and the block's timing view
read_lef [asap7_tech_lef]
read_lef $lef
foreach file [asap7_liberty $corner RVT] { read_liberty $file }
read_liberty $lib
read_verilog [file join $here wrapper.v]
link_design imd3cal_wrapper
puts "handoff: one imd3cal from [file tail $lef] and [file tail $lib]"

# Read the block's functional constraints with every port delay moved onto a
# virtual clock of the same period, which stands for the chip's registers at
# the interface
rename create_clock block_create_clock
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc create_clock {args} {
    block_create_clock {*}$args
    foreach option {-name -period} {
        set at [lsearch -exact $args $option]
        if {$at < 0} { error "handoff: create_clock without $option: $args" }
        set value($option) [lindex $args $at+1]
    }
    block_create_clock -name $value(-name)_chip -period $value(-period)
}
proc chip_clock {arguments} {
    set at [lsearch -exact $arguments -clock]
    if {$at < 0} { error "handoff: port delay without a clock: $arguments" }
    return [lreplace $arguments $at+1 $at+1 [lindex $arguments $at+1]_chip]
}
proc set_input_delay {args} { block_set_input_delay {*}[chip_clock $args] }
proc set_output_delay {args} { block_set_output_delay {*}[chip_clock $args] }
read_sdc $sdc
foreach command {create_clock set_input_delay set_output_delay} {
    rename $command {}
    rename block_$command $command
}
set_propagated_clock [get_clocks {clk pclk}]

# Clock the chip's registers, early and late, when the routed top clocks the
# register that its budgets count from, after the block's clock pin
proc read_arrival {file corner clock} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    foreach line $lines {
        if {[lrange $line 0 3] eq [list clock $corner $clock reference]} { return [lrange $line 5 6] }
    }
    error "handoff: no arrival of $clock at $corner in $file"
}
foreach clock {clk pclk} {
    lassign [read_arrival $arrivals $corner $clock] early late
    set_clock_latency -source -early $early [get_clocks ${clock}_chip]
    set_clock_latency -source -late $late [get_clocks ${clock}_chip]
    puts [format "handoff: %s reaches the chip's registers %.1f ps (early) to %.1f ps (late) after the block's pin" $clock $early $late]
}

set out [open $result.part w]
write_group_slacks $out views $corner $top_port_groups
close $out
file rename -force $result.part $result
puts "handoff: results in $result"
