# Hold cells of one layout stage

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_names: $name is not set" }
    return $::env($name)
}

set database [need_env HOLD_NAMES_DB]
set output [need_env HOLD_NAMES_OUT]
set_thread_count [need_env HOLD_THREADS]
if {![file exists $database] || [file size $database] == 0} { error "hold_names: $database is missing or empty" }

# List the instances that hold repair named, one a line
read_db $database
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
}
set channel [open $output.part w]
puts $channel "# hold cells of [file tail $database]"
foreach name [lsort -dictionary $names] { puts $channel $name }
close $channel
file rename -force $output.part $output
puts "hold_names: [llength $names] hold cells in [file tail $database]"
