# Bank spare cells

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
source [file join $flow_dir .. common spares.tcl]
set build $::env(BANK_BUILD)
set_thread_count $bank_threads

read_db $build/3_place.odb
read_asap7_liberty SS $bank_flavours
read_sdc $::env(BANK_SDC)
set_asap7_wires
set block [ord::get_db_block]
estimate_parasitics -placement
stage_note [format "placed: wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Insert the groups after stitching, so that no chain takes a spare flop
set cells [insert_spares bank $block $bank_spare_flavour]
stage_note "spares: $cells cells in [dict size [spare_groups $block bank]] groups"

# Legalize the other cells around the fixed groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_note [format "spares placed: wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
write_spare_report bank $block $build/spares_placed.rpt

write_db $build/3_spares.odb
write_def $build/3_spares.def
