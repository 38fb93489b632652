# Arrangements of the release 1.4 trial

# The incrementer's inverters give the counter's true outputs but for bits
# 12 and 13, which take spare inverters
proc counter_q {bit} {
    set drivers {0 _44529_ 1 _44530_ 2 _44532_ 3 _44527_ 4 _44528_ 5 _44525_ 6 _44526_ 7 _44524_
                 8 _44523_ 9 _44521_ 10 _44522_ 11 _44520_ 14 _44519_ 15 _64969_}
    if {[dict exists $drivers $bit]} { return [dict get $drivers $bit]/Y }
    return eco_count_q$bit
}

# First tree: NOR2, NAND2, NOR2, NAND2 on the QN outputs, its first gates in
# three groups, a NOR2 of the abandon and a NAND2 on the counter pins
set first_tree [list \
    [list spare_top_3_0_nor0 [list A [counter_qn 4] B [counter_qn 5]] eco_full_4_5] \
    [list spare_top_3_0_nor1 [list A [counter_qn 2] B [counter_qn 3]] eco_full_2_3] \
    [list spare_top_3_0_aoi0 [list A1 [counter_qn 10] A2 [counter_qn 10] B [counter_qn 11]] eco_full_10_11] \
    [list spare_top_3_0_aoi1 [list A1 [counter_qn 8] A2 [counter_qn 8] B1 [counter_qn 9] B2 [counter_qn 9]] eco_full_8_9] \
    [list spare_top_3_1_nor1 [list A [counter_qn 12] B [counter_qn 13]] eco_full_12_13] \
    [list spare_top_3_1_aoi0 [list A1 [counter_qn 7] A2 [counter_qn 7] B [counter_qn 15]] eco_full_7_15] \
    [list spare_top_3_1_aoi1 [list A1 [counter_qn 6] A2 [counter_qn 6] B1 [counter_qn 14] B2 [counter_qn 14]] eco_full_6_14] \
    [list spare_top_4_1_nor0 [list A [counter_qn 0] B [counter_qn 1]] eco_full_0_1] \
    {spare_top_3_0_nand0 {A eco_full_4_5 B eco_full_2_3} eco_not_full_2_5} \
    {spare_top_3_0_nand1 {A eco_full_10_11 B eco_full_8_9} eco_not_full_8_11} \
    {spare_top_3_1_nand0 {A eco_full_0_1 B eco_full_12_13} eco_not_full_0_1_12_13} \
    {spare_top_3_1_oai0 {A1 eco_full_7_15 A2 tie B eco_full_6_14} eco_not_full_6_7_14_15} \
    {spare_top_3_0_oai1 {A1 eco_not_full_2_5 A2 eco_not_full_8_11 B1 eco_not_full_2_5 B2 eco_not_full_8_11} eco_full_low} \
    {spare_top_3_1_oai1 {A1 eco_not_full_0_1_12_13 A2 eco_not_full_6_7_14_15 B1 eco_not_full_0_1_12_13 B2 eco_not_full_6_7_14_15} eco_full_high} \
    {spare_top_3_0_oai0 {A1 eco_full_low A2 tie B eco_full_high} eco_not_full} \
    {spare_top_3_1_nor0 {A remap14980/Y B rebuffer26924/Y} eco_abandon} \
    {spare_top_3_1_nand1 {A eco_abandon B eco_not_full} eco_not_counting} \
]

