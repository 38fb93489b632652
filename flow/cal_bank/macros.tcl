# Bank macro placement

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the four SRAMs by their master and wrapper names
set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(obs|ref)([01])} [$inst getName] -> kind index]} {
        error "macros: no role for [$inst getName]"
    }
    dict set srams $kind$index $inst
}
if {[dict size $srams] != 4} { error "macros: found [dict keys $srams], expected obs0 obs1 ref0 ref1" }

# Stand them upright in the corners. The pins are on the left edge, so the
# west pair is mirrored to face the lanes. Heights step on the M4 pitch to
# keep the pins on tracks.
set master [[dict get $srams obs0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set west_x $core_x0
set east_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $sram_width - $core_x0}] $bank_site_width]}]
set south_y [expr {ceil($core_y0 / 0.048) * 0.048}]
set north_y [snap_down [expr {$core_y1 - $sram_height}] 0.048]
set corners [dict create \
    obs0 [list $west_x $south_y MY] \
    obs1 [list $east_x $south_y R0] \
    ref0 [list $west_x $north_y MY] \
    ref1 [list $east_x $north_y R0]]

dict for {role inst} $srams {
    lassign [dict get $corners $role] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    stage_note [format "%s %s at %.3f %.3f to %.3f %.3f, %s" $role [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $orient]

    # Keep cells out of the halo
    set h [ord::microns_to_dbu $bank_macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $h, [$core xMin])}] [expr {max([$box yMin] - $h, [$core yMin])}] \
        [expr {min([$box xMax] + $h, [$core xMax])}] [expr {min([$box yMax] + $h, [$core yMax])}]
}
