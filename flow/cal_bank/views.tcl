# Bank abstract and timing views

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
set build $::env(BANK_BUILD)
set corner $::env(BANK_CORNER)
set_thread_count $bank_threads
file mkdir $build/views

read_db $build/3_place.odb
read_asap7_liberty $corner $bank_flavours
read_sdc $::env(BANK_SDC)
set_asap7_wires
estimate_parasitics -placement

if {[info exists ::env(BANK_WRITE_LEF)] && $::env(BANK_WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $build/views/cal_bank.lef
    stage_note "abstract: $build/views/cal_bank.lef"
} else {
    write_timing_model -library_name cal_bank_$corner $build/views/cal_bank_$corner.lib
    stage_note "timing view: $build/views/cal_bank_$corner.lib"
}
