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
  output logic                busy_next,
  output logic                clear_done
);

  // Phi is registered at stage PHI, counting the lane input register as
  // stage 0, and tap_out takes it one edge later. The next bank's tap_in
  // register holds it at stage PHI + 2, or PHI + 3 with one lane, where the
  // predecessor is read one cycle after its successor. The own terms are
  // held TAP_DELAY stages to stage ALIGN, where the tap-1 term meets tap_in.
  localparam int D = imd3cal_pkg::TAP_DELAY;
  localparam int PHI = 6;
  localparam int ALIGN = PHI + D;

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

  // carry flags on the free clock
  logic [ALIGN+1:0] valid_pipe;
  logic [ALIGN:0] partner_pipe;
  logic [ALIGN:0] clear_pipe;
  logic term_en1;
  logic tap1_en1;
  logic clear1;
  logic term_en2;
  logic tap1_en2;
  logic clear2;
  logic pred_valid_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      partner_pipe <= '0;
      clear_pipe <= '0;
      term_en1 <= 1'b0;
      tap1_en1 <= 1'b0;
      clear1 <= 1'b0;
      term_en2 <= 1'b0;
      tap1_en2 <= 1'b0;
      clear2 <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[ALIGN:0], in_valid};
      partner_pipe <= {partner_pipe[ALIGN-1:0], in_partner};
      clear_pipe <= {clear_pipe[ALIGN-1:0], in_clear};
      term_en1 <= valid_pipe[ALIGN] & partner_pipe[ALIGN];
      tap1_en1 <= valid_pipe[ALIGN] & partner_pipe[ALIGN] & pred_valid_sel;
      clear1 <= clear_pipe[ALIGN];
      term_en2 <= term_en1;
      tap1_en2 <= tap1_en1;
      clear2 <= clear1;
    end
  end

  assign busy = |valid_pipe | |clear_pipe | term_en1 | clear1 | term_en2 | clear2;

  // Busy as the next edge leaves it: low while the lane's last accumulator
  // write is under way, so that the bank can open the readout for the two
  // edges after busy falls.
  assign busy_next = |valid_pipe[ALIGN:0] | in_valid | |clear_pipe | in_clear | term_en1 | clear1;
  assign clear_done = clear2;

  // register the lane inputs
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

  // round to 12 bits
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

  // Every product is split at bit 6 of one operand and the two halves are
  // added in the next stage, because a whole 12x12 product and its carry
  // chain do not fit one period at the slow corner.

  // Copy the gain into the lane to cut the fanout of the configuration
  // register. The copy loads while the lane clock runs, which starts two
  // edges before the first sample reaches stage 2, and the gain is static
  // from four cycles before the first read.
  logic [15:0] lane_gain_i;
  logic [15:0] lane_gain_q;

  always_ff @(posedge gclk) begin
    lane_gain_i <= gain_i;
    lane_gain_q <= gain_q;
  end

  // form partial squares and gain products
  logic signed [17:0] square_lo_i;
  logic signed [17:0] square_lo_q;
  logic signed [17:0] square_hi_i;
  logic signed [17:0] square_hi_q;
  logic signed [21:0] gain_lo_ii;
  logic signed [21:0] gain_lo_qq;
  logic signed [21:0] gain_lo_iq;
  logic signed [21:0] gain_lo_qi;
  logic signed [21:0] gain_hi_ii;
  logic signed [21:0] gain_hi_qq;
  logic signed [21:0] gain_hi_iq;
  logic signed [21:0] gain_hi_qi;
  logic [11:0] x2_i;
  logic [11:0] x2_q;
  logic [11:0] y2_i;
  logic [11:0] y2_q;

  always_ff @(posedge gclk) begin
    square_lo_i <= $signed(x1_i) * $signed({1'b0, x1_i[5:0]});
    square_lo_q <= $signed(x1_q) * $signed({1'b0, x1_q[5:0]});
    square_hi_i <= $signed(x1_i) * $signed(x1_i[11:6]);
    square_hi_q <= $signed(x1_q) * $signed(x1_q[11:6]);
    gain_lo_ii <= $signed(lane_gain_i) * $signed({1'b0, x1_i[5:0]});
    gain_lo_qq <= $signed(lane_gain_q) * $signed({1'b0, x1_q[5:0]});
    gain_lo_iq <= $signed(lane_gain_i) * $signed({1'b0, x1_q[5:0]});
    gain_lo_qi <= $signed(lane_gain_q) * $signed({1'b0, x1_i[5:0]});
    gain_hi_ii <= $signed(lane_gain_i) * $signed(x1_i[11:6]);
    gain_hi_qq <= $signed(lane_gain_q) * $signed(x1_q[11:6]);
    gain_hi_iq <= $signed(lane_gain_i) * $signed(x1_q[11:6]);
    gain_hi_qi <= $signed(lane_gain_q) * $signed(x1_i[11:6]);
    x2_i <= x1_i;
    x2_q <= x1_q;
    y2_i <= y1_i;
    y2_q <= y1_q;
  end

  // add power and linear estimate
  logic [24:0] power_full;
  logic [29:0] estimate_i_full;
  logic [29:0] estimate_q_full;
  logic [23:0] power3;
  logic [14:0] estimate3_i;
  logic [14:0] estimate3_q;
  logic [11:0] x3_i;
  logic [11:0] x3_q;
  logic [11:0] y3_i;
  logic [11:0] y3_q;

  always_comb begin
    power_full = {19'(square_hi_i), 6'd0} + 25'(square_lo_i) + {19'(square_hi_q), 6'd0} + 25'(square_lo_q);
    estimate_i_full = {24'(gain_hi_ii), 6'd0} + 30'(gain_lo_ii) - {24'(gain_hi_qq), 6'd0} - 30'(gain_lo_qq) + 30'd8192;
    estimate_q_full = {24'(gain_hi_iq), 6'd0} + 30'(gain_lo_iq) + {24'(gain_hi_qi), 6'd0} + 30'(gain_lo_qi) + 30'd8192;
  end

  always_ff @(posedge gclk) begin
    power3 <= power_full[23:0];
    estimate3_i <= estimate_i_full[28:14];
    estimate3_q <= estimate_q_full[28:14];
    x3_i <= x2_i;
    x3_q <= x2_q;
    y3_i <= y2_i;
    y3_q <= y2_q;
  end

  // find segment and error
  logic [2:0] seg_count;
  logic [24:0] power_biased;
  logic [16:0] error_i_full;
  logic [16:0] error_q_full;
  logic [2:0] seg4;
  logic [12:0] power4;
  logic [11:0] error4_i;
  logic [11:0] error4_q;
  logic [11:0] x4_i;
  logic [11:0] x4_q;

  always_comb begin
    seg_count = 3'd0;
    for (int k = 0; k < 7; k++)
      seg_count = seg_count + 3'(power3 >= thresholds[k*24 +: 24]);
    power_biased = {1'b0, power3} + 25'd1024;
    error_i_full = {{5{y3_i[11]}}, y3_i} - {{2{estimate3_i[14]}}, estimate3_i};
    error_q_full = {{5{y3_q[11]}}, y3_q} - {{2{estimate3_q[14]}}, estimate3_q};
  end

  always_ff @(posedge gclk) begin
    seg4 <= seg_count;
    power4 <= power_biased[23:11];
    error4_i <= saturate12(error_i_full);
    error4_q <= saturate12(error_q_full);
    x4_i <= x3_i;
    x4_q <= x3_q;
  end

  // form partial cubic products
  logic signed [18:0] cube_lo_i;
  logic signed [18:0] cube_lo_q;
  logic signed [17:0] cube_hi_i;
  logic signed [17:0] cube_hi_q;
  logic [2:0] seg5;
  logic [11:0] error5_i;
  logic [11:0] error5_q;
  logic [11:0] x5_i;
  logic [11:0] x5_q;

  always_ff @(posedge gclk) begin
    cube_lo_i <= $signed({1'b0, x4_i[5:0]}) * $signed({1'b0, power4});
    cube_lo_q <= $signed({1'b0, x4_q[5:0]}) * $signed({1'b0, power4});
    cube_hi_i <= $signed(x4_i[11:6]) * $signed({1'b0, power4});
    cube_hi_q <= $signed(x4_q[11:6]) * $signed({1'b0, power4});
    seg5 <= seg4;
    error5_i <= error4_i;
    error5_q <= error4_q;
    x5_i <= x4_i;
    x5_q <= x4_q;
  end

  // round the cubic reference
  logic [24:0] cube_i_biased;
  logic [24:0] cube_q_biased;
  logic [11:0] phi6_i;
  logic [11:0] phi6_q;
  logic [2:0] seg6;
  logic [11:0] error6_i;
  logic [11:0] error6_q;
  logic [11:0] x6_i;
  logic [11:0] x6_q;

  always_comb begin
    cube_i_biased = {19'(cube_hi_i), 6'd0} + 25'(cube_lo_i) + 25'd2048;
    cube_q_biased = {19'(cube_hi_q), 6'd0} + 25'(cube_lo_q) + 25'd2048;
  end

  always_ff @(posedge gclk) begin
    phi6_i <= saturate12({{4{cube_i_biased[24]}}, cube_i_biased[24:12]});
    phi6_q <= saturate12({{4{cube_q_biased[24]}}, cube_q_biased[24:12]});
    seg6 <= seg5;
    error6_i <= error5_i;
    error6_q <= error5_q;
    x6_i <= x5_i;
    x6_q <= x5_q;
  end

  assign tap_phi_i = phi6_i;
  assign tap_phi_q = phi6_q;
  assign tap_seg = seg6;
  assign tap_valid = valid_pipe[PHI];

  // hold own terms for the ring
  logic [74:0] hold_pipe [D];

  always_ff @(posedge gclk) begin
    hold_pipe[0] <= {seg6, phi6_q, phi6_i, error6_q, error6_i, x6_q, x6_i};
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

  // copy the error per product group
  logic [11:0] error_phi_i;
  logic [11:0] error_phi_q;
  logic [11:0] error_pred_i;
  logic [11:0] error_pred_q;

  always_ff @(posedge gclk) begin
    {error_phi_q, error_phi_i} <= hold_pipe[D-2][47:24];
    {error_pred_q, error_pred_i} <= hold_pipe[D-2][47:24];
  end

  assign align_phi_i = phia_i;
  assign align_phi_q = phia_q;
  assign align_seg = sega;
  assign align_valid = valid_pipe[ALIGN];

  // pick the predecessor
  logic [11:0] pred_sel_i;
  logic [11:0] pred_sel_q;
  logic [2:0] pred_seg_sel;

  if (OWN_PREDECESSOR) begin : g_own
    logic [ALIGN:0] upper_pipe;
    logic [11:0] own_prev_phi_i;
    logic [11:0] own_prev_phi_q;
    logic [2:0] own_prev_seg;

    always_ff @(posedge clk) begin
      if (!rst_n)
        upper_pipe <= '0;
      else
        upper_pipe <= {upper_pipe[ALIGN-1:0], in_upper};
    end

    always_ff @(posedge gclk) begin
      own_prev_phi_i <= phia_i;
      own_prev_phi_q <= phia_q;
      own_prev_seg <= sega;
    end

    always_comb begin
      if (upper_pipe[ALIGN]) begin
        pred_sel_i = own_prev_phi_i;
        pred_sel_q = own_prev_phi_q;
        pred_seg_sel = own_prev_seg;
        pred_valid_sel = valid_pipe[ALIGN+1];
      end else begin
        pred_sel_i = pred_phi_i;
        pred_sel_q = pred_phi_q;
        pred_seg_sel = pred_seg;
        pred_valid_sel = pred_valid;
      end
    end
  end else begin : g_ring
    assign pred_sel_i = pred_phi_i;
    assign pred_sel_q = pred_phi_q;
    assign pred_seg_sel = pred_seg;
    assign pred_valid_sel = pred_valid;
  end

  // multiply by the error
  logic signed [17:0] ex_lo [4];
  logic signed [17:0] ex_hi [4];
  logic signed [17:0] ep_lo [4];
  logic signed [17:0] ep_hi [4];
  logic signed [17:0] er_lo [4];
  logic signed [17:0] er_hi [4];
  logic [11:0] error_part [4];
  logic [11:0] error_phi_part [4];
  logic [11:0] error_pred_part [4];
  logic [11:0] x_part [4];
  logic [11:0] phi_part [4];
  logic [11:0] pred_part [4];
  logic [2:0] tap0_seg1;
  logic [2:0] tap1_seg1;

  // order operand pairs ii, qq, qi, iq
  assign error_part = '{errora_i, errora_q, errora_q, errora_i};
  assign error_phi_part = '{error_phi_i, error_phi_q, error_phi_q, error_phi_i};
  assign error_pred_part = '{error_pred_i, error_pred_q, error_pred_q, error_pred_i};
  assign x_part = '{xa_i, xa_q, xa_i, xa_q};
  assign phi_part = '{phia_i, phia_q, phia_i, phia_q};
  assign pred_part = '{pred_sel_i, pred_sel_q, pred_sel_i, pred_sel_q};

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      ex_lo[k] <= $signed(error_part[k]) * $signed({1'b0, x_part[k][5:0]});
      ex_hi[k] <= $signed(error_part[k]) * $signed(x_part[k][11:6]);
      ep_lo[k] <= $signed(error_phi_part[k]) * $signed({1'b0, phi_part[k][5:0]});
      ep_hi[k] <= $signed(error_phi_part[k]) * $signed(phi_part[k][11:6]);
      er_lo[k] <= $signed(error_pred_part[k]) * $signed({1'b0, pred_part[k][5:0]});
      er_hi[k] <= $signed(error_pred_part[k]) * $signed(pred_part[k][11:6]);
    end
    tap0_seg1 <= sega;
    tap1_seg1 <= pred_seg_sel;
  end

  // sum the complex terms
  logic [24:0] ex_full [4];
  logic [24:0] ep_full [4];
  logic [24:0] er_full [4];
  logic [24:0] linear_i;
  logic [24:0] linear_q;
  logic [24:0] tap0_i;
  logic [24:0] tap0_q;
  logic [24:0] tap1_i;
  logic [24:0] tap1_q;
  logic [2:0] tap0_seg2;
  logic [2:0] tap1_seg2;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ex_full[k] = {19'(ex_hi[k]), 6'd0} + 25'(ex_lo[k]);
      ep_full[k] = {19'(ep_hi[k]), 6'd0} + 25'(ep_lo[k]);
      er_full[k] = {19'(er_hi[k]), 6'd0} + 25'(er_lo[k]);
    end
  end

  always_ff @(posedge gclk) begin
    linear_i <= ex_full[0] + ex_full[1];
    linear_q <= ex_full[2] - ex_full[3];
    tap0_i <= ep_full[0] + ep_full[1];
    tap0_q <= ep_full[2] - ep_full[3];
    tap1_i <= er_full[0] + er_full[1];
    tap1_q <= er_full[2] - er_full[3];
    tap0_seg2 <= tap0_seg1;
    tap1_seg2 <= tap1_seg1;
  end

  // accumulate the terms
  lane_accumulators u_acc (
    .gclk      (gclk),
    .clear     (clear2),
    .term_en   (term_en2),
    .tap1_en   (tap1_en2),
    .tap0_seg  (tap0_seg2),
    .tap1_seg  (tap1_seg2),
    .linear_i  (linear_i),
    .linear_q  (linear_q),
    .tap0_i    (tap0_i),
    .tap0_q    (tap0_q),
    .tap1_i    (tap1_i),
    .tap1_q    (tap1_q),
    .acc       (acc)
  );

endmodule
