# Bank abstract and timing views

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
set build $::env(BANK_BUILD)
set corner $::env(BANK_CORNER)
set_thread_count $bank_threads
file mkdir $build/views

read_db $build/final.odb

if {[info exists ::env(BANK_WRITE_LEF)] && $::env(BANK_WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $build/views/cal_bank.lef
    stage_note "abstract: $build/views/cal_bank.lef"
} else {
    # Time one corner alone on the extracted wires. The parasitics are read
    # again after the constraints, whose loads they would otherwise miss.
    read_asap7_liberty $corner $bank_flavours
    set_asap7_wires
    read_spef $build/final.spef
    set ::clock_tree_built 1
    read_sdc $::env(BANK_SDC)
    read_spef $build/final.spef
    stage_note [format "%s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
    write_timing_model -library_name cal_bank_$corner $build/views/cal_bank_$corner.lib
    stage_note "timing view: $build/views/cal_bank_$corner.lib"
}
