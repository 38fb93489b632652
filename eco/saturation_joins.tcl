# Saturation patch joins

# Clocks: each new flop takes the leaf of the nearest released flop on the
# same clock branch as the register named here
join_clock clk_update u_update.coef_new\[0\]
join_clock clk_registers u_registers.ack_err

# u_update
join_input base_i_n u_update.base_i QN 16
join_input base_q_n u_update.base_q QN 16
join_input step_i_n u_update.step_i QN 19
join_input step_q_n u_update.step_q QN 19
join_input half_i_n u_update.half_i QN
join_input half_q_n u_update.half_q QN
join_input add_step_n u_update.add_step QN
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
