# imd3cal parasitics of one sign-off corner

source [file join [file dirname [info script]] common.tcl]
source [file join $root flow common layout.tcl]
set corner $::env(IMD3CAL_CORNER)
set views [file join $build_dir views]
file mkdir $views

read_db [file join $build_dir final.odb]

# Extract with the kit's one rule set, which serves every sign-off corner on
# ASAP7. The platform's wire estimates are left unread, so the cut layers
# keep the database's resistance.
set spef [file join $views imd3cal_$corner.spef]
extract_parasitics -ext_model_file [file join $::asap7_dir rcx_patterns.rules]
write_spef $spef
stage_note "parasitics of $corner: $spef"
