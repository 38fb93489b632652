# imd3cal spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join $root flow common layout.tcl]
source [file join $root flow common spares.tcl]
source [file join $root flow imd3cal timing.tcl]

read_db [file join $build_dir 3_place.odb]
read_top_scenes {SS}
load_rc
set block [ord::get_db_block]
estimate_parasitics -placement
stage_note [format "placed: wns %.1f ps" [sta::worst_slack -max]]

# Lift the middle, APB and end fences, which have done their work in
# placement. The tree's buffers join no fence, and would otherwise be
# legalized outside them, up to 70 um from their registers. The end fences go
# too, because the pin registers at the die edge stand 20 um inside them and
# a group outside would be out of their reach.
foreach name {centre apb west_ports east_ports} {
    odb::dbGroup_destroy [$block findGroup $name]
    odb::dbRegion_destroy [$block findRegion $name]
}

# Insert the groups before the clock root, clear of the root's fence
set cells [insert_spares top $block $top_spare_flavour]
stage_note "spares: $cells cells in [dict size [spare_groups $block top]] groups"

# Legalize the other cells around the fixed groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_note [format "spares placed: wns %.1f ps" [sta::worst_slack -max]]
write_spare_report top $block [file join $build_dir spares_placed.rpt]

save_stage 3_spares
