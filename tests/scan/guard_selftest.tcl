# Stitching guards on a damaged copy

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow common scan_stitch.tcl]
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set failed 0

# Expect a command to stop with an error that matches the pattern
proc expect_error {label pattern script} {
    global failed
    if {[catch {uplevel 1 $script} message]} {
        if {[string match $pattern $message]} {
            puts "scan: $label refused: $message"
            return
        }
        puts "scan: $label stopped for another reason: $message"
    } else {
        puts "scan: $label was not refused"
    }
    set failed 1
}

# Stitch a database that is stitched already
set chains {}
for {set i 0} {$i < 8} {incr i} { lappend chains [list $i clk "scan_in\[$i\]" "scan_out\[$i\]"] }
expect_error "a second stitch" "*already stitched*" {
    stitch_scan_chains $chains [file join $::env(SCAN_OUT) unused_chains.txt]
}

# Take one scan flop's SE off the enable tree
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set se [$inst findITerm SE]
$se disconnect
$se connect [odb::dbNet_create $block scan_selftest_enable]
expect_error "an SE off the enable" "*SE of 1 scan flops is not on scan_en*" {
    report_scan_enable scan_en
}

if {$failed} { error "a guard let a damaged database through" }
puts "scan: guards PASS"
