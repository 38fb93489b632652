# Saturation patch joins

# Clocks: each new flop takes the leaf of the nearest released flop on the
# same clock branch as the register named here
join_clock clk_update u_update.coef_new\[0\]
join_clock clk_registers u_registers.ack_err

# u_update. The saturation's four clip comparisons are joined where the
# released top forms them. Where a function is on two nets, the one that
# settles earlier at SS is taken (_12283_ rather than net4517, _12549_ rather
# than _12495_), and each net's driver is named.
join_net clip_high_i_n _12283_ remap18783
join_net clip_low_i _12294_ remap16854
join_net clip_high_q _12498_ remap11235
join_net clip_low_q_n _12549_ remap11238
join_input stage_valid_n u_update.stage_valid\[6\] QN
join_input stage_idx_n u_update.stage_idx\[6\] QN 5

# u_controller and u_reset_control
join_input state_n u_controller.state QN 4
join_input last_state_n u_controller.last_state QN 4
join_input step_count_n u_controller.step_count QN 5
join_input send_for_iteration_n u_controller.send_for_iteration QN
join_input run_rst_n_n u_reset_control.run_rst_n QN

# u_registers
join_input enable_n u_registers.enable QN
join_input access_n u_registers.access QN 2
join_input addr_n u_registers.addr QN 10
join_input write_n u_registers.write QN
join_input wdata_n u_registers.wdata QN 17
join_input strb_mask_n u_registers.strb_mask QN 17
join_input apply_write_n u_registers.apply_write QN
foreach name {id ctrl status irq_status irq_enable lag lag_floor lag_result step iterations abandons lag_used} {
    join_input sel_${name}_n u_registers.sel_$name QN
}
join_input sel_thresh_n u_registers.sel_thresh QN 7
join_input sel_coef_n u_registers.sel_coef QN 17

# New D pins of released flops, the old D nets going into the patch
join_output ack_rdata_d u_registers.ack_rdata D ack_rdata_d_old 17
join_output ack_err_d u_registers.ack_err D ack_err_d_old
join_output irq_level_d u_registers.irq_level D irq_level_d_old
