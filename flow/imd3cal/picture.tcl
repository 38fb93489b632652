# imd3cal layout picture

source [file join [file dirname [info script]] .. common asap7.tcl]

set def $::env(IMD3CAL_PICTURE_DEF)
set png $::env(IMD3CAL_PICTURE_PNG)
set bank_lef $::env(IMD3CAL_BANK_LEF)

# Read the views and the layout
read_lef [asap7_tech_lef]
foreach lef [asap7_cell_lefs {RVT LVT SLVT}] { read_lef $lef }
read_lef $bank_lef
read_def $def

# Draw cells, banks and pins over the upper grid, or the given layers of a
# routed top without its supply nets
set options {}
if {[info exists ::env(IMD3CAL_PICTURE_HIDDEN)]} {
    foreach layer $::env(IMD3CAL_PICTURE_HIDDEN) {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}

# Draw exactly the die when the groups are marked on the picture afterwards
if {[info exists ::env(IMD3CAL_PICTURE_DIE)]} {
    set die [[ord::get_db_block] getDieArea]
    lappend options -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}
save_image -resolution 0.35 {*}$options $png
puts "picture: $png"
