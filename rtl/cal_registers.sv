// Register file and the clk side of the APB crossing

module cal_registers
  import imd3cal_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         req,
  input  logic [9:0]   req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,

  input  logic         stall,
  input  logic         busy,
  input  logic         apply_pending,
  input  logic         sending,
  input  logic         capture_active,

  input  logic         commit,
  input  logic [543:0] coef_new,
  input  logic [16:0]  sat_mask,
  input  logic         abandon,
  input  logic         lag_result_valid,
  input  logic [5:0]   best_lag,
  input  logic [14:0]  best_mag,
  input  logic         lag_decided,
  input  logic         lag_from_search,
  input  logic [5:0]   lag_used,

  output logic         enable,
  output logic         auto_apply,
  output logic         auto_lag,
  output logic         apply_cmd,
  output logic         apply_block,
  output logic [5:0]   lag,
  output logic [14:0]  lag_floor,
  output logic [5:0]   mu0,
  output logic [5:0]   mu,
  output logic [167:0] thresholds,
  output logic [543:0] coefs,
  output logic         irq_level
);

  localparam logic [31:0] ID_VALUE = {16'h1D3C, 4'h0, 4'(LANES), 4'h0, 4'(BANKS)};
  localparam logic [31:0] ID_REVISION = 32'h0000_0020;
  localparam logic [9:0] REG_SATURATED = 10'h00C;

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    EXECUTE
  } access_t;

  access_t     access;
  logic        req_sync;

  // Access held in the clk domain
  logic [9:0]  addr;
  logic        write;
  logic [31:0] wdata;
  logic [3:0]  strb;

  // Decoded access
  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_irq_status;
  logic        sel_irq_enable;
  logic        sel_lag;
  logic        sel_lag_floor;
  logic        sel_lag_result;
  logic        sel_step;
  logic        sel_iterations;
  logic        sel_abandons;
  logic        sel_lag_used;
  logic [6:0]  sel_thresh;
  logic [16:0] sel_coef;
  logic        sel_saturated;
  logic        sel_any;
  logic        apply_write;

  logic        execute;
  logic        refused;
  logic        write_ok;
  logic [31:0] read_word;
  logic [31:0] status_word;
  logic [31:0] strb_mask;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [5:0]  result_lag;
  logic [14:0] result_mag;
  logic        result_from_search;
  logic [5:0]  used_lag;
  logic [31:0] iterations;
  logic [15:0] abandons;
  logic [16:0] saturated;
  logic [16:0] saturated_clear;
  logic        saturated_status;
  logic        saturated_enable;

  // Bring the request across
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Take the held access once the request is seen, then decode it. The core
  // reset lowers ack only once the request has fallen, because the bridge may
  // be taking the answer while its view of the reset still lags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= WAIT_LOW;
      if (!req_sync) begin
        ack <= 1'b0;
      end
    end else begin
      unique case (access)
        WAIT_LOW: begin
          if (!req_sync) begin
            access <= IDLE;
            ack <= 1'b0;
          end
        end
        IDLE: begin
          if (req_sync) begin
            access <= DECODE;
          end
        end
        DECODE: begin
          access <= EXECUTE;
        end
        EXECUTE: begin
          if (!stall) begin
            access <= WAIT_LOW;
            ack <= 1'b1;
          end
        end
        default: begin
          access <= WAIT_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access == IDLE && req_sync) begin
      addr <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
      strb <= req_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (access == DECODE) begin
      sel_id <= addr == REG_ID;
      sel_ctrl <= addr == REG_CTRL;
      sel_status <= addr == REG_STATUS;
      sel_irq_status <= addr == REG_IRQ_STATUS;
      sel_irq_enable <= addr == REG_IRQ_ENABLE;
      sel_lag <= addr == REG_LAG;
      sel_lag_floor <= addr == REG_LAG_FLOOR;
      sel_lag_result <= addr == REG_LAG_RESULT;
      sel_step <= addr == REG_STEP;
      sel_iterations <= addr == REG_ITERATIONS;
      sel_abandons <= addr == REG_ABANDONS;
      sel_lag_used <= addr == REG_LAG_USED;
      for (int k = 0; k < 7; k++) begin
        sel_thresh[k] <= addr == REG_THRESH1 + 10'(k);
      end
      for (int k = 0; k < COEFS; k++) begin
        sel_coef[k] <= addr == REG_COEF0 + 10'(k);
      end
      sel_saturated <= addr == REG_SATURATED;
      apply_write <= addr == REG_CTRL && write && strb[1] && wdata[8];
      for (int b = 0; b < 4; b++) begin
        strb_mask[b*8 +: 8] <= {8{write && strb[b]}};
      end
    end
  end

  assign sel_any = sel_id || sel_ctrl || sel_status || sel_irq_status || sel_irq_enable || sel_lag || sel_lag_floor || sel_lag_result || sel_step || sel_iterations || sel_abandons || sel_lag_used || |sel_thresh || |sel_coef;

  // Refuse unmapped addresses, locked coefficients and APPLY while busy
  assign execute = access == EXECUTE && !stall;
  assign refused = !sel_any || (write && |sel_coef && (enable || sending)) || (apply_write && busy);
  assign write_ok = execute && write && !refused;
  assign apply_cmd = write_ok && apply_write;

  // Tell the controller early that an APPLY write is executing, so that the
  // capture does not start in the cycle that the command is taken.
  assign apply_block = access == EXECUTE && apply_write;

  // Merge the enabled bytes into a register
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      auto_apply <= 1'b0;
      auto_lag <= 1'b0;
    end else if (write_ok && sel_ctrl && strb_mask[0]) begin
      enable <= wdata[0];
      auto_apply <= wdata[1];
      auto_lag <= wdata[2];
    end
  end

  // Interrupt status, where a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_ok && sel_irq_status && strb_mask[0] && wdata[b]) begin
          irq_status[b] <= 1'b0;
        end
      end
      if (commit) begin
        irq_status[0] <= 1'b1;
      end
      if (abandon) begin
        irq_status[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_ok && sel_irq_enable && strb_mask[0]) begin
        irq_enable <= wdata[1:0];
      end
      irq_level <= |(irq_status & irq_enable) || (saturated_status && saturated_enable);
    end
  end

  // Clear SATURATED on its own decode, apart from the released refusal, so
  // that the control registers keep their released next state
  assign saturated_clear = (execute && write && sel_saturated) ? wdata[16:0] & strb_mask[16:0] : '0;

  // Saturation status, where a commit's clips win over a clear in the same cycle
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

  // The settings and the coefficient set load only at an executed write and
  // at a commit, so they sit behind a gate of their own, which the core
  // reset opens too. Its enable comes from the access registers and the
  // controller's state, and is timed.
  logic storage_enable;
  logic storage_clk;

  assign storage_enable = ~rst_n | write_ok | commit;

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (test_enable),
    .gclk        (storage_clk)
  );

  // Lag and step settings
  always_ff @(posedge storage_clk) begin
    if (!rst_n) begin
      lag <= '0;
      lag_floor <= 15'h0800;
      mu0 <= 6'd18;
      mu <= 6'd30;
    end else if (write_ok) begin
      if (sel_lag && strb_mask[0]) begin
        lag <= wdata[5:0];
      end
      if (sel_lag_floor) begin
        lag_floor <= 15'(merge(32'(lag_floor), wdata, strb_mask));
      end
      if (sel_step && strb_mask[0]) begin
        mu0 <= wdata[5:0];
      end
      if (sel_step && strb_mask[8]) begin
        mu <= wdata[13:8];
      end
    end
  end

  // Segment thresholds
  for (genvar k = 0; k < 7; k++) begin : g_thresh
    always_ff @(posedge storage_clk) begin
      if (!rst_n) begin
        thresholds[k*24 +: 24] <= 24'((k + 1) << 20);
      end else if (write_ok && sel_thresh[k]) begin
        thresholds[k*24 +: 24] <= 24'(merge(32'(thresholds[k*24 +: 24]), wdata, strb_mask));
      end
    end
  end

  // Coefficients, written whole at a commit
  for (genvar k = 0; k < COEFS; k++) begin : g_coef
    always_ff @(posedge storage_clk) begin
      if (!rst_n) begin
        coefs[k*32 +: 32] <= (k == 0) ? 32'h0000_4000 : 32'd0;
      end else if (commit) begin
        coefs[k*32 +: 32] <= coef_new[k*32 +: 32];
      end else if (write_ok && sel_coef[k]) begin
        coefs[k*32 +: 32] <= merge(coefs[k*32 +: 32], wdata, strb_mask);
      end
    end
  end

  // Results and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lag <= '0;
      result_mag <= '0;
      result_from_search <= 1'b0;
      used_lag <= '0;
      iterations <= '0;
      abandons <= '0;
    end else begin
      if (lag_result_valid) begin
        result_lag <= best_lag;
        result_mag <= best_mag;
      end
      if (lag_decided) begin
        result_from_search <= lag_from_search;
        used_lag <= lag_used;
      end
      if (commit) begin
        iterations <= iterations + 32'd1;
      end
      if (abandon && abandons != 16'hFFFF) begin
        abandons <= abandons + 16'd1;
      end
    end
  end

  // Read back through a one-hot OR
  always_comb begin
    read_word = {32{sel_id}} & ID_VALUE;
    read_word |= {32{sel_ctrl}} & {29'd0, auto_lag, auto_apply, enable};
    read_word |= {32{sel_status}} & {28'd0, capture_active, sending, apply_pending, busy};
    read_word |= {32{sel_irq_status}} & {30'd0, irq_status};
    read_word |= {32{sel_irq_enable}} & {30'd0, irq_enable};
    read_word |= {32{sel_lag}} & {26'd0, lag};
    read_word |= {32{sel_lag_floor}} & {17'd0, lag_floor};
    read_word |= {32{sel_lag_result}} & {result_from_search, 8'd0, result_mag, 2'd0, result_lag};
    read_word |= {32{sel_step}} & {18'd0, mu, 2'd0, mu0};
    read_word |= {32{sel_iterations}} & iterations;
    read_word |= {32{sel_abandons}} & {16'd0, abandons};
    read_word |= {32{sel_lag_used}} & {26'd0, used_lag};
    for (int k = 0; k < 7; k++) begin
      read_word |= {32{sel_thresh[k]}} & {8'd0, thresholds[k*24 +: 24]};
    end
    for (int k = 0; k < COEFS; k++) begin
      read_word |= {32{sel_coef[k]}} & coefs[k*32 +: 32];
    end
  end

  // Read the saturation status and the revision beside the released word
  always_comb begin
    status_word = {32{sel_id}} & ID_REVISION;
    status_word |= {32{sel_irq_status}} & {29'd0, saturated_status, 2'd0};
    status_word |= {32{sel_irq_enable}} & {29'd0, saturated_enable, 2'd0};
    status_word |= {32{sel_saturated}} & {15'd0, saturated};
  end

  // Hold the answer for the pclk side, through the core reset too while a
  // request is up
  always_ff @(posedge clk) begin
    if (!rst_n && !req_sync) begin
      ack_rdata <= '0;
      ack_err <= 1'b0;
    end else if (execute && rst_n) begin
      ack_rdata <= ((write || refused) ? 32'd0 : read_word) | ({32{!write && !(apply_write && busy)}} & status_word);
      ack_err <= refused && !sel_saturated;
    end
  end

endmodule
