# Damaged spare layouts

set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(SPARE_LEVEL)
source [file join $root flow [dict get {bank cal_bank top imd3cal} $level] settings.tcl]
source [file join $root flow common spares.tcl]
set case $::env(SPARE_CASE)
set group $::env(SPARE_GROUP)
set out [file normalize $::env(SPARE_OUT)]
file mkdir $out

puts "spare case: $case on $group, reading $::env(SPARE_DB)"
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set groups [spare_groups $block $level]
if {![dict exists $groups $group]} { error "spare case: no group $group in $::env(SPARE_DB)" }
set tie [$block findNet ${group}_tie]
if {$tie eq "NULL"} { error "spare case: no tie net ${group}_tie" }

# The database refuses to change a dont_touch cell or net, so lift the mark
# from what changes first, as a metal fix would.
switch $case {
    removed {
        # Delete the group's cells and its tie net
        $tie setDoNotTouch 0
        foreach inst [dict get $groups $group] {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $tie
        puts "spare case: removed the 16 cells of $group and ${group}_tie"
    }
    loaded {
        # Cut input A of the group's nand0 from the tie net and drive it from flop0's QN
        set flop [$block findInst ${group}_flop0]
        set gate [$block findInst ${group}_nand0]
        set input [$gate findITerm A]
        $gate setDoNotTouch 0
        $tie setDoNotTouch 0
        $input disconnect
        set net [odb::dbNet_create $block ${group}_taken]
        [$flop findITerm QN] connect $net
        $input connect $net
        $gate setDoNotTouch 1
        $tie setDoNotTouch 1
        puts "spare case: ${group}_flop0 QN now drives ${group}_nand0 A"

        # Write the netlist, layout and database that the scan checks and chain check read
        write_verilog [file join $out [dict get {bank cal_bank top imd3cal} $level].v]
        write_def [file join $out final.def]
        write_db [file join $out final.odb]
    }
    default { error "spare case: unknown case $case" }
}

# Write the spare report as the flow writes it
lassign [write_spare_report $level $block [file join $out spares.rpt]] count logic largest
puts [format "spare case: report %s, %d groups, largest distance %.3f um" [file join $out spares.rpt] $count $largest]
