// Saturation status patch for the released top

// Each input is a released register's QN or a released comparison net, and
// each output the new D of a released flop. The controller's and the
// register unit's decodes are rebuilt from their registers.
module saturation_patch (
  input  logic        clk_update,
  input  logic        clk_registers,

  // u_update, the clip comparisons of the saturation as routed
  input  logic        clip_high_i_n,
  input  logic        clip_low_i,
  input  logic        clip_high_q,
  input  logic        clip_low_q_n,
  input  logic        stage_valid_n,
  input  logic [4:0]  stage_idx_n,

  // u_controller and u_reset_control
  input  logic [3:0]  state_n,
  input  logic [3:0]  last_state_n,
  input  logic [4:0]  step_count_n,
  input  logic        send_for_iteration_n,
  input  logic        run_rst_n_n,

  // u_registers
  input  logic        enable_n,
  input  logic [1:0]  access_n,
  input  logic [9:0]  addr_n,
  input  logic        write_n,
  input  logic [16:0] wdata_n,
  input  logic [16:0] strb_mask_n,
  input  logic        apply_write_n,
  input  logic        sel_id_n,
  input  logic        sel_ctrl_n,
  input  logic        sel_status_n,
  input  logic        sel_irq_status_n,
  input  logic        sel_irq_enable_n,
  input  logic        sel_lag_n,
  input  logic        sel_lag_floor_n,
  input  logic        sel_lag_result_n,
  input  logic        sel_step_n,
  input  logic        sel_iterations_n,
  input  logic        sel_abandons_n,
  input  logic        sel_lag_used_n,
  input  logic [6:0]  sel_thresh_n,
  input  logic [16:0] sel_coef_n,

  // D pins of released u_registers flops, as routed and as patched
  input  logic [16:0] ack_rdata_d_old,
  output logic [16:0] ack_rdata_d,
  input  logic        ack_err_d_old,
  output logic        ack_err_d,
  input  logic        irq_level_d_old,
  output logic        irq_level_d
);

  localparam logic [3:0] LAG = 4'd3;
  localparam logic [3:0] DRAIN_WAIT = 4'd5;
  localparam logic [3:0] COMMIT = 4'd7;
  localparam logic [3:0] SEND = 4'd8;
  localparam int DRAIN = 20;

  logic [3:0]  state;
  logic [4:0]  step;
  logic        enable;
  logic        update_start;
  logic        commit;
  logic        stall;
  logic        sending;
  logic        busy;
  logic [16:0] sat_mask;

  // Rebuild the controller's decodes
  assign state = ~state_n;
  assign enable = ~enable_n;
  assign step = (state_n != last_state_n) ? 5'd0 : ~step_count_n;
  assign update_start = state == DRAIN_WAIT && enable && step == 5'(DRAIN - 1);
  assign commit = state == COMMIT;
  assign stall = state == LAG;
  assign sending = state == SEND;
  assign busy = (state >= 4'd2 && state <= COMMIT) || (sending && !send_for_iteration_n);

  saturation_update u_update (
    .clk       (clk_update),
    .start     (update_start),
    .clip      (!clip_high_i_n || clip_low_i || clip_high_q || !clip_low_q_n),
    .valid     (~stage_valid_n),
    .index     (~stage_idx_n),
    .sat_mask  (sat_mask)
  );

  saturation_registers u_registers (
    .clk             (clk_registers),
    .rst_n           (~run_rst_n_n),
    .commit          (commit),
    .stall           (stall),
    .locked          (enable || sending),
    .busy            (busy),
    .sat_mask        (sat_mask),
    .access          (~access_n),
    .addr            (~addr_n),
    .write           (~write_n),
    .wdata           (~wdata_n),
    .strb_mask       (~strb_mask_n),
    .apply_write     (~apply_write_n),
    .sel_id          (~sel_id_n),
    .sel_irq_status  (~sel_irq_status_n),
    .sel_irq_enable  (~sel_irq_enable_n),
    .sel_others      (~{sel_ctrl_n, sel_status_n, sel_lag_n, sel_lag_floor_n, sel_lag_result_n, sel_step_n,
                        sel_iterations_n, sel_abandons_n, sel_lag_used_n, sel_thresh_n}),
    .sel_coef        (~sel_coef_n),
    .ack_rdata_d_old (ack_rdata_d_old),
    .ack_rdata_d     (ack_rdata_d),
    .ack_err_d_old   (ack_err_d_old),
    .ack_err_d       (ack_err_d),
    .irq_level_d_old (irq_level_d_old),
    .irq_level_d     (irq_level_d)
  );

endmodule

// Clip mask of the update
module saturation_update (
  input  logic        clk,
  input  logic        start,
  input  logic        clip,
  input  logic        valid,
  input  logic [4:0]  index,
  output logic [16:0] sat_mask
);

  always_ff @(posedge clk) begin
    if (start) begin
      sat_mask <= '0;
    end else if (valid) begin
      for (int k = 0; k < 17; k++) begin
        if (index == 5'(k)) begin
          sat_mask[k] <= clip;
        end
      end
    end
  end

endmodule

// SATURATED, SATURATE and its enable, and their terms in the read data
module saturation_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        commit,
  input  logic        stall,
  input  logic        locked,
  input  logic        busy,
  input  logic [16:0] sat_mask,
  input  logic [1:0]  access,
  input  logic [9:0]  addr,
  input  logic        write,
  input  logic [16:0] wdata,
  input  logic [16:0] strb_mask,
  input  logic        apply_write,
  input  logic        sel_id,
  input  logic        sel_irq_status,
  input  logic        sel_irq_enable,
  input  logic [15:0] sel_others,
  input  logic [16:0] sel_coef,
  input  logic [16:0] ack_rdata_d_old,
  output logic [16:0] ack_rdata_d,
  input  logic        ack_err_d_old,
  output logic        ack_err_d,
  input  logic        irq_level_d_old,
  output logic        irq_level_d
);

  localparam logic [1:0] DECODE = 2'd2;
  localparam logic [1:0] EXECUTE = 2'd3;

  logic        sel_saturated;
  logic [16:0] saturated;
  logic        saturated_status;
  logic        saturated_enable;
  logic        sel_any;
  logic        execute;
  logic        refused;
  logic        write_ok;
  logic [16:0] saturated_clear;
  logic [16:0] read_terms;
  logic        read_enable;

  always_ff @(posedge clk) begin
    if (access == DECODE) begin
      sel_saturated <= addr == 10'h00C;
    end
  end

  // Released refusal, which leaves 0x030 unmapped
  assign sel_any = sel_id || sel_irq_status || sel_irq_enable || |sel_others || |sel_coef;
  assign execute = access == EXECUTE && !stall;
  assign refused = !sel_any || (write && |sel_coef && locked) || (apply_write && busy);
  assign write_ok = execute && write && !refused;

  assign saturated_clear = (execute && write && sel_saturated) ? wdata & strb_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= '0;
      saturated_status <= 1'b0;
      saturated_enable <= 1'b0;
    end else begin
      saturated <= (saturated & ~saturated_clear) | ({17{commit}} & sat_mask);
      if (write_ok && sel_irq_status && strb_mask[0] && wdata[2]) begin
        saturated_status <= 1'b0;
      end
      if (commit && |sat_mask) begin
        saturated_status <= 1'b1;
      end
      if (write_ok && sel_irq_enable && strb_mask[0]) begin
        saturated_enable <= wdata[2];
      end
    end
  end

  // Join the released read data, refusal and interrupt
  always_comb begin
    read_terms = {17{sel_saturated}} & saturated;
    read_terms[2] = read_terms[2] || (sel_irq_status && saturated_status) || (sel_irq_enable && saturated_enable);
    read_terms[4] = read_terms[4] || sel_id;
  end

  // The new read terms pass unless the access is a write or an APPLY while
  // busy, and a SATURATED access is no longer refused
  assign read_enable = rst_n && execute && !write && !(apply_write && busy);
  assign ack_rdata_d = ack_rdata_d_old | ({17{read_enable}} & read_terms);
  assign ack_err_d = ack_err_d_old && !(rst_n && execute && sel_saturated);
  assign irq_level_d = irq_level_d_old || (rst_n && saturated_status && saturated_enable);

endmodule
