# Bank parasitics of one sign-off corner

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir .. common layout.tcl]
set build $::env(BANK_BUILD)
set corner $::env(BANK_CORNER)
file mkdir $build/views

read_db $build/final.odb

# Extract with the kit's one rule set, which serves every sign-off corner on
# ASAP7. The platform's wire estimates are left unread, so the cut layers
# keep the database's resistance.
set spef $build/views/cal_bank_$corner.spef
extract_parasitics -ext_model_file [file join $::asap7_dir rcx_patterns.rules]
write_spef $spef
stage_note "parasitics of $corner: $spef"
