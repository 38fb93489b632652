# imd3cal ECO spine picture

source [file join [file dirname [info script]] .. common asap7.tcl]

set def $::env(IMD3CAL_PICTURE_DEF)
set png $::env(IMD3CAL_PICTURE_PNG)
set cells_file $::env(IMD3CAL_PICTURE_CELLS)
set bank_lef $::env(IMD3CAL_BANK_LEF)

# Read the views and the layout
read_lef [asap7_tech_lef]
foreach lef [asap7_cell_lefs {RVT LVT SLVT}] { read_lef $lef }
read_lef $bank_lef
read_def $def

# Find every new cell
set block [ord::get_db_block]
set handle [open $cells_file]
set text [string trim [read $handle]]
close $handle
if {$text eq ""} { error "picture: $cells_file lists no cell" }
set new_cells {}
foreach name [split $text "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: $name is not in $def" }
    lappend new_cells $inst
}

# Frame the new cells with a margin
set margin 4.0
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# Select the new cells and draw the released ones as outlines, without
# fillers, pins or wires
foreach inst $new_cells { gui::selection_add_inst [$inst getName] }
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
lappend options -display_option [list Misc/Instances/Pins false]
save_image -area $area -resolution 0.15 {*}$options $png
puts [format "picture: %s, %d new cells, x %.1f to %.1f um, y %.1f to %.1f um" \
    $png [llength $new_cells] [lindex $area 0] [lindex $area 2] [lindex $area 1] [lindex $area 3]]
