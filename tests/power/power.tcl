# Power of one window at one corner

source [file join [file dirname [file normalize [info script]]] .. .. flow common asap7.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power: $name is not set" }
    return $::env($name)
}

proc need_file {file} {
    if {![file exists $file] || [file size $file] == 0} { error "power: $file is missing or empty" }
    return $file
}

set corner [need_env POWER_CORNER]
set window [need_env POWER_WINDOW]
set begin_ps [need_env POWER_BEGIN_PS]
set end_ps [need_env POWER_END_PS]
set vcd [need_file [need_env POWER_VCD]]
set sdc [need_file [need_env POWER_SDC]]
set top_netlist [need_file [need_env POWER_TOP_NETLIST]]
set bank_netlist [need_file [need_env POWER_BANK_NETLIST]]
set top_spef [need_file [need_env POWER_TOP_SPEF]]
set bank_spef [need_file [need_env POWER_BANK_SPEF]]
set report [need_env POWER_REPORT]
set_thread_count [need_env POWER_THREADS]
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5}
puts "power: $window window, $begin_ps ps to $end_ps ps, corner $corner"

# Read the corner's cells and the SRAM, and link the banks as netlists
foreach lib [asap7_liberty $corner {RVT LVT SLVT}] { read_liberty $lib }
read_liberty [asap7_macro_liberty fakeram_256x64]
read_verilog $top_netlist
read_verilog $bank_netlist
link_design imd3cal
foreach bank $banks {
    if {![llength [get_cells -quiet $bank/*]]} { error "power: $bank was not linked to the bank netlist" }
}

# Annotate the parasitics and load the functional constraints
read_spef $top_spef
foreach bank $banks { read_spef -path $bank $bank_spef }
read_sdc $sdc

# Read the window's activity
read_vcd -scope power_dump/bench/dut -begin_time $begin_ps -end_time $end_ps -nets $vcd
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

# Report power by group, and the macros' share to take off
report_power -digits 6
report_power -format json -digits 9 > $report
puts "power: report in $report"
