# imd3cal ECO picture around the counter

source [file join [file dirname [info script]] .. common asap7.tcl]

read_lef [asap7_tech_lef]
foreach lef [asap7_cell_lefs {RVT LVT SLVT}] { read_lef $lef }
read_lef $::env(IMD3CAL_BANK_LEF)
read_def $::env(ECO_PICTURE_DEF)

# Select the nets that the ECO changed; the selection is drawn only in the
# GUI, so the session starts the GUI on the offscreen platform
set block [ord::get_db_block]
set handle [open $::env(ECO_PICTURE_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
    if {[$block findNet $name] eq "NULL"} { error "picture: no net $name" }
    gui::selection_add_net $name
}

# Draw the cells as outlines under the selected nets, without fill, pins or
# other wires, in exactly the area that the marks are placed on afterwards
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
lappend options -display_option [list Misc/Instances/Pins false]
save_image -resolution 0.04 -area $::env(ECO_PICTURE_AREA) {*}$options $::env(ECO_PICTURE_PNG)
puts "picture: $::env(ECO_PICTURE_PNG), [llength $names] nets selected"
