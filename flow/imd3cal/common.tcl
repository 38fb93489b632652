# imd3cal stage set-up

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow common asap7.tcl]
source [file join $root flow imd3cal settings.tcl]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build_dir [file normalize [env_or IMD3CAL_BUILD [file join $root build imd3cal]]]
set bank_lef [env_or IMD3CAL_BANK_LEF [file join $root build cal_bank views cal_bank.lef]]
set bank_views [file dirname $bank_lef]
set bank_lib [env_or IMD3CAL_BANK_LIB [file join $bank_views cal_bank_SS.lib]]
set flavours {RVT LVT SLVT}
file mkdir $build_dir

set_thread_count [env_or IMD3CAL_THREADS 4]

# Read the technology, cells and the bank abstract
proc read_views {} {
    global bank_lef bank_lib flavours
    if {![file exists $bank_lef]} { error "bank abstract $bank_lef is missing" }
    read_lef [asap7_tech_lef]
    foreach lef [asap7_cell_lefs $flavours] { read_lef $lef }
    read_lef $bank_lef
    foreach lib [asap7_liberty SS $flavours] { read_liberty $lib }
    if {[file exists $bank_lib]} {
        read_liberty $bank_lib
    } else {
        puts "stage: no bank timing view at $bank_lib, bank pins untimed"
    }
}

# Load the platform's wire values. M8 and M9 get the extraction rules' resistance,
# because the platform leaves it out and drop analysis then stops.
proc load_rc {} {
    source [file join $::asap7_dir setRC.tcl]
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
    write_def [file join $build_dir $name.def]
    puts "stage: $name written to $build_dir"
}