# True tree: NAND2, NOR2, NAND2 on the true outputs up to not-full halves,
# which an OAI21 joins with the abandon
set true_low [list \
    [list spare_top_3_0_nand0 [list A [counter_q 4] B [counter_q 5]] eco_not_full_4_5] \
    [list spare_top_3_0_nand1 [list A [counter_q 2] B [counter_q 3]] eco_not_full_2_3] \
    [list spare_top_3_0_aoi0 [list A1 [counter_q 10] A2 [counter_q 11] B tie] eco_not_full_10_11] \
    [list spare_top_3_0_aoi1 [list A1 [counter_q 8] A2 [counter_q 9] B1 tie B2 tie] eco_not_full_8_9] \
    {spare_top_3_0_nor0 {A eco_not_full_4_5 B eco_not_full_2_3} eco_full_2_5} \
    {spare_top_3_0_nor1 {A eco_not_full_10_11 B eco_not_full_8_9} eco_full_8_11} \
]
set true_high [list \
    [list spare_top_3_1_inv0 [list A [counter_qn 12]] eco_count_q12] \
    [list spare_top_3_1_inv1 [list A [counter_qn 13]] eco_count_q13] \
    [list spare_top_3_1_nand0 [list A [counter_q 0] B [counter_q 1]] eco_not_full_0_1] \
    [list spare_top_3_1_nand1 [list A [counter_q 12] B [counter_q 13]] eco_not_full_12_13] \
    [list spare_top_3_1_aoi0 [list A1 [counter_q 6] A2 [counter_q 14] B tie] eco_not_full_6_14] \
    [list spare_top_3_1_aoi1 [list A1 [counter_q 7] A2 [counter_q 15] B1 tie B2 tie] eco_not_full_7_15] \
    {spare_top_3_1_nor0 {A eco_not_full_0_1 B eco_not_full_12_13} eco_full_0_1_12_13} \
    {spare_top_3_1_nor1 {A eco_not_full_6_14 B eco_not_full_7_15} eco_full_6_7_14_15} \
]
set true_high_nor [lreplace $true_high 6 6 \
    {spare_top_3_1_oai1 {A1 eco_not_full_0_1 A2 eco_not_full_12_13 B1 eco_not_full_0_1 B2 eco_not_full_12_13} eco_full_0_1_12_13}]
set true_high_full [list {*}[lrange $true_high 0 3] \
    [list spare_top_3_1_oai0 [list A1 [counter_q 6] A2 tie B [counter_q 14]] eco_not_full_6_14] \
    [lindex $true_high 5] \
    {spare_top_3_1_aoi0 {A1 eco_not_full_0_1 A2 eco_not_full_0_1 B eco_not_full_12_13} eco_full_0_1_12_13} \
    {spare_top_3_1_oai1 {A1 eco_not_full_6_14 A2 eco_not_full_7_15 B1 eco_not_full_6_14 B2 eco_not_full_7_15} eco_full_6_7_14_15}]
set true_halves_low {
    {spare_top_3_0_oai1 {A1 eco_full_2_5 A2 tie B1 eco_full_8_11 B2 tie} eco_not_full_low}
    {spare_top_3_1_oai1 {A1 eco_full_0_1_12_13 A2 tie B1 eco_full_6_7_14_15 B2 tie} eco_not_full_high}
}
set true_halves {
    {spare_top_3_0_oai0 {A1 eco_full_2_5 A2 tie B eco_full_8_11} eco_not_full_low}
    {spare_top_3_1_oai1 {A1 eco_full_0_1_12_13 A2 tie B1 eco_full_6_7_14_15 B2 tie} eco_not_full_high}
}
set true_halves_split {
    {spare_top_3_0_oai0 {A1 eco_full_2_5 A2 tie B eco_full_8_11} eco_not_full_low}
    {spare_top_3_0_oai1 {A1 eco_full_0_1_12_13 A2 tie B1 eco_full_6_7_14_15 B2 tie} eco_not_full_high}
}

# Complement tree: the chosen one, up to the two AND8 halves
set complement_tree [lrange $counter_gates 0 12]
set complement_ends {{A1 eco_full_low A2 eco_full_high B1 remap14980/Y B2 remap14980/Y} eco_counting_near}

