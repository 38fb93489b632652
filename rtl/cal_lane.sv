// Correlator lane

module cal_lane #(
  parameter bit OWN_PREDECESSOR = 1'b0
) (
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_partner,
  input  logic                in_clear,
  input  logic                in_upper,
  input  logic [31:0]         in_ref,
  input  logic [31:0]         in_obs,
  input  logic [7*24-1:0]     thresholds,
  input  logic [15:0]         gain_i,
  input  logic [15:0]         gain_q,
  input  logic [11:0]         pred_phi_i,
  input  logic [11:0]         pred_phi_q,
  input  logic [2:0]          pred_seg,
  input  logic                pred_valid,
  output logic [11:0]         tap_phi_i,
  output logic [11:0]         tap_phi_q,
  output logic [2:0]          tap_seg,
  output logic                tap_valid,
  output logic [11:0]         align_phi_i,
  output logic [11:0]         align_phi_q,
  output logic [2:0]          align_seg,
  output logic                align_valid,
  output logic [17*72-1:0]    acc,
  output logic                busy,
  output logic                clear_done
);

  // Stage 0 is the lane input register. Phi is registered at stage 4 and
  // leaves on tap_out one edge later. The neighbour's tap_in register then
  // holds its phi TAP_DELAY edges after our own stage 4, which is stage
  // ALIGN, where the tap-1 predecessor is taken.
  localparam int D = imd3cal_pkg::TAP_DELAY;
  localparam int PHI = 4;
  localparam int ALIGN = PHI + D;
  localparam int LAST = ALIGN + 1;

  function automatic logic [11:0] saturate12(input logic [16:0] value);
    if (value[16:11] == {6{value[16]}})
      return value[11:0];
    else if (value[16])
      return 12'h800;
    else
      return 12'h7FF;
  endfunction

  function automatic logic [11:0] round_sample(input logic [15:0] sample);
    logic [16:0] biased;
    biased = {sample[15], sample} + 17'd8;
    return saturate12({{4{biased[16]}}, biased[16:4]});
  endfunction

  // control flags on the free clock
  logic [LAST:0] valid_pipe;
  logic [ALIGN:0] partner_pipe;
  logic [LAST:0] clear_pipe;
  logic [ALIGN:0] upper_pipe;
  logic term_en;
  logic tap1_en;
  logic acc_clear;
  logic own_prev_valid;
  logic pred_valid_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      partner_pipe <= '0;
      clear_pipe <= '0;
      upper_pipe <= '0;
      term_en <= 1'b0;
      tap1_en <= 1'b0;
      acc_clear <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LAST-1:0], in_valid};
      partner_pipe <= {partner_pipe[ALIGN-1:0], in_partner};
      clear_pipe <= {clear_pipe[LAST-1:0], in_clear};
      upper_pipe <= {upper_pipe[ALIGN-1:0], in_upper};
      term_en <= valid_pipe[ALIGN] & partner_pipe[ALIGN];
      tap1_en <= valid_pipe[ALIGN] & partner_pipe[ALIGN] & pred_valid_sel;
      acc_clear <= clear_pipe[ALIGN];
    end
  end

  assign own_prev_valid = valid_pipe[LAST];
  assign busy = |valid_pipe | |clear_pipe | term_en | acc_clear;
  assign clear_done = acc_clear;

  // stage 0: lane input register
  logic [15:0] raw_x_i;
  logic [15:0] raw_x_q;
  logic [15:0] raw_y_i;
  logic [15:0] raw_y_q;

  always_ff @(posedge gclk) begin
    raw_x_i <= in_ref[15:0];
    raw_x_q <= in_ref[31:16];
    raw_y_i <= in_obs[15:0];
    raw_y_q <= in_obs[31:16];
  end

  // stage 1: round to 12 bits
  logic [11:0] x1_i;
  logic [11:0] x1_q;
  logic [11:0] y1_i;
  logic [11:0] y1_q;

  always_ff @(posedge gclk) begin
    x1_i <= round_sample(raw_x_i);
    x1_q <= round_sample(raw_x_q);
    y1_i <= round_sample(raw_y_i);
    y1_q <= round_sample(raw_y_q);
  end

  // stage 2: power and linear estimate
  logic signed [24:0] power_full;
  logic signed [29:0] estimate_i_full;
  logic signed [29:0] estimate_q_full;
  logic [23:0] power2;
  logic [14:0] estimate2_i;
  logic [14:0] estimate2_q;
  logic [11:0] x2_i;
  logic [11:0] x2_q;
  logic [11:0] y2_i;
  logic [11:0] y2_q;

  always_comb begin
    power_full = $signed(x1_i) * $signed(x1_i) + $signed(x1_q) * $signed(x1_q);
    estimate_i_full = $signed(gain_i) * $signed(x1_i) - $signed(gain_q) * $signed(x1_q) + 30'sd8192;
    estimate_q_full = $signed(gain_i) * $signed(x1_q) + $signed(gain_q) * $signed(x1_i) + 30'sd8192;
  end

  always_ff @(posedge gclk) begin
    power2 <= power_full[23:0];
    estimate2_i <= estimate_i_full[28:14];
    estimate2_q <= estimate_q_full[28:14];
    x2_i <= x1_i;
    x2_q <= x1_q;
    y2_i <= y1_i;
    y2_q <= y1_q;
  end

  // stage 3: segment, rounded power, error
  logic [2:0] seg_count;
  logic [24:0] power_biased;
  logic [16:0] error_i_full;
  logic [16:0] error_q_full;
  logic [2:0] seg3;
  logic [12:0] power3;
  logic [11:0] error3_i;
  logic [11:0] error3_q;
  logic [11:0] x3_i;
  logic [11:0] x3_q;

  always_comb begin
    seg_count = 3'd0;
    for (int k = 0; k < 7; k++)
      seg_count = seg_count + 3'(power2 >= thresholds[k*24 +: 24]);
    power_biased = {1'b0, power2} + 25'd1024;
    error_i_full = {{5{y2_i[11]}}, y2_i} - {{2{estimate2_i[14]}}, estimate2_i};
    error_q_full = {{5{y2_q[11]}}, y2_q} - {{2{estimate2_q[14]}}, estimate2_q};
  end

  always_ff @(posedge gclk) begin
    seg3 <= seg_count;
    power3 <= power_biased[23:11];
    error3_i <= saturate12(error_i_full);
    error3_q <= saturate12(error_q_full);
    x3_i <= x2_i;
    x3_q <= x2_q;
  end

  // stage 4: cubic reference
  logic signed [25:0] phi_i_full;
  logic signed [25:0] phi_q_full;
  logic [11:0] phi4_i;
  logic [11:0] phi4_q;
  logic [2:0] seg4;
  logic [11:0] error4_i;
  logic [11:0] error4_q;
  logic [11:0] x4_i;
  logic [11:0] x4_q;

  always_comb begin
    phi_i_full = $signed(x3_i) * $signed({1'b0, power3}) + 26'sd2048;
    phi_q_full = $signed(x3_q) * $signed({1'b0, power3}) + 26'sd2048;
  end

  always_ff @(posedge gclk) begin
    phi4_i <= saturate12({{3{phi_i_full[25]}}, phi_i_full[25:12]});
    phi4_q <= saturate12({{3{phi_q_full[25]}}, phi_q_full[25:12]});
    seg4 <= seg3;
    error4_i <= error3_i;
    error4_q <= error3_q;
    x4_i <= x3_i;
    x4_q <= x3_q;
  end

  assign tap_phi_i = phi4_i;
  assign tap_phi_q = phi4_q;
  assign tap_seg = seg4;
  assign tap_valid = valid_pipe[PHI];

  // stages 5 to ALIGN: hold the own terms until the ring catches up
  logic [74:0] hold_pipe [D];

  always_ff @(posedge gclk) begin
    hold_pipe[0] <= {seg4, phi4_q, phi4_i, error4_q, error4_i, x4_q, x4_i};
    for (int k = 1; k < D; k++)
      hold_pipe[k] <= hold_pipe[k-1];
  end

  logic [11:0] xa_i;
  logic [11:0] xa_q;
  logic [11:0] errora_i;
  logic [11:0] errora_q;
  logic [11:0] phia_i;
  logic [11:0] phia_q;
  logic [2:0] sega;

  assign {sega, phia_q, phia_i, errora_q, errora_i, xa_q, xa_i} = hold_pipe[D-1];

  assign align_phi_i = phia_i;
  assign align_phi_q = phia_q;
  assign align_seg = sega;
  assign align_valid = valid_pipe[ALIGN];

  // pick the predecessor: the ring, the lane before, or the own last sample
  logic [11:0] own_prev_phi_i;
  logic [11:0] own_prev_phi_q;
  logic [2:0] own_prev_seg;
  logic [11:0] pred_sel_i;
  logic [11:0] pred_sel_q;
  logic [2:0] pred_seg_sel;

  always_ff @(posedge gclk) begin
    own_prev_phi_i <= phia_i;
    own_prev_phi_q <= phia_q;
    own_prev_seg <= sega;
  end

  always_comb begin
    if (OWN_PREDECESSOR && upper_pipe[ALIGN]) begin
      pred_sel_i = own_prev_phi_i;
      pred_sel_q = own_prev_phi_q;
      pred_seg_sel = own_prev_seg;
      pred_valid_sel = own_prev_valid;
    end else begin
      pred_sel_i = pred_phi_i;
      pred_sel_q = pred_phi_q;
      pred_seg_sel = pred_seg;
      pred_valid_sel = pred_valid;
    end
  end

  // stage ALIGN+1: the three complex products
  logic signed [24:0] linear_i_full;
  logic signed [24:0] linear_q_full;
  logic signed [24:0] tap0_i_full;
  logic signed [24:0] tap0_q_full;
  logic signed [24:0] tap1_i_full;
  logic signed [24:0] tap1_q_full;
  logic [24:0] linear_i;
  logic [24:0] linear_q;
  logic [24:0] tap0_i;
  logic [24:0] tap0_q;
  logic [24:0] tap1_i;
  logic [24:0] tap1_q;
  logic [2:0] tap0_seg;
  logic [2:0] tap1_seg;

  always_comb begin
    linear_i_full = $signed(errora_i) * $signed(xa_i) + $signed(errora_q) * $signed(xa_q);
    linear_q_full = $signed(errora_q) * $signed(xa_i) - $signed(errora_i) * $signed(xa_q);
    tap0_i_full = $signed(errora_i) * $signed(phia_i) + $signed(errora_q) * $signed(phia_q);
    tap0_q_full = $signed(errora_q) * $signed(phia_i) - $signed(errora_i) * $signed(phia_q);
    tap1_i_full = $signed(errora_i) * $signed(pred_sel_i) + $signed(errora_q) * $signed(pred_sel_q);
    tap1_q_full = $signed(errora_q) * $signed(pred_sel_i) - $signed(errora_i) * $signed(pred_sel_q);
  end

  always_ff @(posedge gclk) begin
    linear_i <= linear_i_full;
    linear_q <= linear_q_full;
    tap0_i <= tap0_i_full;
    tap0_q <= tap0_q_full;
    tap1_i <= tap1_i_full;
    tap1_q <= tap1_q_full;
    tap0_seg <= sega;
    tap1_seg <= pred_seg_sel;
  end

  // stage ALIGN+2: accumulate
  lane_accumulators u_acc (
    .gclk      (gclk),
    .clear     (acc_clear),
    .term_en   (term_en),
    .tap1_en   (tap1_en),
    .tap0_seg  (tap0_seg),
    .tap1_seg  (tap1_seg),
    .linear_i  (linear_i),
    .linear_q  (linear_q),
    .tap0_i    (tap0_i),
    .tap0_q    (tap0_q),
    .tap1_i    (tap1_i),
    .tap1_q    (tap1_q),
    .acc       (acc)
  );

endmodule
