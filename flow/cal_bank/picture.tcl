# Picture of the bank

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. common asap7.tcl]

read_lef [asap7_tech_lef]
foreach lef [asap7_cell_lefs {RVT LVT SLVT}] { read_lef $lef }
read_lef [asap7_macro_lef fakeram_256x64]
read_def $::env(BANK_DEF)

# Show cell outlines, macros and the given layers, without the grid
set hidden {M1 M2 M3 M4 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
if {[info exists ::env(BANK_HIDDEN_LAYERS)]} { set hidden $::env(BANK_HIDDEN_LAYERS) }
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# Draw exactly the die when the groups are marked on the picture afterwards
if {[info exists ::env(BANK_PICTURE_DIE)]} {
    set die [[ord::get_db_block] getDieArea]
    lappend options -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}
save_image -width 800 {*}$options $::env(BANK_PICTURE)