set split_pins {remap16210/A eco_not_counting _44544_/A eco_not_counting_copy _64965_/B1 eco_not_counting_copy}
set trial [dict create \
    first_tree [list gates $first_tree] \
    true_final_low [list gates [concat $true_low $true_high $true_halves_low {
        {spare_top_4_1_nor0 {A remap14980/Y B rebuffer26924/Y} eco_abandon}
        {spare_top_3_0_oai0 {A1 eco_not_full_low A2 eco_not_full_high B eco_abandon} eco_not_counting_local}
        {spare_top_3_0_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    true_final_high [list gates [concat $true_low $true_high $true_halves {
        {spare_top_3_0_oai1 {A1 remap14980/Y A2 rebuffer26924/Y B1 remap14980/Y B2 rebuffer26924/Y} eco_abandon}
        {spare_top_3_1_oai0 {A1 eco_not_full_low A2 eco_not_full_high B eco_abandon} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    true_final_high_unbuffered [list gates [concat $true_low $true_high $true_halves {
        {spare_top_3_0_oai1 {A1 remap14980/Y A2 rebuffer26924/Y B1 remap14980/Y B2 rebuffer26924/Y} eco_abandon}
        {spare_top_3_1_oai0 {A1 eco_not_full_low A2 eco_not_full_high B eco_abandon} eco_not_counting}}]] \
    true_inverter [list gates [concat $true_low $true_high $true_halves {
        {spare_top_3_1_inv2 {A remap14981/Y} eco_abandon}
        {spare_top_3_1_oai0 {A1 eco_not_full_low A2 eco_not_full_high B eco_abandon} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    true_inverter_split [list pins $split_pins gates [concat $true_low $true_high $true_halves {
        {spare_top_3_1_inv2 {A remap14981/Y} eco_abandon}
        {spare_top_3_1_oai0 {A1 eco_not_full_low A2 eco_not_full_high B eco_abandon} eco_not_counting}
        {spare_top_3_1_buf0 {A eco_not_counting} eco_not_counting_copy}}]] \
    true_nor [list gates [concat $true_low $true_high_nor $true_halves_split {
        {spare_top_3_1_nor0 {A remap14980/Y B rebuffer26924/Y} eco_abandon}
        {spare_top_3_1_oai0 {A1 eco_not_full_low A2 eco_not_full_high B eco_abandon} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    true_nor_split [list pins $split_pins gates [concat $true_low $true_high_nor $true_halves_split {
        {spare_top_3_1_nor0 {A remap14980/Y B rebuffer26924/Y} eco_abandon}
        {spare_top_3_1_oai0 {A1 eco_not_full_low A2 eco_not_full_high B eco_abandon} eco_not_counting}
        {spare_top_3_1_buf0 {A eco_not_counting} eco_not_counting_copy}}]] \
    true_full_nor [list gates [concat $true_low $true_high_full $true_halves_split {
        {spare_top_3_1_nor1 {A eco_not_full_low B eco_not_full_high} eco_full}
        {spare_top_3_1_nor0 {A eco_full B remap14981/Y} eco_counting}
        {spare_top_3_1_inv2 {A eco_counting} eco_not_counting}}]] \
    complement_released_inverter [list gates [concat $complement_tree [list [list spare_top_3_1_aoi1 {*}$complement_ends]] {
        {spare_top_3_1_nand1 {A eco_counting_near B remap16167/Y} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    complement_released_inverter_swapped [list gates [concat $complement_tree [list [list spare_top_3_1_aoi1 {*}$complement_ends]] {
        {spare_top_3_1_nand1 {A remap16167/Y B eco_counting_near} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    complement_released_inverter_buffered [list gates [concat $complement_tree [list [list spare_top_3_1_aoi1 {*}$complement_ends]] {
        {spare_top_5_1_buf0 {A remap16167/Y} eco_counting_far}
        {spare_top_3_1_nand1 {A eco_counting_near B eco_counting_far} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    complement_released_inverter_midway [list gates [concat $complement_tree [list [list spare_top_3_1_aoi1 {*}$complement_ends]] {
        {spare_top_4_1_buf0 {A remap16167/Y} eco_counting_far}
        {spare_top_3_1_nand1 {A eco_counting_far B eco_counting_near} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    complement_spare_inverter_midway [list gates [concat $complement_tree [list [list spare_top_3_1_aoi1 {*}$complement_ends]] {
        {spare_top_4_1_inv0 {A rebuffer26924/Y} eco_counting_far}
        {spare_top_3_1_nand1 {A eco_counting_far B eco_counting_near} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
    complement_spare_inverter_swapped [list gates [concat $complement_tree [list [list spare_top_3_1_aoi1 {*}$complement_ends]] {
        {spare_top_3_1_inv0 {A rebuffer26924/Y} eco_counting_far}
        {spare_top_3_1_nand1 {A eco_counting_far B eco_counting_near} eco_not_counting_local}
        {spare_top_3_1_buf0 {A eco_not_counting_local} eco_not_counting}}]] \
]
set trial_names [dict keys $trial]
if {![dict exists $trial $arrangement]} { error "trial: no arrangement named $arrangement" }
set variant [dict get $trial $arrangement]
set gates [concat [dict get $variant gates] $revision_gates]
if {[dict exists $variant pins]} { lset entries 0 5 [dict get $variant pins] }
