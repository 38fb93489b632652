// Integer lag search

module lag_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        word_valid,
  input  logic        last,
  input  logic [63:0] tx_word,
  input  logic [63:0] obs_word,
  output logic        busy,
  output logic        result_valid,
  output logic [5:0]  best_lag,
  output logic [14:0] best_mag
);

  localparam int LAGS = 64;
  localparam int HISTORY = LAGS - 1;

  // The accumulators are kept as sign and magnitude, counted in units of two.
  // Every counted pair moves exactly one of re and im by one unit, so
  // |re| + |im| never exceeds 3,072 and fits 12 bits.
  localparam int MAG_W = 12;

  logic       in_valid;
  logic       in_clear;
  logic       in_last;
  logic [1:0] obs_sign;
  logic [1:0] ref_sign_low;
  logic [1:0] ref_sign_high;

  logic [1:0] history_sign [HISTORY];
  logic [HISTORY-1:0] history_valid;

  logic [1:0] lag_sign [LAGS];
  logic [LAGS-1:0] lag_valid;
  logic [LAGS-1:0] move_re;
  logic [LAGS-1:0] down_re;
  logic [LAGS-1:0] move_im;
  logic [LAGS-1:0] down_im;

  logic [MAG_W-1:0] mag_re [LAGS];
  logic [MAG_W-1:0] mag_im [LAGS];
  logic [LAGS-1:0]  neg_re;
  logic [LAGS-1:0]  neg_im;
  logic [MAG_W-1:0] magnitude [LAGS];
  logic       acc_done;
  logic       mag_ready;

  logic [16*MAG_W-1:0] level1_mag;
  logic [16*2-1:0]     level1_idx;
  logic                level1_valid;
  logic [4*MAG_W-1:0]  level2_mag;
  logic [4*4-1:0]      level2_idx;
  logic                level2_valid;
  logic [MAG_W-1:0]    level3_mag;
  logic [5:0]          level3_idx;

  // Register the sign bits of each word
  always_ff @(posedge clk) begin
    obs_sign <= {obs_word[31], obs_word[15]};
    ref_sign_low <= {tx_word[31], tx_word[15]};
    ref_sign_high <= {tx_word[63], tx_word[47]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_clear <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_clear <= clear;
      in_last <= word_valid && last;
    end
  end

  // Pair the observation sign with the reference at every lag
  always_comb begin
    lag_sign[0] = ref_sign_low;
    lag_valid[0] = 1'b1;
    for (int l = 1; l < LAGS; l++) begin
      lag_sign[l] = history_sign[l-1];
      lag_valid[l] = history_valid[l-1] && !in_clear;
    end
  end

  // Form sgn(y)·conj(sgn(x)): one of re and im moves up or down by one unit
  always_comb begin
    for (int l = 0; l < LAGS; l++) begin
      logic same_ii;
      logic same_qq;
      logic same_qi;
      logic same_iq;
      same_ii = obs_sign[0] == lag_sign[l][0];
      same_qq = obs_sign[1] == lag_sign[l][1];
      same_qi = obs_sign[1] == lag_sign[l][0];
      same_iq = obs_sign[0] == lag_sign[l][1];
      move_re[l] = in_valid && lag_valid[l] && (same_ii == same_qq);
      down_re[l] = !same_ii;
      move_im[l] = in_valid && lag_valid[l] && (same_qi != same_iq);
      down_im[l] = same_iq;
    end
  end

  // Shift two reference signs into the history per word
  always_ff @(posedge clk) begin
    if (in_valid) begin
      history_sign[0] <= ref_sign_high;
      history_sign[1] <= ref_sign_low;
      for (int k = 2; k < HISTORY; k++) begin
        history_sign[k] <= history_sign[k-2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (in_valid) begin
      history_valid[0] <= 1'b1;
      history_valid[1] <= 1'b1;
      for (int k = 2; k < HISTORY; k++) begin
        history_valid[k] <= history_valid[k-2] && !in_clear;
      end
    end else if (in_clear) begin
      history_valid <= '0;
    end
  end

  // Step a sign-magnitude count by one unit, away from zero or towards it
  function automatic logic [MAG_W:0] count(input logic neg,
                                           input logic [MAG_W-1:0] mag,
                                           input logic clear_count,
                                           input logic move,
                                           input logic down);
    logic [MAG_W-1:0] base;
    logic zero;
    logic away;
    logic [MAG_W-1:0] addend;
    base = clear_count ? '0 : mag;
    zero = base == '0;
    away = zero || (down == neg);
    addend = {{(MAG_W-1){move && !away}}, move};
    return {(move && zero) ? down : neg, base + addend};
  endfunction

  // Take |re| + |im| of each lag
  always_comb begin
    for (int l = 0; l < LAGS; l++) begin
      magnitude[l] = mag_re[l] + mag_im[l];
    end
  end

  // Count, then keep the magnitude in place of |re| once the capture ends
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAGS; l++) begin
      if (acc_done && !in_clear) begin
        mag_re[l] <= magnitude[l];
      end else begin
        {neg_re[l], mag_re[l]} <= count(neg_re[l], mag_re[l], in_clear, move_re[l], down_re[l]);
      end
      {neg_im[l], mag_im[l]} <= count(neg_im[l], mag_im[l], in_clear, move_im[l], down_im[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      mag_ready <= 1'b0;
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      acc_done <= in_last;
      mag_ready <= acc_done;
      level1_valid <= mag_ready;
      level2_valid <= level1_valid;
      result_valid <= level2_valid;
    end
  end

  // Reduce 64 lags to 16
  for (genvar g = 0; g < 16; g++) begin : g_level1
    logic [4*MAG_W-1:0] mag_in;
    logic [MAG_W-1:0]   mag_out;
    logic [3:0]         idx_out;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        mag_in[i*MAG_W +: MAG_W] = mag_re[4*g + i];
      end
    end

    lag_search_max4 #(
      .MAG_W (MAG_W),
      .IDX_W (2)
    ) u_max (
      .mag_in  (mag_in),
      .idx_in  ('0),
      .mag_out (mag_out),
      .idx_out (idx_out)
    );

    always_ff @(posedge clk) begin
      level1_mag[g*MAG_W +: MAG_W] <= mag_out;
      level1_idx[g*2 +: 2] <= idx_out[3:2];
    end
  end

  // Reduce 16 to 4
  for (genvar g = 0; g < 4; g++) begin : g_level2
    logic [MAG_W-1:0] mag_out;
    logic [3:0]       idx_out;

    lag_search_max4 #(
      .MAG_W (MAG_W),
      .IDX_W (2)
    ) u_max (
      .mag_in  (level1_mag[g*4*MAG_W +: 4*MAG_W]),
      .idx_in  (level1_idx[g*8 +: 8]),
      .mag_out (mag_out),
      .idx_out (idx_out)
    );

    always_ff @(posedge clk) begin
      level2_mag[g*MAG_W +: MAG_W] <= mag_out;
      level2_idx[g*4 +: 4] <= idx_out;
    end
  end

  // Reduce 4 to the best lag
  lag_search_max4 #(
    .MAG_W (MAG_W),
    .IDX_W (4)
  ) u_max_last (
    .mag_in  (level2_mag),
    .idx_in  (level2_idx),
    .mag_out (level3_mag),
    .idx_out (level3_idx)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_lag <= '0;
      best_mag <= '0;
    end else if (level2_valid) begin
      best_lag <= level3_idx;
      best_mag <= {2'b00, level3_mag, 1'b0};
    end
  end

  // Hold the clock from clear until the result is out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (clear) begin
      busy <= 1'b1;
    end else if (result_valid) begin
      busy <= 1'b0;
    end
  end

endmodule
