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
  output logic [543:0] coef_new,
  output logic [16:0]  sat_mask
);

  localparam int BANKS = 6;
  localparam int COEFS = 17;
  localparam int ACC_W = 36;
  localparam int SUM_W = 38;
  localparam int PROD_W = 55;
  localparam int STEP_W = 19;

  // Edges from the acc_sel register to the banks' acc_out register
  localparam int BANK_DELAY = 3;

  // Stage tags: 0 bank sums, 1 pairs, 2 R_k, 3-4 product, 5-6 rounding
  localparam int STAGES = 7;

  logic       readout_run;
  logic [5:0] mu0_q;
  logic [5:0] mu_q;

  logic [BANK_DELAY-1:0] bank_valid;
  logic [4:0] bank_idx [BANK_DELAY];
  logic [STAGES-1:0] stage_valid;
  logic [4:0] stage_idx [STAGES];

  logic signed [ACC_W-1:0] in_i [BANKS];
  logic signed [ACC_W-1:0] in_q [BANKS];
  logic signed [ACC_W:0]   pair_i [3];
  logic signed [ACC_W:0]   pair_q [3];
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  logic [7:0] gi_neg;
  logic [7:0] gi_one;
  logic [7:0] gi_two;
  logic [7:0] gq_neg;
  logic [7:0] gq_one;
  logic [7:0] gq_two;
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
  logic        clip_high_i;
  logic        clip_low_i;
  logic        clip_high_q;
  logic        clip_low_q;
  logic [15:0] sat_i;
  logic [15:0] sat_q;

  // Step acc_sel through the 17 sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_run <= 1'b0;
      acc_sel <= '0;
    end else if (start) begin
      readout_run <= 1'b1;
      acc_sel <= '0;
    end else if (readout_run && acc_sel == 5'(COEFS - 1)) begin
      readout_run <= 1'b0;
      acc_sel <= '0;
    end else if (readout_run) begin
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

  // Follow each index through the banks' readout and the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      stage_valid <= '0;
    end else begin
      bank_valid <= {bank_valid[BANK_DELAY-2:0], readout_run};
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
    for (int b = 0; b < BANKS; b++) begin
      in_i[b] <= acc_out[b*72 +: ACC_W];
      in_q[b] <= acc_out[b*72 + ACC_W +: ACC_W];
    end
  end

  // Add the banks in pairs, then the three pairs
  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      pair_i[p] <= in_i[2*p] + in_i[2*p+1];
      pair_q[p] <= in_q[2*p] + in_q[2*p+1];
    end
    sum_i <= pair_i[0] + pair_i[1] + pair_i[2];
    sum_q <= pair_q[0] + pair_q[1] + pair_q[2];
  end

  // Encode the multiplier as radix-4 Booth digits: one for R_0, conj(G) for the rest
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [7:0] neg;
    logic [7:0] one;
    logic [7:0] two;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      neg[i] = bits[2*i+2];
      one[i] = bits[2*i+1] ^ bits[2*i];
      two[i] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
    end
    return {neg, one, two};
  endfunction

  always_ff @(posedge clk) begin
    if (stage_idx[1] == 5'd0) begin
      {gi_neg, gi_one, gi_two} <= booth_digits(16'd1);
      {gq_neg, gq_one, gq_two} <= booth_digits(16'd0);
    end else begin
      {gi_neg, gi_one, gi_two} <= booth_digits(coef_in[15:0]);
      {gq_neg, gq_one, gq_two} <= booth_digits(coef_in[31:16]);
    end
  end

  // Form conj(G)·R_k: GI·RI + GQ·RQ and GI·RQ - GQ·RI
  lms_dot_product u_product_i (
    .clk     (clk),
    .a_neg   (gi_neg),
    .a_one   (gi_one),
    .a_two   (gi_two),
    .a_value (sum_i),
    .b_neg   (gq_neg),
    .b_one   (gq_one),
    .b_two   (gq_two),
    .b_value (sum_q),
    .product (prod_i)
  );

  lms_dot_product u_product_q (
    .clk     (clk),
    .a_neg   (gi_neg),
    .a_one   (gi_one),
    .a_two   (gi_two),
    .a_value (sum_q),
    .b_neg   (~gq_neg),
    .b_one   (gq_one),
    .b_two   (gq_two),
    .b_value (sum_i),
    .product (prod_q)
  );

  // Shift by mu, keeping the last bit shifted out for rounding
  assign shift = (stage_idx[4] == 5'd0) ? mu0_q : mu_q;
  assign doubled_i = {prod_i, 1'b0};
  assign doubled_q = {prod_q, 1'b0};

  always_ff @(posedge clk) begin
    shifted_i <= doubled_i >>> shift;
    shifted_q <= doubled_q >>> shift;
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
    step_i <= clamp_step(shifted_i[PROD_W:1]);
    step_q <= clamp_step(shifted_q[PROD_W:1]);
    half_i <= shifted_i[0];
    half_q <= shifted_q[0];
    add_step <= stage_idx[5] == 5'd0;
    base_i <= '0;
    base_q <= '0;
    for (int k = 0; k < COEFS; k++) begin
      if (stage_idx[5] == 5'(k)) begin
        base_i <= coef_in[k*32 +: 16];
        base_q <= coef_in[k*32 + 16 +: 16];
      end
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

  // Saturate, sharing each comparison with the clip flags
  assign clip_high_i = next_i > 21'sd32767;
  assign clip_low_i = next_i < -21'sd32768;
  assign clip_high_q = next_q > 21'sd32767;
  assign clip_low_q = next_q < -21'sd32768;
  assign sat_i = clip_high_i ? 16'h7fff : clip_low_i ? 16'h8000 : next_i[15:0];
  assign sat_q = clip_high_q ? 16'h7fff : clip_low_q ? 16'h8000 : next_q[15:0];

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      for (int k = 0; k < COEFS; k++) begin
        if (stage_idx[6] == 5'(k)) begin
          coef_new[k*32 +: 16] <= sat_i;
          coef_new[k*32 + 16 +: 16] <= sat_q;
        end
      end
    end
  end

  // Register each coefficient's clip flag beside its value. The mask has no
  // reset because the update start clears it before a commit can take it.
  always_ff @(posedge clk) begin
    if (start) begin
      sat_mask <= '0;
    end else if (stage_valid[6]) begin
      for (int k = 0; k < COEFS; k++) begin
        if (stage_idx[6] == 5'(k)) begin
          sat_mask[k] <= clip_high_i || clip_low_i || clip_high_q || clip_low_q;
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
      done <= stage_valid[6] && stage_idx[6] == 5'(COEFS - 1);
      if (start) begin
        busy <= 1'b1;
      end else if (stage_valid[6] && stage_idx[6] == 5'(COEFS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
