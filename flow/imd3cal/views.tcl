# imd3cal abstract and timing views

source [file join [file dirname [info script]] common.tcl]
source [file join $root flow common layout.tcl]
set views [file join $build_dir views]
set corner $::env(IMD3CAL_CORNER)
file mkdir $views

read_db [file join $build_dir final.odb]

if {$corner eq "LEF"} {
    write_abstract_lef -bloat_occupied_layers [file join $views imd3cal.lef]
    stage_note "abstract: [file join $views imd3cal.lef]"
} else {
    # Time one corner alone on the extracted wires, with the functional
    # constraints less their driving cells. The parasitics are read again
    # after the constraints, whose loads they would otherwise miss.
    foreach lib [asap7_liberty $corner $flavours] { read_liberty $lib }
    read_liberty [file join $bank_views cal_bank_$corner.lib]
    load_rc
    set spef [file join $build_dir final.spef]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [file join $views imd3cal_views.sdc]
    read_spef $spef
    stage_note [format "%s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
    set lib [file join $views imd3cal_$corner.lib]
    write_timing_model -library_name imd3cal_$corner $lib
    stage_note "timing view: $lib"
}
