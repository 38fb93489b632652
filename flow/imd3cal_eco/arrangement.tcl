# Release 1.4 change on spare cells

# Counter flops and the read word flops of the change
set counter_flops [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {u_registers.abandons[%d]$_DFFE_PP_} $bit }]
proc counter_qn {bit} { return [format {u_registers.abandons[%d]$_DFFE_PP_/QN} $bit] }
set read_bit4 {u_registers.ack_rdata[4]$_DFFE_PP_}
set read_bit5 {u_registers.ack_rdata[5]$_DFFE_PP_}

# Where each released net enters the cones that change. Every entry names
# the flops whose D cones are traced, the driver of the net, the pins where
# the trace must find that net entering those cones, and what the pins take
# instead: a new net for each pin, or a join to the other input of their own
# AND term.
set entries [list \
    [list counter $counter_flops remap14981/Y {remap16210/A _44544_/A _64965_/B1} \
        net {remap16210/A eco_not_counting _44544_/A eco_not_counting _64965_/B1 eco_not_counting}] \
    [list revision_off [list $read_bit4] rebuffer686/Y {_64270_/A1 _64270_/B1} join {_64270_/A1 A2 _64270_/B1 B2}] \
    [list revision_on [list $read_bit5] _64274_/Y {_64291_/A2} net {_64291_/A2 eco_status5}] \
    [list revision_mask [list $read_bit5] _64161_/Y {_64291_/A3} net {_64291_/A3 eco_status5_mask}] \
]

# Spare gates. Each gate gives the spare, its inputs and its output. An input
# is a released driver pin (INST/PIN), a new net (eco_*) or tie, which leaves
# it on the group's tie-low net. An input that an AND term needs at 1 is never
# tied: a NOR2 on an AOI or OAI gate joins its inputs, and a NAND2 on one ties
# only OR inputs low.
#
# The count is held while not-abandon is high or the count is full. The
# released not-abandon is the OR2 of two nets, so the counter pins take
# NAND2(NOR(first, full), NOT second). The second net is the late one, from
# the capture writer's valid copies; a spare inverter near the counter takes
# it, and the group's buffer drives the three counter pins, whose NAND2x2
# turns a slow edge into a slow 19-pin net.
#
# Full is the AND of both halves' AND8, each a NOR2, NAND2, NOR2 tree on the
# counter's QN outputs, with the incrementer's own AND2 of bits 0 and 1.
set counter_gates {
    {spare_top_3_0_nor0 {A {u_registers.abandons[4]$_DFFE_PP_/QN} B {u_registers.abandons[5]$_DFFE_PP_/QN}} eco_full_4_5}
    {spare_top_3_0_nor1 {A {u_registers.abandons[2]$_DFFE_PP_/QN} B {u_registers.abandons[3]$_DFFE_PP_/QN}} eco_full_2_3}
    {spare_top_3_0_aoi0 {A1 {u_registers.abandons[10]$_DFFE_PP_/QN} A2 {u_registers.abandons[10]$_DFFE_PP_/QN} B {u_registers.abandons[11]$_DFFE_PP_/QN}} eco_full_10_11}
    {spare_top_3_0_aoi1 {A1 {u_registers.abandons[8]$_DFFE_PP_/QN} A2 {u_registers.abandons[8]$_DFFE_PP_/QN} B1 {u_registers.abandons[9]$_DFFE_PP_/QN} B2 {u_registers.abandons[9]$_DFFE_PP_/QN}} eco_full_8_9}
    {spare_top_3_0_nand0 {A eco_full_4_5 B eco_full_2_3} eco_not_full_2_5}
    {spare_top_3_0_nand1 {A eco_full_10_11 B eco_full_8_9} eco_not_full_8_11}
    {spare_top_3_0_oai1 {A1 eco_not_full_2_5 A2 eco_not_full_8_11 B1 eco_not_full_2_5 B2 eco_not_full_8_11} eco_full_low}
    {spare_top_3_1_nor0 {A {u_registers.abandons[12]$_DFFE_PP_/QN} B {u_registers.abandons[13]$_DFFE_PP_/QN}} eco_full_12_13}
    {spare_top_3_1_nor1 {A {u_registers.abandons[6]$_DFFE_PP_/QN} B {u_registers.abandons[14]$_DFFE_PP_/QN}} eco_full_6_14}
    {spare_top_3_1_oai1 {A1 {u_registers.abandons[7]$_DFFE_PP_/QN} A2 {u_registers.abandons[15]$_DFFE_PP_/QN} B1 {u_registers.abandons[7]$_DFFE_PP_/QN} B2 {u_registers.abandons[15]$_DFFE_PP_/QN}} eco_full_7_15}
    {spare_top_3_1_nand0 {A _44531_/Y B eco_full_12_13} eco_not_full_0_1_12_13}
    {spare_top_3_1_oai0 {A1 eco_full_6_14 A2 tie B eco_full_7_15} eco_not_full_6_7_14_15}
    {spare_top_3_1_aoi0 {A1 eco_not_full_0_1_12_13 A2 eco_not_full_0_1_12_13 B eco_not_full_6_7_14_15} eco_full_high}
    {spare_top_3_1_aoi1 {A1 eco_full_low A2 eco_full_high B1 remap14980/Y B2 remap14980/Y} eco_counting_near}
    {spare_top_3_1_inv0 {A rebuffer26924/Y} eco_counting_far}
    {spare_top_3_1_nand1 {A eco_counting_near B eco_counting_far} eco_not_counting_local}
    {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}
}

# The revision: bit 5 takes the ID select beside the saturated status, and
# the status mask without the saturated select
set revision_gates {
    {spare_top_4_1_oai0 {A1 {u_registers.saturated[5]$_DFF_P_/QN} A2 rebuffer5615/Y B rebuffer686/Y} eco_status5}
    {spare_top_4_1_nor1 {A rebuffer652/Y B remap13764/Y} eco_status5_mask}
}
set gates [concat $counter_gates $revision_gates]

# Compare another arrangement where the trial names one
set arrangement [env_or ECO_ARRANGEMENT chosen]
if {$arrangement ne "chosen"} { source [file join [file dirname [info script]] trial.tcl] }
