// LMS coefficient update

module lms_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [543:0] coef_in,
  input  logic [5:0]   mu0,
  input  logic [5:0]   mu,
  output logic [4:0]   acc_sel,
  input  logic [431:0] acc_out,
  output logic         busy,
  output logic         done,
  output logic [543:0] coef_new
);

  localparam int BANKS = 6;
  localparam int COEFS = 17;
  localparam int ACC_W = 36;
  localparam int SUM_W = 38;
  localparam int SPLIT = 19;
  localparam int PART_W = 36;
  localparam int PROD_W = 55;
  localparam int STEP_W = 19;

  // Pipeline stages after the acc_sel register
  localparam int BANK_DELAY = 3;
  localparam int STAGES = 9;

  logic       sel_run;
  logic [5:0] mu0_q;
  logic [5:0] mu_q;

  logic [BANK_DELAY-1:0] bank_valid;
  logic [4:0] bank_idx [BANK_DELAY];

  // Stage tags: 0 bank input, 1-3 adder tree, 4-6 multiplier, 7-8 rounding
  logic [STAGES-1:0] stage_valid;
  logic [4:0] stage_idx [STAGES];

  logic signed [ACC_W-1:0] in_i [BANKS];
  logic signed [ACC_W-1:0] in_q [BANKS];
  logic signed [ACC_W:0]   pair_i [3];
  logic signed [ACC_W:0]   pair_q [3];
  logic signed [SUM_W-1:0] quad_i;
  logic signed [SUM_W-1:0] quad_q;
  logic signed [ACC_W:0]   rest_i;
  logic signed [ACC_W:0]   rest_q;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [15:0] mul_gi;
  logic signed [15:0] mul_gq;
  logic signed [SPLIT:0]   ri_low;
  logic signed [SPLIT:0]   rq_low;
  logic signed [SPLIT-1:0] ri_high;
  logic signed [SPLIT-1:0] rq_high;
  logic signed [PART_W-2:0] gi_ri_low;
  logic signed [PART_W-2:0] gi_ri_high;
  logic signed [PART_W-2:0] gq_rq_low;
  logic signed [PART_W-2:0] gq_rq_high;
  logic signed [PART_W-2:0] gi_rq_low;
  logic signed [PART_W-2:0] gi_rq_high;
  logic signed [PART_W-2:0] gq_ri_low;
  logic signed [PART_W-2:0] gq_ri_high;
  logic signed [PART_W-1:0] pi_low;
  logic signed [PART_W-1:0] pi_high;
  logic signed [PART_W-1:0] pq_low;
  logic signed [PART_W-1:0] pq_high;
  logic signed [PROD_W-1:0] prod_i;
  logic signed [PROD_W-1:0] prod_q;

  logic [5:0] shift;
  logic signed [PROD_W:0] doubled_i;
  logic signed [PROD_W:0] doubled_q;
  logic signed [PROD_W:0] shifted_i;
  logic signed [PROD_W:0] shifted_q;
  logic signed [STEP_W-1:0] step_i;
  logic signed [STEP_W-1:0] step_q;
  logic       half_i;
  logic       half_q;
  logic       add_step;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [20:0] next_i;
  logic signed [20:0] next_q;

  // Step acc_sel through the 17 sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_run <= 1'b0;
      acc_sel <= '0;
    end else if (start) begin
      sel_run <= 1'b1;
      acc_sel <= '0;
    end else if (sel_run && acc_sel == 5'(COEFS - 1)) begin
      sel_run <= 1'b0;
      acc_sel <= '0;
    end else if (sel_run) begin
      acc_sel <= acc_sel + 5'd1;
    end
  end

  // Sample the step sizes
  always_ff @(posedge clk) begin
    if (start) begin
      mu0_q <= mu0;
      mu_q <= mu;
    end
  end

  // Follow each index through the banks' readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      stage_valid <= '0;
    end else begin
      bank_valid <= {bank_valid[BANK_DELAY-2:0], sel_run};
      stage_valid <= {stage_valid[STAGES-2:0], bank_valid[BANK_DELAY-1]};
    end
  end

  always_ff @(posedge clk) begin
    bank_idx[0] <= acc_sel;
    for (int s = 1; s < BANK_DELAY; s++) begin
      bank_idx[s] <= bank_idx[s-1];
    end
    stage_idx[0] <= bank_idx[BANK_DELAY-1];
    for (int s = 1; s < STAGES; s++) begin
      stage_idx[s] <= stage_idx[s-1];
    end
  end

  // Register the banks' sums
  always_ff @(posedge clk) begin
    if (bank_valid[BANK_DELAY-1]) begin
      for (int b = 0; b < BANKS; b++) begin
        in_i[b] <= acc_out[b*72 +: ACC_W];
        in_q[b] <= acc_out[b*72 + ACC_W +: ACC_W];
      end
    end
  end

  // Add the banks in pairs
  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      for (int p = 0; p < 3; p++) begin
        pair_i[p] <= in_i[2*p] + in_i[2*p+1];
        pair_q[p] <= in_q[2*p] + in_q[2*p+1];
      end
    end
  end

  // Add the first two pairs
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      quad_i <= pair_i[0] + pair_i[1];
      quad_q <= pair_q[0] + pair_q[1];
      rest_i <= pair_i[2];
      rest_q <= pair_q[2];
    end
  end

  // Finish R_k
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      sum_i <= quad_i + rest_i;
      sum_q <= quad_q + rest_q;
    end
  end

  // Multiply R_0 by one, and every other R_k by conj(G)
  assign gain_i = coef_in[15:0];
  assign gain_q = coef_in[31:16];
  assign mul_gi = (stage_idx[3] == 5'd0) ? 16'sd1 : gain_i;
  assign mul_gq = (stage_idx[3] == 5'd0) ? 16'sd0 : gain_q;

  assign ri_low = {1'b0, sum_i[SPLIT-1:0]};
  assign rq_low = {1'b0, sum_q[SPLIT-1:0]};
  assign ri_high = sum_i[SUM_W-1:SPLIT];
  assign rq_high = sum_q[SUM_W-1:SPLIT];

  // Form the sixteen-by-nineteen partial products
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      gi_ri_low <= mul_gi * ri_low;
      gi_ri_high <= mul_gi * ri_high;
      gq_rq_low <= mul_gq * rq_low;
      gq_rq_high <= mul_gq * rq_high;
      gi_rq_low <= mul_gi * rq_low;
      gi_rq_high <= mul_gi * rq_high;
      gq_ri_low <= mul_gq * ri_low;
      gq_ri_high <= mul_gq * ri_high;
    end
  end

  // Combine them by weight
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      pi_low <= gi_ri_low + gq_rq_low;
      pi_high <= gi_ri_high + gq_rq_high;
      pq_low <= gi_rq_low - gq_ri_low;
      pq_high <= gi_rq_high - gq_ri_high;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      prod_i <= (PROD_W'(pi_high) <<< SPLIT) + PROD_W'(pi_low);
      prod_q <= (PROD_W'(pq_high) <<< SPLIT) + PROD_W'(pq_low);
    end
  end

  // Shift by mu, keeping the last bit shifted out for rounding
  assign shift = (stage_idx[6] == 5'd0) ? mu0_q : mu_q;
  assign doubled_i = {prod_i, 1'b0};
  assign doubled_q = {prod_q, 1'b0};

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      shifted_i <= doubled_i >>> shift;
      shifted_q <= doubled_q >>> shift;
    end
  end

  // Clamp the step where it saturates the coefficient anyway
  function automatic logic signed [STEP_W-1:0] clamp_step(input logic signed [PROD_W-1:0] value);
    logic signed [PROD_W-1:0] top;
    logic signed [PROD_W-1:0] bottom;
    top = PROD_W'((1 <<< (STEP_W - 1)) - 1);
    bottom = -PROD_W'(1 <<< (STEP_W - 1));
    if (value > top) begin
      return STEP_W'(top);
    end else if (value < bottom) begin
      return STEP_W'(bottom);
    end
    return STEP_W'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      step_i <= clamp_step(shifted_i[PROD_W:1]);
      step_q <= clamp_step(shifted_q[PROD_W:1]);
      half_i <= shifted_i[0];
      half_q <= shifted_q[0];
      add_step <= stage_idx[7] == 5'd0;
      base_i <= coef_in[stage_idx[7]*32 +: 16];
      base_q <= coef_in[stage_idx[7]*32 + 16 +: 16];
    end
  end

  // Apply the rounded step and saturate
  always_comb begin
    if (add_step) begin
      next_i = 21'(base_i) + 21'(step_i) + 21'(half_i);
      next_q = 21'(base_q) + 21'(step_q) + 21'(half_q);
    end else begin
      next_i = 21'(base_i) - 21'(step_i) - 21'(half_i);
      next_q = 21'(base_q) - 21'(step_q) - 21'(half_q);
    end
  end

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      for (int k = 0; k < COEFS; k++) begin
        if (stage_idx[8] == 5'(k)) begin
          coef_new[k*32 +: 16] <= sat16(next_i);
          coef_new[k*32 + 16 +: 16] <= sat16(next_q);
        end
      end
    end
  end

  // Flag the whole set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= stage_valid[8] && stage_idx[8] == 5'(COEFS - 1);
      if (start) begin
        busy <= 1'b1;
      end else if (stage_valid[8] && stage_idx[8] == 5'(COEFS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
