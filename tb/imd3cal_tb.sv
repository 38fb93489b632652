// IMD3 calibration engine testbench

`timescale 1ns/1ps

module imd3cal_tb;

  import imd3cal_ref_pkg::*;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_LAG = 12'h014;
  localparam logic [11:0] ADDR_LAG_FLOOR = 12'h018;
  localparam logic [11:0] ADDR_LAG_RESULT = 12'h01C;
  localparam logic [11:0] ADDR_STEP = 12'h020;
  localparam logic [11:0] ADDR_ITERATIONS = 12'h024;
  localparam logic [11:0] ADDR_ABANDONS = 12'h028;
  localparam logic [11:0] ADDR_LAG_USED = 12'h02C;
  localparam logic [11:0] ADDR_SATURATED = 12'h030;
  localparam logic [11:0] ADDR_THRESH1 = 12'h040;
  localparam logic [11:0] ADDR_COEF0 = 12'h080;

  // register fields
  localparam logic [31:0] CTRL_ENABLE = 32'h001;
  localparam logic [31:0] CTRL_AUTO_APPLY = 32'h002;
  localparam logic [31:0] CTRL_AUTO_LAG = 32'h004;
  localparam logic [31:0] CTRL_APPLY = 32'h100;
  localparam int BUSY = 0;
  localparam int APPLY_PENDING = 1;
  localparam int SENDING = 2;
  localparam int CAPTURING = 3;
  localparam int DONE = 0;
  localparam int ABANDON = 1;
  localparam int SATURATE = 2;
  localparam logic [16:0] ALL_COEFS = '1;

  // expected outcome of an access
  localparam int OK = 0;
  localparam int ERR = 1;
  localparam int EITHER = 2;
  localparam int MODEL = 3;

  // stimulus kinds
  localparam int STIM_LOOP = 0;
  localparam int STIM_UNIFORM = 1;
  localparam int STIM_RUNS = 2;
  localparam int STIM_PEAKS = 3;
  localparam int STIM_REPLAY = 4;
  localparam int STIM_BOUNDARY = 5;
  localparam int STIM_CONST = 6;
  localparam int OBS_LOOP = 0;
  localparam int OBS_MIRROR = 1;
  localparam int OBS_RANDOM = 2;
  localparam int OBS_TURNS = 3;
  localparam int OBS_GAIN = 4;

  // engine states as seen from the ports
  localparam int T_OFF = 0;
  localparam int T_ARMED = 1;
  localparam int T_CAPTURE = 2;
  localparam int T_POST = 3;
  localparam int T_HOLD = 4;

  localparam int HISTORY = 8192;
  localparam int TAPS = 31;

  // ports
  logic clk;
  logic rst_n;
  logic tx_valid;
  logic [63:0] tx_data;
  logic coef_valid;
  logic coef_last;
  logic [4:0] coef_addr;
  logic [31:0] coef_data;
  logic obs_valid;
  logic [63:0] obs_data;
  logic pclk;
  logic presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  imd3cal dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .coef_valid  (coef_valid),
    .coef_last   (coef_last),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .obs_valid   (obs_valid),
    .obs_data    (obs_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting

  string test_name = "";
  bit trace = 0;
  int errors = 0;
  int max_errors = 1;

  function automatic void fail(input string what);
    errors++;
    $display("%0.3f ns [%s] MISMATCH %s", $realtime, test_name, what);
    if (errors >= max_errors)
      $display("BENCH FAIL");
    $error("%s", what);
    if (errors >= max_errors)
      $finish;
  endfunction

  function automatic void note(input string what);
    $display("%0.3f ns [%s] %s", $realtime, test_name, what);
  endfunction

  // ------------------------------------------------------------------
  // Clocks and plain inputs

  real clk_period = 0.678;

  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.2;
    forever begin
      #(clk_period * 0.5);
      clk = ~clk;
    end
  end

  // pclk starts at an odd phase to stay clear of clk edges
  initial begin
    pclk = 0;
    #1.337;
    forever begin
      #2.5;
      pclk = ~pclk;
    end
  end

  initial begin
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  // ------------------------------------------------------------------
  // Random numbers that every simulator repeats

  longint unsigned stim_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned misc_state = 64'hD1B5_4A32_D192_ED03;

  // Step one xorshift state. The states are stepped by named functions, not
  // through an inout argument, which a split Verilator build loses.
  function automatic longint unsigned xorshift(input longint unsigned state);
    longint unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic longint unsigned next_stim();
    stim_state = xorshift(stim_state);
    return stim_state;
  endfunction

  function automatic longint unsigned next_misc();
    misc_state = xorshift(misc_state);
    return misc_state;
  endfunction

  function automatic longint stim_uniform(input longint span);
    return longint'(next_stim() % longint'(2 * span + 1)) - span;
  endfunction

  function automatic real stim_gauss();
    real u1;
    real u2;
    u1 = (real'(next_stim() >> 11) + 1.0) / 9007199254740993.0;
    u2 = real'(next_stim() >> 11) / 9007199254740992.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic int misc_int(input int span);
    return int'(next_misc() % longint'(span));
  endfunction

  // ------------------------------------------------------------------
  // Register model

  int lanes = 2;
  int read_cycles = 512;

  logic [2:0] m_ctrl;
  logic [2:0] m_irq_enable;
  logic [5:0] m_lag;
  logic [14:0] m_lag_floor;
  logic [13:0] m_step;
  logic [23:0] m_thresh [7];
  logic [31:0] m_set [COEFS];
  logic [31:0] m_iterations;
  logic [15:0] m_abandons;
  logic [31:0] m_lag_result;
  logic [5:0] m_lag_used;
  logic [2:0] m_irq_status;
  logic [16:0] m_saturated;

  // values that the last commit replaced, for reads near it
  logic [31:0] prev_set [COEFS];
  logic [31:0] prev_iterations;
  logic [31:0] prev_lag_result;
  logic [5:0] prev_lag_used;
  logic [16:0] prev_saturated;
  longint commit_cycle = -1000;
  logic [15:0] prev_abandons;
  longint abandon_cycle = -1000;

  // lag registers left uncertain by an abort after the lag decision
  bit lag_regs_open;
  logic [31:0] open_lag_result;
  logic [5:0] open_lag_used;

  // last change of each status and interrupt bit, as a window of cycles
  longint status_lo [4];
  longint status_hi [4];
  longint irq_lo [3];
  longint irq_hi [3];
  real irq_settle_ns;

  // ------------------------------------------------------------------
  // Engine model as seen from the ports

  longint cyc = 0;
  int tstate = T_OFF;
  longint arm_cycle;
  longint word0_cycle;
  longint capture_end_cycle;
  longint post_deadline;
  int word_count;
  bit post_auto_apply;
  bit post_open;
  bit post_racing;
  bit race_enable_clear = 0;
  longint enable_hold_until = 0;

  // iteration spacing with both valids held high
  longint last_word0 = -1;
  bit last_burst_gapless;
  longint iteration_cycles_max = 0;
  int spacing_count = 0;
  int captures_done = 0;
  int commits_seen = 0;
  int abandons_seen = 0;

  // capture words and the results expected from them
  logic [63:0] cap_tx [CAPTURE_WORDS];
  logic [63:0] cap_obs [CAPTURE_WORDS];
  logic [31:0] exp_set [COEFS];
  logic [31:0] exp_lag_result;
  logic [5:0] exp_lag_used;
  logic [16:0] exp_clip_mask;
  real exp_error_db;
  int sat_high_gain = 0;
  int sat_low_gain = 0;
  int sat_high_cubic = 0;
  int sat_low_cubic = 0;
  int same_segment_pairs = 0;
  int segment7_fullscale = 0;

  // register values sampled at the correlation start
  logic [5:0] snap_lag;
  bit snap_auto_lag;
  logic [14:0] snap_floor;
  logic [23:0] snap_thresh [7];
  logic [13:0] snap_step;
  logic [31:0] snap_set [COEFS];

  // accesses in flight
  bit ctrl_inflight;
  bit cfg_inflight;
  int apply_inflight = 0;
  int apply_taken = 0;
  int apply_pending = 0;
  longint apply_deadline = 0;

  // coefficient port and the DAC datapath
  bit judge_core = 0;
  bit burst_active;
  int burst_index;
  bit burst_commit;
  longint burst_first;
  longint burst_offset = 0;
  longint phase_word0 = -1;
  longint phase_first_write = -1;
  bit apply_met_word0 = 0;
  bit keep_valids = 0;
  logic [31:0] burst_set [COEFS];
  longint cut_grace_until = -1;
  logic [31:0] dac_set [COEFS];
  logic [31:0] dac_stage [COEFS];
  int dac_applied = 0;
  int bursts_seen = 0;

  // core reset as seen by the bridge
  real rst_assert_ns = -1.0e9;
  real rst_release_ns = -1.0e9;
  bit rst_low = 0;

  // ------------------------------------------------------------------
  // Model helpers

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    if (word <= 10'h00C)
      return 1;
    if (word >= 10'h010 && word <= 10'h016)
      return 1;
    if (word >= 10'h020 && word <= 10'h030)
      return 1;
    return 0;
  endfunction

  function automatic logic [3:0] status_now();
    logic [3:0] value;
    value = '0;
    value[CAPTURING] = (tstate == T_CAPTURE);
    value[BUSY] = (tstate == T_CAPTURE) || (tstate == T_POST) || (burst_active && burst_commit);
    value[APPLY_PENDING] = (tstate == T_HOLD);
    value[SENDING] = burst_active;
    return value;
  endfunction

  // mark a change of status bits inside a window of cycles
  function automatic void status_change(input logic [3:0] bits, input longint lo, input longint hi);
    for (int b = 0; b < 4; b++)
      if (bits[b]) begin
        status_lo[b] = (status_hi[b] + 16 >= lo) ? status_lo[b] : lo;
        status_hi[b] = hi;
      end
  endfunction

  function automatic void irq_change(input int bit_index, input longint lo, input longint hi);
    irq_lo[bit_index] = (irq_hi[bit_index] + 16 >= lo) ? irq_lo[bit_index] : lo;
    irq_hi[bit_index] = hi;
    push_irq_settle(21.0 + 6.0 * clk_period + real'(hi > cyc ? hi - cyc : 0) * clk_period);
  endfunction

  function automatic void push_irq_settle(input real extra_ns);
    if ($realtime + extra_ns > irq_settle_ns)
      irq_settle_ns = $realtime + extra_ns;
  endfunction

  function automatic void model_reset();
    m_ctrl = '0;
    m_irq_enable = '0;
    m_lag = '0;
    m_lag_floor = 15'h0800;
    m_step = 14'h1E12;
    for (int k = 0; k < 7; k++)
      m_thresh[k] = 24'(k + 1) << 20;
    for (int k = 0; k < COEFS; k++)
      m_set[k] = (k == 0) ? 32'h0000_4000 : 32'h0;
    m_iterations = '0;
    m_abandons = '0;
    m_lag_result = '0;
    m_lag_used = '0;
    m_irq_status = '0;
    m_saturated = '0;
    prev_saturated = '0;
    post_racing = 0;
    for (int k = 0; k < COEFS; k++)
      prev_set[k] = m_set[k];
    prev_iterations = '0;
    prev_lag_result = '0;
    prev_lag_used = '0;
    prev_abandons = '0;
    commit_cycle = -1000;
    abandon_cycle = -1000;
    lag_regs_open = 0;
    tstate = T_OFF;
    post_open = 0;
    apply_pending = 0;
    apply_taken = 0;
    last_word0 = -1;
    for (int b = 0; b < 4; b++) begin
      status_lo[b] = -1000;
      status_hi[b] = -1000;
    end
    for (int b = 0; b < 3; b++) begin
      irq_lo[b] = -1000;
      irq_hi[b] = -1000;
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference computation for one capture

  longint xs_i [SAMPLES];
  longint xs_q [SAMPLES];
  longint phi_i [SAMPLES];
  longint phi_q [SAMPLES];
  int seg [SAMPLES];

  function automatic logic [15:0] tx_part(input int s, input bit quad);
    return cap_tx[s >> 1][(s & 1) * 32 + (quad ? 16 : 0) +: 16];
  endfunction

  function automatic logic [15:0] obs_part(input int s, input bit quad);
    return cap_obs[s >> 1][(s & 1) * 32 + (quad ? 16 : 0) +: 16];
  endfunction

  function automatic void lag_search(output int best, output longint magnitude);
    longint acc_re [LAGS];
    longint acc_im [LAGS];
    longint syi;
    longint syq;
    longint sxi;
    longint sxq;
    longint value;
    for (int l = 0; l < LAGS; l++) begin
      acc_re[l] = 0;
      acc_im[l] = 0;
    end
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      syi = sign16(obs_part(2 * n, 0));
      syq = sign16(obs_part(2 * n, 1));
      for (int l = 0; l < LAGS; l++) begin
        if (2 * n - l >= 0) begin
          sxi = sign16(tx_part(2 * n - l, 0));
          sxq = sign16(tx_part(2 * n - l, 1));
          acc_re[l] += syi * sxi + syq * sxq;
          acc_im[l] += syq * sxi - syi * sxq;
        end
      end
    end
    best = 0;
    magnitude = -1;
    for (int l = 0; l < LAGS; l++) begin
      value = (acc_re[l] < 0 ? -acc_re[l] : acc_re[l]) + (acc_im[l] < 0 ? -acc_im[l] : acc_im[l]);
      if (value > magnitude) begin
        magnitude = value;
        best = l;
      end
    end
  endfunction

  function automatic void compute_capture();
    int best;
    longint magnitude;
    bit from_search;
    int lag;
    longint gi;
    longint gq;
    longint yi;
    longint yq;
    longint hi;
    longint hq;
    longint ei;
    longint eq;
    longint sum_i [COEFS];
    longint sum_q [COEFS];
    longint pi;
    longint pq;
    longint ci;
    longint cq;
    longint value_i;
    longint value_q;
    real error_power;
    real reference_power;
    int k;

    // lag decision
    lag_search(best, magnitude);
    from_search = snap_auto_lag && (magnitude > longint'(snap_floor));
    lag = from_search ? best : int'(snap_lag);
    exp_lag_result = {from_search, 8'h0, magnitude[14:0], 2'b00, 6'(best)};
    exp_lag_used = 6'(lag);

    // front end of every reference sample
    for (int s = 0; s < SAMPLES; s++) begin
      xs_i[s] = round12(tx_part(s, 0));
      xs_q[s] = round12(tx_part(s, 1));
      seg[s] = segment(xs_i[s], xs_q[s], snap_thresh);
      phi_i[s] = cubic(xs_i[s], xs_i[s], xs_q[s]);
      phi_q[s] = cubic(xs_q[s], xs_i[s], xs_q[s]);
      if (s > 0 && seg[s] == seg[s - 1])
        same_segment_pairs++;
      if (seg[s] == 7 && (xs_i[s] == 2047 || xs_i[s] == -2048) && (xs_q[s] == 2047 || xs_q[s] == -2048))
        segment7_fullscale++;
    end

    // correlation
    gi = s16(snap_set[0][15:0]);
    gq = s16(snap_set[0][31:16]);
    for (k = 0; k < COEFS; k++) begin
      sum_i[k] = 0;
      sum_q[k] = 0;
    end
    error_power = 0.0;
    reference_power = 0.0;
    for (int s = 0; s + lag < SAMPLES; s++) begin
      yi = round12(obs_part(s + lag, 0));
      yq = round12(obs_part(s + lag, 1));
      hi = (gi * xs_i[s] - gq * xs_q[s] + 8192) >>> 14;
      hq = (gi * xs_q[s] + gq * xs_i[s] + 8192) >>> 14;
      ei = sat(yi - hi, 12);
      eq = sat(yq - hq, 12);
      error_power += real'(ei * ei + eq * eq);
      reference_power += real'(xs_i[s] * xs_i[s] + xs_q[s] * xs_q[s]);
      sum_i[0] += ei * xs_i[s] + eq * xs_q[s];
      sum_q[0] += eq * xs_i[s] - ei * xs_q[s];
      k = 1 + seg[s];
      sum_i[k] += ei * phi_i[s] + eq * phi_q[s];
      sum_q[k] += eq * phi_i[s] - ei * phi_q[s];
      if (s >= 1) begin
        k = 9 + seg[s - 1];
        sum_i[k] += ei * phi_i[s - 1] + eq * phi_q[s - 1];
        sum_q[k] += eq * phi_i[s - 1] - ei * phi_q[s - 1];
      end
    end
    if (error_power < 1.0)
      error_power = 1.0;
    exp_error_db = 10.0 * $log10(error_power / (reference_power > 1.0 ? reference_power : 1.0));

    // update, with a clip wherever sat() changes its argument
    exp_clip_mask = '0;
    value_i = gi + rnd(sum_i[0], snap_step[5:0]);
    value_q = gq + rnd(sum_q[0], snap_step[5:0]);
    exp_clip_mask[0] = (sat(value_i, 16) != value_i) || (sat(value_q, 16) != value_q);
    if (value_i > 32767 || value_q > 32767)
      sat_high_gain++;
    if (value_i < -32768 || value_q < -32768)
      sat_low_gain++;
    exp_set[0] = pack(sat(value_i, 16), sat(value_q, 16));
    for (k = 1; k < COEFS; k++) begin
      pi = gi * sum_i[k] + gq * sum_q[k];
      pq = gi * sum_q[k] - gq * sum_i[k];
      ci = s16(snap_set[k][15:0]);
      cq = s16(snap_set[k][31:16]);
      value_i = ci - rnd(pi, snap_step[13:8]);
      value_q = cq - rnd(pq, snap_step[13:8]);
      if (value_i > 32767 || value_q > 32767)
        sat_high_cubic++;
      if (value_i < -32768 || value_q < -32768)
        sat_low_cubic++;
      exp_clip_mask[k] = (sat(value_i, 16) != value_i) || (sat(value_q, 16) != value_q);
      exp_set[k] = pack(sat(value_i, 16), sat(value_q, 16));
    end
  endfunction

  // ------------------------------------------------------------------
  // Stimulus, DAC datapath, power amplifier and observation path

  int stim_kind = STIM_LOOP;
  int obs_kind = OBS_LOOP;
  longint stim_span = 32767;
  real backoff_db = 11.0;
  real path_i = 0.8;
  real path_q = 0.0;
  real a3_i = -0.12;
  real a3_q = 0.05;
  real b3_i = 0.04;
  real b3_q = -0.03;
  real noise_lsb = 4.0;
  int obs_lag = 37;
  longint obs_gain_i = 16384;
  longint obs_gain_q = 0;
  logic [23:0] dac_thresh [7];
  longint const_i = 0;
  longint const_q = 0;

  real fir [TAPS];
  real white_i [TAPS];
  real white_q [TAPS];
  real fir_scale;
  int fir_head = 0;

  int run_left = 0;
  longint run_amplitude;
  real angle_cos [16];
  real angle_sin [16];

  longint tx_ring_i [128];
  longint tx_ring_q [128];
  longint y_ring_i [128];
  longint y_ring_q [128];
  longint sample_count = 0;

  longint dac_prev_phi_i = 0;
  longint dac_prev_phi_q = 0;
  int dac_prev_seg = 0;
  real pa_prev_i = 0.0;
  real pa_prev_q = 0.0;

  logic [63:0] replay_tx [CAPTURE_WORDS];
  logic [63:0] replay_obs [CAPTURE_WORDS];
  int replay_index = 0;

  // 12-bit samples whose cubic reference lies within 4 of a rounding step
  localparam int EDGE_SPAN = 256;
  localparam int EDGE_MAX = 2048;
  longint edge_a [EDGE_MAX];
  longint edge_b [EDGE_MAX];
  int edge_count = 0;

  bit tx_on = 0;
  bit obs_on = 0;
  bit valids_forced_low;

  function automatic void setup_filter(input real backoff);
    real energy;
    real n;
    real value;
    energy = 0.0;
    for (int k = 0; k < TAPS; k++) begin
      n = real'(k - TAPS / 2);
      value = (n == 0.0) ? 0.4 : $sin(3.141592653589793 * 0.4 * n) / (3.141592653589793 * n);
      value = value * (0.54 - 0.46 * $cos(6.283185307179586 * real'(k) / real'(TAPS - 1)));
      fir[k] = value;
      energy += value * value;
      white_i[k] = 0.0;
      white_q[k] = 0.0;
    end
    fir_scale = 32768.0 * $pow(10.0, -backoff / 20.0) / $sqrt(2.0 * energy);
    for (int k = 0; k < 16; k++) begin
      angle_cos[k] = $cos(6.283185307179586 * (real'(k) + 0.3) / 16.0);
      angle_sin[k] = $sin(6.283185307179586 * (real'(k) + 0.3) / 16.0);
    end
  endfunction

  // list the pairs (a, b) where a*p + 2048 lies within 4 of a multiple of 4096
  function automatic void setup_edges();
    longint p;
    longint r;
    edge_count = 0;
    for (longint a = -EDGE_SPAN; a < EDGE_SPAN; a++) begin
      for (longint b = -EDGE_SPAN; b < EDGE_SPAN; b++) begin
        p = (a * a + b * b + 1024) >> 11;
        r = ((a * p + 2048) % 4096 + 4096) % 4096;
        if (p > 0 && (r < 4 || r >= 4092) && edge_count < EDGE_MAX) begin
          edge_a[edge_count] = a;
          edge_b[edge_count] = b;
          edge_count++;
        end
      end
    end
  endfunction

  function automatic longint round_real(input real value);
    return longint'($floor(value + 0.5));
  endfunction

  // next transmit sample
  function automatic void next_tx(output longint xi, output longint xq);
    real acc_i;
    real acc_q;
    int pick;
    fir_head = (fir_head + 1) % TAPS;
    white_i[fir_head] = stim_gauss();
    white_q[fir_head] = stim_gauss();
    acc_i = 0.0;
    acc_q = 0.0;
    for (int k = 0; k < TAPS; k++) begin
      acc_i += fir[k] * white_i[(fir_head + TAPS - k) % TAPS];
      acc_q += fir[k] * white_q[(fir_head + TAPS - k) % TAPS];
    end
    xi = sat(round_real(acc_i * fir_scale), 16);
    xq = sat(round_real(acc_q * fir_scale), 16);
    case (stim_kind)
      STIM_UNIFORM: begin
        xi = stim_uniform(stim_span);
        xq = stim_uniform(stim_span);
      end
      STIM_RUNS: begin
        if (run_left == 0) begin
          run_left = 1 + misc_int(40);
          run_amplitude = 2000 + longint'(next_stim() % 44000);
        end
        run_left--;
        pick = int'(next_stim() % 16);
        xi = sat(round_real(real'(run_amplitude) * angle_cos[pick]), 16);
        xq = sat(round_real(real'(run_amplitude) * angle_sin[pick]), 16);
      end
      STIM_PEAKS: begin
        pick = int'(next_stim() % 16);
        if (pick < 4) begin
          xi = (pick[0]) ? -32768 : 32767;
          xq = (pick[1]) ? -32768 : 32767;
        end
      end
      STIM_CONST: begin
        xi = const_i;
        xq = const_q;
      end
      STIM_BOUNDARY: begin
        pick = int'(next_stim() % longint'(2 * edge_count));
        if (pick < edge_count) begin
          xi = 16 * edge_a[pick];
          xq = 16 * edge_b[pick];
        end else begin
          xi = 16 * edge_b[pick - edge_count];
          xq = 16 * edge_a[pick - edge_count];
        end
      end
      default: ;
    endcase
  endfunction

  // DAC datapath output for one sample, with the set last applied
  function automatic void dac_sample(input longint xi, input longint xq, output longint ui, output longint uq);
    longint x12_i;
    longint x12_q;
    longint p_i;
    longint p_q;
    int g;
    longint c0_i;
    longint c0_q;
    longint c1_i;
    longint c1_q;
    longint d_i;
    longint d_q;
    x12_i = round12(xi[15:0]);
    x12_q = round12(xq[15:0]);
    g = segment(x12_i, x12_q, dac_thresh);
    p_i = cubic(x12_i, x12_i, x12_q);
    p_q = cubic(x12_q, x12_i, x12_q);
    c0_i = s16(dac_set[1 + g][15:0]);
    c0_q = s16(dac_set[1 + g][31:16]);
    c1_i = s16(dac_set[9 + dac_prev_seg][15:0]);
    c1_q = s16(dac_set[9 + dac_prev_seg][31:16]);
    d_i = c0_i * p_i - c0_q * p_q + c1_i * dac_prev_phi_i - c1_q * dac_prev_phi_q;
    d_q = c0_i * p_q + c0_q * p_i + c1_i * dac_prev_phi_q + c1_q * dac_prev_phi_i;
    ui = sat(xi + ((d_i + 512) >>> 10), 16);
    uq = sat(xq + ((d_q + 512) >>> 10), 16);
    dac_prev_phi_i = p_i;
    dac_prev_phi_q = p_q;
    dac_prev_seg = g;
  endfunction

  // power amplifier and observation receiver for one sample
  function automatic void pa_sample(input longint ui, input longint uq, output longint yi, output longint yq);
    real vi;
    real vq;
    real power;
    real ci;
    real cq;
    real wi;
    real wq;
    vi = real'(ui) / 32768.0;
    vq = real'(uq) / 32768.0;
    power = vi * vi + vq * vq;
    ci = vi * power;
    cq = vq * power;
    wi = vi + a3_i * ci - a3_q * cq + b3_i * pa_prev_i - b3_q * pa_prev_q;
    wq = vq + a3_i * cq + a3_q * ci + b3_i * pa_prev_q + b3_q * pa_prev_i;
    pa_prev_i = ci;
    pa_prev_q = cq;
    yi = sat(round_real(32768.0 * (path_i * wi - path_q * wq) + noise_lsb * stim_gauss()), 16);
    yq = sat(round_real(32768.0 * (path_i * wq + path_q * wi) + noise_lsb * stim_gauss()), 16);
  endfunction

  // both samples of one stream word pair
  function automatic void next_words(output logic [63:0] tx_word, output logic [63:0] obs_word);
    longint xi;
    longint xq;
    longint ui;
    longint uq;
    longint yi;
    longint yq;
    longint ri;
    longint rq;
    longint t;
    int turn;
    if (stim_kind == STIM_REPLAY) begin
      tx_word = replay_tx[replay_index];
      obs_word = replay_obs[replay_index];
      replay_index = (replay_index + 1) % CAPTURE_WORDS;
      return;
    end
    for (int h = 0; h < 2; h++) begin
      next_tx(xi, xq);
      t = sample_count;
      tx_ring_i[t % 128] = xi;
      tx_ring_q[t % 128] = xq;
      dac_sample(xi, xq, ui, uq);
      pa_sample(ui, uq, yi, yq);
      y_ring_i[t % 128] = yi;
      y_ring_q[t % 128] = yq;
      tx_word[32 * h +: 32] = {xq[15:0], xi[15:0]};
      case (obs_kind)
        OBS_MIRROR: begin
          yi = (t >= obs_lag) ? tx_ring_i[(t - obs_lag) % 128] : 0;
          yq = (t >= obs_lag) ? tx_ring_q[(t - obs_lag) % 128] : 0;
        end
        OBS_RANDOM: begin
          yi = stim_uniform(32767);
          yq = stim_uniform(32767);
        end
        OBS_TURNS: begin
          // mostly the delayed sample itself, else a quarter or half turn of it
          ri = (t >= obs_lag) ? tx_ring_i[(t - obs_lag) % 128] : 0;
          rq = (t >= obs_lag) ? tx_ring_q[(t - obs_lag) % 128] : 0;
          turn = int'(next_stim() % 20);
          if (turn < 11) begin
            yi = ri;
            yq = rq;
          end else if (turn < 16) begin
            yi = sat(-rq, 16);
            yq = ri;
          end else if (turn < 19) begin
            yi = rq;
            yq = sat(-ri, 16);
          end else begin
            yi = sat(-ri, 16);
            yq = sat(-rq, 16);
          end
        end
        OBS_GAIN: begin
          // the estimate of a known gain, exact in 12 bits, plus an error of up to 3 LSB
          ri = (t >= obs_lag) ? round12(16'(tx_ring_i[(t - obs_lag) % 128])) : 0;
          rq = (t >= obs_lag) ? round12(16'(tx_ring_q[(t - obs_lag) % 128])) : 0;
          yi = sat(((obs_gain_i * ri - obs_gain_q * rq + 8192) >>> 14) + stim_uniform(3), 12) * 16;
          yq = sat(((obs_gain_i * rq + obs_gain_q * ri + 8192) >>> 14) + stim_uniform(3), 12) * 16;
        end
        default: begin
          yi = (t >= obs_lag) ? y_ring_i[(t - obs_lag) % 128] : 0;
          yq = (t >= obs_lag) ? y_ring_q[(t - obs_lag) % 128] : 0;
        end
      endcase
      obs_word[32 * h +: 32] = {yq[15:0], yi[15:0]};
      sample_count++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Stream history for diagnosis

  logic [63:0] hist_tx [HISTORY];
  logic [63:0] hist_obs [HISTORY];

  // find where a mismatching set really started, for the report
  function automatic void diagnose_start(input int index, input logic [31:0] seen);
    longint start;
    logic [31:0] keep [COEFS];
    for (int k = 0; k < COEFS; k++)
      keep[k] = exp_set[k];
    for (int offset = -4; offset <= 4; offset++) begin
      if (offset == 0)
        continue;
      start = word0_cycle + offset;
      for (int n = 0; n < CAPTURE_WORDS; n++) begin
        cap_tx[n] = hist_tx[(start + n) % HISTORY];
        cap_obs[n] = hist_obs[(start + n) % HISTORY];
      end
      compute_capture();
      if (exp_set[index] == seen)
        note($sformatf("diagnosis: coefficient %0d matches a capture whose word 0 is %0d cycles %s the expected one",
                       index, offset < 0 ? -offset : offset, offset < 0 ? "before" : "after"));
    end
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      cap_tx[n] = hist_tx[(word0_cycle + n) % HISTORY];
      cap_obs[n] = hist_obs[(word0_cycle + n) % HISTORY];
    end
    for (int k = 0; k < COEFS; k++)
      exp_set[k] = keep[k];
  endfunction

  // ------------------------------------------------------------------
  // Commit of a set in the model

  function automatic void model_commit(input longint lo, input longint hi);
    for (int k = 0; k < COEFS; k++) begin
      prev_set[k] = m_set[k];
      m_set[k] = exp_set[k];
    end
    prev_iterations = m_iterations;
    prev_lag_result = m_lag_result;
    prev_lag_used = m_lag_used;
    prev_saturated = m_saturated;
    m_saturated = m_saturated | exp_clip_mask;
    if (exp_clip_mask != 0) begin
      if (!m_irq_status[SATURATE])
        irq_change(SATURATE, lo, hi);
      m_irq_status[SATURATE] = 1;
    end
    m_iterations = m_iterations + 1;
    m_lag_result = exp_lag_result;
    m_lag_used = exp_lag_used;
    commit_cycle = hi;
    lag_regs_open = 0;
    if (!m_irq_status[DONE])
      irq_change(DONE, lo, hi);
    m_irq_status[DONE] = 1;
    commits_seen++;
  endfunction

  // ------------------------------------------------------------------
  // Coefficient port and DAC datapath, judged in every cycle

  function automatic void begin_burst();
    bit found;
    found = 0;
    burst_first = cyc;
    burst_commit = 0;
    if (tstate == T_POST && post_auto_apply) begin
      burst_offset = cyc - capture_end_cycle;
      post_racing = 0;
      model_commit(cyc - 10, cyc);
      burst_commit = 1;
      found = 1;
      if (word0_cycle == phase_word0)
        phase_first_write = cyc;
      for (int k = 0; k < COEFS; k++)
        burst_set[k] = m_set[k];
      tstate = T_OFF;
      post_open = 0;
    end else if (tstate == T_POST) begin
      fail($sformatf("coefficient burst at cycle %0d after a capture without automatic apply", cyc));
    end else if (apply_pending > 0 || apply_inflight > apply_taken) begin
      if (apply_pending > 0)
        apply_pending--;
      else
        apply_taken++;
      found = 1;

      // an APPLY that met word 0 was taken first, and the capture waits for its burst
      if (tstate == T_CAPTURE && word_count < 16 && apply_taken > 0) begin
        note($sformatf("APPLY met word 0 at cycle %0d, the capture waits for its burst", word0_cycle));
        apply_met_word0 = 1;
        tstate = T_ARMED;
        last_word0 = -1;
        status_change(4'b1001, word0_cycle, cyc);
      end
      for (int k = 0; k < COEFS; k++)
        burst_set[k] = m_set[k];
    end
    if (!found && tstate != T_POST)
      fail($sformatf("coefficient write at cycle %0d with no set to send (engine state %0d)", cyc, tstate));
    burst_active = 1;
    burst_index = 0;
    status_change(4'b0100, cyc - 10, cyc);
  endfunction

  function automatic void end_burst();
    burst_active = 0;
    bursts_seen++;
    for (int k = 0; k < COEFS; k++)
      dac_set[k] = dac_stage[k];
    dac_applied++;
    status_change(burst_commit ? 4'b0101 : 4'b0100, cyc, cyc + 2);
    if (apply_pending > 0)
      apply_deadline = cyc + 8;
    if (burst_commit) begin
      last_burst_gapless = tx_on && obs_on;
      if (cyc > post_deadline)
        fail($sformatf("iteration from word 0 at cycle %0d ended its burst at cycle %0d, beyond the bound of %0d cycles",
                       word0_cycle, cyc, 3172 + read_cycles));
      if (m_ctrl[0]) begin
        tstate = T_ARMED;
        arm_cycle = cyc + 1;
      end else begin
        tstate = T_OFF;
      end
    end else if (tstate == T_HOLD) begin
      status_change(4'b0010, cyc - 20, cyc);
      if (m_ctrl[0]) begin
        // the wait for APPLY has no bound, so no spacing is judged across it
        tstate = T_ARMED;
        arm_cycle = cyc + 1;
        last_burst_gapless = 0;
      end else begin
        tstate = T_OFF;
      end
    end else if (tstate == T_ARMED) begin
      arm_cycle = cyc + 1;
      last_burst_gapless = 0;
    end
  endfunction

  function automatic void check_coef_port();
    logic valid;
    valid = coef_valid;
    if (!judge_core)
      return;
    if ($isunknown({coef_valid, coef_last, coef_addr, coef_data})) begin
      fail($sformatf("coefficient port unknown at cycle %0d: valid %b last %b addr %h data %h",
                     cyc, coef_valid, coef_last, coef_addr, coef_data));
      return;
    end
    if (!valid) begin
      if (coef_last || coef_addr != 0 || coef_data != 0)
        fail($sformatf("idle coefficient port not zero at cycle %0d: last %b addr %0d data %h",
                       cyc, coef_last, coef_addr, coef_data));
      if (burst_active) begin
        // the port may still write in the grace cycle, so it falls idle one later
        if (cyc <= cut_grace_until + 1) begin
          burst_active = 0;
          note($sformatf("burst cut by the core reset after %0d writes", burst_index));
        end else begin
          fail($sformatf("coefficient burst broken at cycle %0d: write %0d missing", cyc, burst_index));
          burst_active = 0;
        end
      end
      return;
    end
    if (trace && rst_low)
      note($sformatf("coefficient write %0d at cycle %0d in reset (grace to %0d)", coef_addr, cyc, cut_grace_until));
    if (rst_low && cyc > cut_grace_until) begin
      fail($sformatf("coefficient write %0d at cycle %0d, %0d cycles after the fourth rising clk edge after rst_n fell",
                     coef_addr, cyc, cyc - cut_grace_until));
      return;
    end
    if (!burst_active) begin
      if (rst_low) begin
        fail($sformatf("coefficient burst started at cycle %0d during the core reset", cyc));
        return;
      end
      begin_burst();
    end
    if (coef_addr != 5'(burst_index))
      fail($sformatf("coefficient write at cycle %0d: expected index %0d, seen %0d", cyc, burst_index, coef_addr));
    if (coef_last != (burst_index == COEFS - 1))
      fail($sformatf("coefficient write %0d at cycle %0d: expected coef_last %0d, seen %b",
                     burst_index, cyc, burst_index == COEFS - 1, coef_last));
    if (coef_data != burst_set[burst_index]) begin
      if (burst_commit)
        diagnose_start(burst_index, coef_data);
      fail($sformatf("coefficient %0d at cycle %0d: expected %h, seen %h (word 0 at cycle %0d, lag used %0d)",
                     burst_index, cyc, burst_set[burst_index], coef_data, word0_cycle, exp_lag_used));
    end
    dac_stage[burst_index] = coef_data;
    burst_index++;
    if (coef_last && burst_index == COEFS)
      end_burst();
    else if (burst_index == COEFS) begin
      fail($sformatf("burst of 17 writes without coef_last at cycle %0d", cyc));
      burst_active = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Capture tracking

  function automatic void start_capture();
    tstate = T_CAPTURE;
    word0_cycle = cyc;
    word_count = 0;
    status_change(4'b1001, cyc, cyc);
    if (last_word0 >= 0 && last_burst_gapless && arm_cycle == cyc) begin
      if (cyc - last_word0 > iteration_cycles_max)
        iteration_cycles_max = cyc - last_word0;
      spacing_count++;
      if (cyc - last_word0 > 3172 + read_cycles)
        fail($sformatf("word 0 to word 0 took %0d cycles, bound %0d", cyc - last_word0, 3172 + read_cycles));
    end
    last_word0 = cyc;
    last_burst_gapless = 0;
  endfunction

  function automatic void end_capture();
    for (int k = 0; k < 7; k++)
      snap_thresh[k] = m_thresh[k];
    for (int k = 0; k < COEFS; k++)
      snap_set[k] = m_set[k];
    snap_lag = m_lag;
    snap_auto_lag = m_ctrl[2];
    snap_floor = m_lag_floor;
    snap_step = m_step;
    if (cfg_inflight)
      fail($sformatf("bench timing: a configuration write was in flight at the end of the capture at cycle %0d", cyc));
    compute_capture();
    captures_done++;
    capture_end_cycle = cyc;
    post_deadline = word0_cycle + 3172 + read_cycles - 1;
    post_auto_apply = m_ctrl[1];
    post_open = 1;
    post_racing = 0;
    tstate = T_POST;
    status_change(4'b1000, cyc, cyc);
    note($sformatf("capture %0d complete: word 0 at cycle %0d, best lag %0d magnitude %0d, lag used %0d, error %0.1f dB",
                   captures_done, word0_cycle, exp_lag_result[5:0], exp_lag_result[22:8], exp_lag_used, exp_error_db));
    if (trace)
      note($sformatf("saturations so far: gain %0d/%0d, cubic %0d/%0d, step %h", sat_high_gain, sat_low_gain,
                     sat_high_cubic, sat_low_cubic, snap_step));
  endfunction

  function automatic void abandon_capture();
    if (trace)
      note($sformatf("abandon at cycle %0d, word %0d", cyc, word_count + 1));
    prev_abandons = m_abandons;
    if (m_abandons != 16'hFFFF)
      m_abandons = m_abandons + 1;
    abandon_cycle = cyc;
    abandons_seen++;
    if (!m_irq_status[ABANDON])
      irq_change(ABANDON, cyc, cyc + 4);
    m_irq_status[ABANDON] = 1;
    tstate = T_ARMED;
    arm_cycle = cyc + 1;
    status_change(4'b1001, cyc, cyc);
  endfunction

  function automatic void track_cycle(input logic tv, input logic ov, input logic [63:0] tx_word, input logic [63:0] obs_word);
    bit both;
    both = tv && ov;
    case (tstate)
      T_ARMED: begin
        if (both && cyc >= arm_cycle && apply_pending == 0 && (keep_valids || apply_inflight == apply_taken) && !burst_active) begin
          start_capture();
          cap_tx[0] = tx_word;
          cap_obs[0] = obs_word;
        end
      end
      T_CAPTURE: begin
        if (both) begin
          word_count++;
          cap_tx[word_count] = tx_word;
          cap_obs[word_count] = obs_word;
          if (word_count == CAPTURE_WORDS - 1)
            end_capture();
        end else begin
          abandon_capture();
        end
      end
      T_POST: begin
        if (!post_auto_apply && cyc >= post_deadline) begin
          // a clear that raced the commit is settled by the test's read of ITERATIONS
          if (!post_racing) begin
            model_commit(capture_end_cycle, cyc);
            post_open = 0;
            tstate = T_HOLD;
            status_change(4'b0011, capture_end_cycle, cyc);
          end
        end else if (post_auto_apply && !burst_active && cyc > post_deadline - COEFS + 1) begin
          if (post_racing) begin
            // the enable clear came first, so the iteration was aborted
            tstate = T_OFF;
            post_open = 0;
            post_racing = 0;
            lag_regs_open = 1;
            open_lag_result = exp_lag_result;
            open_lag_used = exp_lag_used;
            status_change(4'b1111, capture_end_cycle, cyc);
          end else begin
            fail($sformatf("no coefficient burst by cycle %0d for the capture from cycle %0d", cyc, word0_cycle));
            tstate = T_OFF;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Streams: one pair a cycle, driven between clock edges

  always @(negedge clk) begin
    logic [63:0] tx_word;
    logic [63:0] obs_word;
    logic tv;
    logic ov;
    cyc = cyc + 1;
    check_coef_port();
    if (apply_pending > 0 && !burst_active && cyc > apply_deadline && judge_core) begin
      fail($sformatf("no burst within 8 cycles of an APPLY command (deadline cycle %0d)", apply_deadline));
      apply_pending = 0;
    end

    next_words(tx_word, obs_word);
    valids_forced_low = (ctrl_inflight && !keep_valids && (tstate == T_OFF || tstate == T_ARMED)) || (cyc < enable_hold_until);
    tv = tx_on && !valids_forced_low;
    ov = obs_on && !valids_forced_low;
    tx_valid = tv;
    obs_valid = ov;
    tx_data = tx_word;
    obs_data = obs_word;
    hist_tx[cyc % HISTORY] = tx_word;
    hist_obs[cyc % HISTORY] = obs_word;

    if (!rst_low)
      track_cycle(tv, ov, tx_word, obs_word);
  end

  // ------------------------------------------------------------------
  // APB master, sampling and driving just after the falling edge

  bit judge_apb = 0;
  bit apb_waiting = 0;
  int presetn_low_cycles = 0;
  longint xfer_start;
  longint xfer_end;
  real xfer_start_ns;
  real xfer_end_ns;
  int xfer_cycles;

  task automatic apb_edge();
    @(negedge pclk);
    #0.1;
  endtask

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input bit keep_sel, input bit early_enable,
                              output logic [31:0] rdata, output bit err, output bit aborted);
    int waited;
    apb_psel = 1;
    apb_penable = early_enable;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'(next_misc());
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'(next_misc());
    xfer_start = cyc;
    xfer_start_ns = $realtime;
    aborted = 0;
    rdata = '0;
    err = 0;
    apb_edge();
    apb_penable = 1;
    apb_waiting = 1;
    waited = 0;
    do begin
      apb_edge();
      waited++;
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (waited > 200) begin
        fail($sformatf("APB access to %h not answered within 200 pclk cycles", addr));
        break;
      end
    end while (!apb_pready);
    apb_waiting = 0;
    if (!aborted) begin
      rdata = apb_prdata;
      err = apb_pslverr;
    end
    xfer_end = cyc;
    xfer_end_ns = $realtime;
    xfer_cycles = waited + 2;
    if (aborted) begin
      apb_idle();
      return;
    end
    apb_edge();
    if (!keep_sel) begin
      apb_idle();
      apb_edge();
    end
  endtask

  // protocol and interrupt pins in every pclk cycle
  logic irq_last = 0;

  // the pclk domain is in reset from the third rising edge after presetn falls
  always @(posedge pclk)
    presetn_low_cycles = presetn ? 0 : presetn_low_cycles + 1;

  always @(negedge pclk) begin
    if (trace && irq !== irq_last)
      note($sformatf("irq %b at clk cycle %0d", irq, cyc));
    irq_last = irq;
    if (presetn_low_cycles >= 4)
      judge_apb = 1;
    if (judge_apb) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata, irq}))
        fail($sformatf("APB outputs unknown: pready %b pslverr %b prdata %h irq %b", apb_pready, apb_pslverr, apb_prdata, irq));
      if (presetn_low_cycles >= 3) begin
        if (apb_pready || irq)
          fail($sformatf("pready %b irq %b while presetn is asserted", apb_pready, irq));
      end else if (apb_pready && !(apb_waiting && apb_psel && apb_penable)) begin
        fail("apb_pready outside the access phase of a transfer");
      end
      if (!apb_pready && (apb_prdata != 0 || apb_pslverr))
        fail($sformatf("prdata %h pslverr %b outside pready", apb_prdata, apb_pslverr));
      if (presetn && presetn_low_cycles == 0 && $realtime > irq_settle_ns && !irq_uncertain()) begin
        if (irq != |(m_irq_status & m_irq_enable))
          fail($sformatf("irq %b, expected %b (IRQ_STATUS %b, IRQ_ENABLE %b)", irq, |(m_irq_status & m_irq_enable),
                         m_irq_status, m_irq_enable));
      end
    end
  end

  bit irq_write_inflight = 0;
  bit race_w1c = 0;
  // an IRQ_STATUS clear raced against a commit, until a read settles the model
  bit race_irq_unsettled = 0;

  function automatic bit irq_uncertain();
    if (irq_write_inflight || race_irq_unsettled)
      return 1;
    if (tstate == T_POST && m_irq_enable[DONE] && !m_irq_status[DONE])
      return 1;
    if (post_open && m_irq_enable[DONE] && !m_irq_status[DONE])
      return 1;
    if (post_open && m_irq_enable[SATURATE] && !m_irq_status[SATURATE] && exp_clip_mask != 0)
      return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Register accesses against the model

  // An access that was crossing may also end with its own answer, so only one
  // that the core reset reached before its request is sure to be refused.
  function automatic bit core_reset_certain(input real start_ns, input real end_ns);
    return rst_low && rst_assert_ns <= start_ns + 10.0;
  endfunction

  function automatic bit core_reset_possible(input real start_ns, input real end_ns);
    if (rst_low)
      return 1;
    if (end_ns >= rst_assert_ns - 1.0 && start_ns <= rst_release_ns + 66.0 * clk_period + 30.0)
      return 1;
    return 0;
  endfunction

  function automatic int write_error(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (!mapped(addr))
      return ERR;
    if (addr[11:2] >= 10'h020 && (m_ctrl[0] || burst_active || apply_pending > 0))
      return ERR;
    if (addr[11:2] == 10'h001 && strb[1] && data[8] && status_now()[BUSY])
      return ERR;
    return OK;
  endfunction

  function automatic void apply_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                      input longint start, input longint stop);
    logic [9:0] word;
    logic [31:0] value;
    word = addr[11:2];
    if (word == 10'h001) begin
      value = merge({29'h0, m_ctrl}, data, strb);
      if (m_ctrl[0] && !value[0]) begin
        case (tstate)
          T_ARMED, T_CAPTURE: tstate = T_OFF;
          T_POST: begin
            if (stop < capture_end_cycle + read_cycles) begin
              tstate = T_OFF;
              post_open = 0;
              lag_regs_open = 1;
              open_lag_result = exp_lag_result;
              open_lag_used = exp_lag_used;
            end else if (race_enable_clear) begin
              // either outcome, told apart by the burst, or by ITERATIONS without automatic apply
              post_racing = 1;
            end else begin
              fail($sformatf("bench timing: ENABLE cleared at cycle %0d, too near the commit of the capture from cycle %0d",
                             stop, word0_cycle));
            end
          end
          default: ;
        endcase
        status_change(4'b1111, start, stop);
      end
      if (!m_ctrl[0] && value[0]) begin
        enable_hold_until = stop + 5;
        if (tstate == T_OFF) begin
          tstate = T_ARMED;
          arm_cycle = stop + 4;
          last_burst_gapless = 0;
        end
      end
      m_ctrl = value[2:0];
      if (strb[1] && data[8]) begin
        if (apply_taken > 0)
          apply_taken--;
        else begin
          apply_pending++;
          if (!burst_active)
            apply_deadline = stop + 8;
        end
      end
    end else if ((word == 10'h003 || word == 10'h00C) && race_w1c) begin
      // the test reads the outcome of a clear that races a commit
    end else if (word == 10'h003) begin
      if (strb[0]) begin
        for (int b = 0; b < 3; b++)
          if (data[b] && m_irq_status[b]) begin
            m_irq_status[b] = 0;
            irq_change(b, start, stop);
          end
      end
    end else if (word == 10'h004) begin
      value = merge({29'h0, m_irq_enable}, data, strb);
      m_irq_enable = value[2:0];
      push_irq_settle(21.0 + 2.0 * clk_period);
    end else if (word == 10'h00C) begin
      value = merge(32'h0, data, strb);
      m_saturated = m_saturated & ~value[16:0];
      prev_saturated = prev_saturated & ~value[16:0];
    end else if (word == 10'h005) begin
      value = merge({26'h0, m_lag}, data, strb);
      m_lag = value[5:0];
    end else if (word == 10'h006) begin
      value = merge({17'h0, m_lag_floor}, data, strb);
      m_lag_floor = value[14:0];
    end else if (word == 10'h008) begin
      value = merge({18'h0, m_step}, data, strb);
      m_step = value[13:0] & 14'h3F3F;
    end else if (word >= 10'h010 && word <= 10'h016) begin
      value = merge({8'h0, m_thresh[word - 10'h010]}, data, strb);
      m_thresh[word - 10'h010] = value[23:0];
      dac_thresh[word - 10'h010] = value[23:0];
    end else if (word >= 10'h020 && word <= 10'h030) begin
      m_set[word - 10'h020] = merge(m_set[word - 10'h020], data, strb);
      prev_set[word - 10'h020] = m_set[word - 10'h020];
    end
  endfunction

  // expected read value: either of two values, on the bits of a mask
  function automatic void read_expect(input logic [11:0] addr, input longint start, input longint stop,
                                      output logic [31:0] want, output logic [31:0] other, output logic [31:0] mask);
    logic [9:0] word;
    bit near_commit;
    bit lo_ok;
    word = addr[11:2];
    want = '0;
    other = '0;
    mask = 32'hFFFF_FFFF;
    near_commit = (tstate == T_POST) || (start <= commit_cycle + 10);
    case (word)
      10'h000: want = {16'h1D3C, 4'h0, 4'(lanes), 4'h2, 4'h6};
      10'h001: want = {29'h0, m_ctrl};
      10'h002: begin
        want = {28'h0, status_now()};
        for (int b = 0; b < 4; b++) begin
          lo_ok = (status_hi[b] + 10 < start) || (status_lo[b] - 10 > stop);
          if (!lo_ok)
            mask[b] = 0;
        end
        if (tstate == T_POST && !post_auto_apply) begin
          mask[BUSY] = 0;
          mask[APPLY_PENDING] = 0;
        end
        if (apply_inflight > 0 || apply_pending > 0)
          mask[SENDING] = 0;
      end
      10'h003: begin
        want = {29'h0, m_irq_status};
        for (int b = 0; b < 3; b++)
          if (!((irq_hi[b] + 10 < start) || (irq_lo[b] - 10 > stop)))
            mask[b] = 0;
        if (post_open && !m_irq_status[DONE])
          mask[DONE] = 0;
        if (post_open && !m_irq_status[SATURATE] && exp_clip_mask != 0)
          mask[SATURATE] = 0;
      end
      10'h004: want = {29'h0, m_irq_enable};
      10'h005: want = {26'h0, m_lag};
      10'h006: want = {17'h0, m_lag_floor};
      10'h007: begin
        want = m_lag_result;
        other = (tstate == T_POST) ? exp_lag_result : (lag_regs_open ? open_lag_result : (near_commit ? prev_lag_result : m_lag_result));
      end
      10'h008: want = {18'h0, m_step[13:8], 2'b00, m_step[5:0]};
      10'h009: begin
        want = m_iterations;
        other = (tstate == T_POST) ? m_iterations + 1 : (near_commit ? prev_iterations : m_iterations);
      end
      10'h00A: begin
        want = {16'h0, m_abandons};
        other = (start <= abandon_cycle + 10) ? {16'h0, prev_abandons} : want;
      end
      10'h00C: begin
        want = {15'h0, m_saturated};
        other = (tstate == T_POST) ? {15'h0, m_saturated | exp_clip_mask} : (near_commit ? {15'h0, prev_saturated} : want);
      end
      10'h00B: begin
        want = {26'h0, m_lag_used};
        other = (tstate == T_POST) ? {26'h0, exp_lag_used} : (lag_regs_open ? {26'h0, open_lag_used} : (near_commit ? {26'h0, prev_lag_used} : want));
      end
      default: begin
        if (word >= 10'h010 && word <= 10'h016)
          want = {8'h0, m_thresh[word - 10'h010]};
        else if (word >= 10'h020 && word <= 10'h030) begin
          want = m_set[word - 10'h020];
          other = (tstate == T_POST) ? exp_set[word - 10'h020] : (near_commit ? prev_set[word - 10'h020] : want);
        end
      end
    endcase
    if (word != 10'h007 && word != 10'h009 && word != 10'h00A && word != 10'h00B && word != 10'h00C
        && !(word >= 10'h020 && word <= 10'h030))
      other = want;
  endfunction

  function automatic string reg_name(input logic [11:0] addr);
    logic [9:0] word;
    word = addr[11:2];
    case (word)
      10'h000: return "ID";
      10'h001: return "CTRL";
      10'h002: return "STATUS";
      10'h003: return "IRQ_STATUS";
      10'h004: return "IRQ_ENABLE";
      10'h005: return "LAG";
      10'h006: return "LAG_FLOOR";
      10'h007: return "LAG_RESULT";
      10'h008: return "STEP";
      10'h009: return "ITERATIONS";
      10'h00A: return "ABANDONS";
      10'h00B: return "LAG_USED";
      10'h00C: return "SATURATED";
      default: begin
        if (word >= 10'h010 && word <= 10'h016)
          return $sformatf("THRESH%0d", word - 10'h010 + 1);
        if (word >= 10'h020 && word <= 10'h030)
          return $sformatf("COEF%0d", word - 10'h020);
        return $sformatf("unmapped %h", addr);
      end
    endcase
  endfunction

  bit write_refused = 0;

  task automatic do_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          input int outcome, input bit keep_sel, input bit early_enable);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    int want_start;
    int want_end;
    bit is_ctrl;
    bit is_cfg;
    bit is_apply;
    is_ctrl = (addr[11:2] == 10'h001);
    is_cfg = is_ctrl || (addr[11:2] == 10'h005) || (addr[11:2] == 10'h006) || (addr[11:2] == 10'h008)
             || (addr[11:2] >= 10'h010 && addr[11:2] <= 10'h016);
    is_apply = is_ctrl && strb[1] && data[8];
    want_start = write_error(addr, data, strb);
    ctrl_inflight = is_ctrl;
    cfg_inflight = is_cfg;
    irq_write_inflight = (addr[11:2] == 10'h003) || (addr[11:2] == 10'h004);
    if (is_apply)
      apply_inflight++;
    apply_met_word0 = 0;
    apb_transfer(1, addr, data, strb, keep_sel, early_enable, rdata, err, aborted);
    write_refused = err || aborted;
    want_end = write_error(addr, data, strb);
    ctrl_inflight = 0;
    cfg_inflight = 0;
    if (is_apply)
      apply_inflight--;
    if (aborted) begin
      if (is_apply && apply_taken > 0)
        apply_taken--;
      return;
    end
    if (outcome == MODEL)
      outcome = (want_start == want_end) ? want_start : EITHER;

    // an APPLY whose access spans the end of an iteration may meet the next word 0, and is then taken first
    if (is_apply && outcome == ERR && !((status_hi[BUSY] + 4 < xfer_start) || (status_lo[BUSY] - 4 > xfer_end))) begin
      if (!err && !apply_met_word0)
        fail($sformatf("APPLY accepted at cycles %0d to %0d while an iteration was under way", xfer_start, xfer_end));
      outcome = EITHER;
    end
    apply_met_word0 = 0;
    if (core_reset_certain(xfer_start_ns, xfer_end_ns))
      outcome = ERR;
    else if (core_reset_possible(xfer_start_ns, xfer_end_ns) && outcome == OK)
      outcome = EITHER;
    if (trace)
      note($sformatf("write %h to %s, cycles %0d to %0d, pslverr %b (expected %0d), last burst from cycle %0d", data,
                     reg_name(addr), xfer_start, xfer_end, err, outcome, burst_first));
    if (outcome != EITHER && err != (outcome == ERR))
      fail($sformatf("write of %h to %s (strobes %b): expected pslverr %0d, seen %b", data, reg_name(addr), strb, outcome == ERR, err));
    if (err && rst_low && xfer_start_ns > rst_assert_ns + 12.0 && xfer_cycles > 4)
      fail($sformatf("write refused in core reset after %0d pclk cycles, not at once", xfer_cycles));
    if (err && rdata != 0)
      fail($sformatf("write of %h to %s with pslverr returned %h", data, reg_name(addr), rdata));
    if (err && is_apply && apply_taken > 0) begin
      fail($sformatf("a refused APPLY sent a burst"));
      apply_taken--;
    end
    // a write answered OKAY across the core reset was carried out before it, and the reset cleared it
    if (!err && rst_assert_ns < xfer_start_ns)
      apply_write(addr, data, strb, xfer_start, xfer_end);
    if (irq_write_inflight)
      push_irq_settle(21.0 + 2.0 * clk_period);
    irq_write_inflight = 0;
  endtask

  bit read_refused = 0;

  task automatic do_read(input logic [11:0] addr, output logic [31:0] data, input int outcome,
                         input bit keep_sel, input bit check, input bit early_enable);
    bit err;
    bit aborted;
    logic [31:0] want;
    logic [31:0] other;
    logic [31:0] mask;
    longint start;
    longint stop;
    apb_transfer(0, addr, 32'h0, 4'h0, keep_sel, early_enable, data, err, aborted);
    read_refused = err || aborted;
    start = xfer_start;
    stop = xfer_end;
    if (aborted)
      return;
    if (outcome == MODEL)
      outcome = mapped(addr) ? OK : ERR;
    if (core_reset_certain(xfer_start_ns, xfer_end_ns))
      outcome = ERR;
    else if (core_reset_possible(xfer_start_ns, xfer_end_ns) && outcome == OK)
      outcome = EITHER;
    if (outcome != EITHER && err != (outcome == ERR)) begin
      fail($sformatf("read of %s: expected pslverr %0d, seen %b (data %h)", reg_name(addr), outcome == ERR, err, data));
      return;
    end
    if (err && rst_low && xfer_start_ns > rst_assert_ns + 12.0 && xfer_cycles > 4)
      fail($sformatf("read refused in core reset after %0d pclk cycles, not at once", xfer_cycles));
    if (err) begin
      if (data != 0)
        fail($sformatf("read of %s with pslverr returned %h", reg_name(addr), data));
      return;
    end
    if (!check)
      return;
    repeat (10) @(posedge clk);
    read_expect(addr, start, stop, want, other, mask);
    if (trace)
      note($sformatf("read %s cycles %0d to %0d: %h, expected %h or %h on %h", reg_name(addr), start, stop, data, want,
                     other, mask));
    if (((data ^ want) & mask) != 0 && ((data ^ other) & mask) != 0)
      fail($sformatf("read of %s at cycle %0d: expected %h%s (mask %h), seen %h", reg_name(addr), stop, want,
                     other != want ? $sformatf(" or %h", other) : "", mask, data));
  endtask

  // one process drives the bus, so that every access shares one copy of the code
  int req_kind;
  logic [11:0] req_addr;
  logic [31:0] req_data;
  logic [3:0] req_strb;
  int req_outcome;
  bit req_keep;
  bit req_early;
  bit req_check;
  bit req_busy = 0;
  logic [31:0] resp_data;

  initial begin
    forever begin
      wait (req_busy);
      case (req_kind)
        0: do_write(req_addr, req_data, req_strb, req_outcome, req_keep, req_early);
        1: do_read(req_addr, resp_data, req_outcome, req_keep, req_check, req_early);
        default: do_bridge_ready();
      endcase
      req_busy = 0;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int outcome = MODEL, input bit keep_sel = 0, input bit early_enable = 0);
    req_kind = 0;
    req_addr = addr;
    req_data = data;
    req_strb = strb;
    req_outcome = outcome;
    req_keep = keep_sel;
    req_early = early_enable;
    req_busy = 1;
    wait (!req_busy);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input int outcome = MODEL,
                          input bit keep_sel = 0, input bit check = 1, input bit early_enable = 0);
    req_kind = 1;
    req_addr = addr;
    req_outcome = outcome;
    req_keep = keep_sel;
    req_check = check;
    req_early = early_enable;
    req_busy = 1;
    wait (!req_busy);
    data = resp_data;
  endtask

  task automatic wait_bridge_ready();
    req_kind = 2;
    req_busy = 1;
    wait (!req_busy);
  endtask

  task automatic check_reg(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic check_all_regs();
    for (int a = 0; a <= 'h30; a += 4)
      check_reg(12'(a));
    for (int k = 0; k < 7; k++)
      check_reg(ADDR_THRESH1 + 12'(4 * k));
    for (int k = 0; k < COEFS; k++)
      check_reg(ADDR_COEF0 + 12'(4 * k));
  endtask

  task automatic check_coefs();
    for (int k = 0; k < COEFS; k++)
      check_reg(ADDR_COEF0 + 12'(4 * k));
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert(input bit aligned = 1);
    if (aligned) begin
      @(posedge clk);
      #(clk_period * 0.3);
    end
    rst_n = 0;
    rst_low = 1;
    rst_assert_ns = $realtime;
    if (trace)
      note($sformatf("rst_n asserted after the rising edge that follows cycle %0d", cyc));

    // the fourth rising edge after the pin change idles the coefficient port
    cut_grace_until = cyc + 4;
    model_reset();
    push_irq_settle(21.0 + 4.0 * clk_period);
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    rst_low = 0;
    rst_release_ns = $realtime;
    push_irq_settle(30.0 + 70.0 * clk_period);
  endtask

  // a pulse that exactly one rising clk edge sees
  task automatic core_reset_pulse();
    core_reset_assert();
    #(clk_period);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    apb_edge();
    presetn = 0;
  endtask

  // release with the next transfer's SETUP in the first cycle after it
  task automatic apb_reset_release();
    presetn = 1;
    push_irq_settle(36.0);
  endtask

  // wait until accesses are carried out again after a core reset
  int id_lanes = 0;

  task automatic do_bridge_ready();
    logic [31:0] data;
    bit err;
    bit aborted;
    real limit;
    limit = rst_release_ns + 66.0 * clk_period + 25.0 + 20.0;
    do begin
      apb_transfer(0, ADDR_ID, 32'h0, 4'h0, 0, 0, data, err, aborted);
      if (!err && (data[31:12] != 20'h1D3C0 || data[7:0] != 8'h26 || (data[11:8] != 4'd1 && data[11:8] != 4'd2)))
        fail($sformatf("ID read %h after the core reset", data));
      if (!err)
        id_lanes = int'(data[11:8]);
      if (err && xfer_start_ns > limit)
        fail($sformatf("accesses still refused %0.1f ns after rst_n was released", xfer_start_ns - rst_release_ns));
    end while (err && errors == 0);
  endtask

  // ------------------------------------------------------------------
  // Stream and engine helpers

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // set valids for the pair of a given cycle
  task automatic valids_at(input longint at, input bit tv, input bit ov);
    while (cyc < at - 1)
      @(posedge clk);
    tx_on = tv;
    obs_on = ov;
  endtask

  task automatic streams(input bit on);
    tx_on = on;
    obs_on = on;
  endtask

  task automatic wait_state(input int state, input int limit, input string what);
    int waited;
    waited = 0;
    while (tstate != state) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for %s (engine state %0d)", what, tstate));
        return;
      end
    end
  endtask

  task automatic wait_commits(input int count);
    int target;
    int waited;
    target = commits_seen + count;
    waited = 0;
    while (commits_seen < target) begin
      @(posedge clk);
      waited++;
      if (waited > count * (4000 + read_cycles) + 8000) begin
        fail($sformatf("timed out waiting for %0d commits (%0d seen)", count, commits_seen - target + count));
        return;
      end
    end
  endtask

  task automatic wait_burst_end();
    int waited;
    waited = 0;
    while (burst_active || tstate == T_POST) begin
      @(posedge clk);
      waited++;
      if (waited > 8000) begin
        fail("timed out waiting for the end of a burst");
        return;
      end
    end
  endtask

  task automatic wait_words(input int count);
    int waited;
    waited = 0;
    while (!(tstate == T_CAPTURE && word_count >= count)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("timed out waiting for capture word %0d", count));
        return;
      end
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value, input int outcome = MODEL);
    reg_write(ADDR_CTRL, value, 4'hF, outcome);
  endtask

  task automatic program_step(input logic [13:0] value);
    reg_write(ADDR_STEP, {18'h0, value});
  endtask

  task automatic program_thresholds(input int shift);
    for (int k = 0; k < 7; k++)
      reg_write(ADDR_THRESH1 + 12'(4 * k), (k + 1) << shift);
  endtask

  task automatic set_path(input real gain, input real degrees);
    path_i = gain * $cos(degrees * 3.141592653589793 / 180.0);
    path_q = gain * $sin(degrees * 3.141592653589793 / 180.0);
  endtask

  // start both resets at time 0 and bring the engine up
  task automatic start_bench();
    rst_n = 0;
    presetn = 0;
    rst_low = 1;
    rst_assert_ns = 0.0;
    tx_on = 0;
    obs_on = 0;
    tx_valid = 0;
    obs_valid = 0;
    tx_data = '0;
    obs_data = '0;
    apb_idle();
    apb_waiting = 0;
    judge_apb = 0;
    judge_core = 0;
    presetn_low_cycles = 0;
    burst_active = 0;
    burst_index = 0;
    burst_commit = 0;
    ctrl_inflight = 0;
    cfg_inflight = 0;
    irq_write_inflight = 0;
    apply_inflight = 0;
    apply_taken = 0;
    apply_deadline = 0;
    enable_hold_until = 0;
    irq_settle_ns = 0.0;
    rst_release_ns = -1.0e9;
    last_burst_gapless = 0;
    iteration_cycles_max = 0;
    spacing_count = 0;
    captures_done = 0;
    commits_seen = 0;
    abandons_seen = 0;
    bursts_seen = 0;
    dac_applied = 0;
    sample_count = 0;
    fir_head = 0;
    run_left = 0;
    replay_index = 0;
    dac_prev_phi_i = 0;
    dac_prev_phi_q = 0;
    dac_prev_seg = 0;
    pa_prev_i = 0.0;
    pa_prev_q = 0.0;
    same_segment_pairs = 0;
    segment7_fullscale = 0;
    sat_high_gain = 0;
    sat_low_gain = 0;
    sat_high_cubic = 0;
    sat_low_cubic = 0;
    for (int k = 0; k < 128; k++) begin
      tx_ring_i[k] = 0;
      tx_ring_q[k] = 0;
      y_ring_i[k] = 0;
      y_ring_q[k] = 0;
    end
    model_reset();
    for (int k = 0; k < 7; k++)
      dac_thresh[k] = m_thresh[k];
    for (int k = 0; k < COEFS; k++) begin
      dac_set[k] = (k == 0) ? 32'h4000 : 32'h0;
      dac_stage[k] = dac_set[k];
    end
    setup_filter(backoff_db);
    repeat (8) @(posedge pclk);
    judge_core = 1;
    cut_grace_until = cyc + 2;
    presetn = 1;
    core_reset_release();
    wait_bridge_ready();

    // the lane count comes from ID, and must be the one compiled
    lanes = id_lanes;
    read_cycles = 1024 / lanes;
`ifdef IMD3CAL_ONE_LANE
    if (lanes != 1)
      fail($sformatf("ID gives %0d lanes, the design was compiled with one", lanes));
`else
    if (lanes != 2)
      fail($sformatf("ID gives %0d lanes, the design was compiled with two", lanes));
`endif
    check_reg(ADDR_ID);
    note($sformatf("engine out of reset, %0d lanes a bank", lanes));
  endtask

  // enable with both valids low until the fourth cycle after the write
  task automatic enable(input logic [31:0] bits);
    write_ctrl(bits | CTRL_ENABLE);
  endtask

  task automatic disable_engine();
    write_ctrl({29'h0, m_ctrl} & ~CTRL_ENABLE);
  endtask

  // ------------------------------------------------------------------
  // Tests

  real idle_start_ns;
  real idle_end_ns;
  real busy_start_ns;
  real busy_end_ns;

  // wait for the next word 0 and return its time
  task automatic wait_next_capture(output real at_ns);
    int start_count;
    int waited;
    start_count = captures_done;
    waited = 0;
    while (tstate != T_CAPTURE) begin
      @(posedge clk);
      waited++;
      if (waited > 8000 + read_cycles) begin
        fail("timed out waiting for the next capture");
        break;
      end
    end
    at_ns = $realtime - real'(word_count) * clk_period;
  endtask

  task automatic expect_dac_in_use();
    wait_burst_end();
    wait_clk(2);
    for (int k = 0; k < COEFS; k++)
      if (dac_set[k] != m_set[k])
        fail($sformatf("DAC datapath holds %h for coefficient %0d, set in use %h", dac_set[k], k, m_set[k]));
  endtask

  // Print the phase boundaries of the iteration from busy_start_ns. Only word
  // 0 and the first write are seen at the ports, so the two inner boundaries
  // follow from the specification's capture and read cycle counts.
  function automatic void phase_markers();
    real correlation_start_ns;
    real update_start_ns;
    real update_end_ns;
    longint tail;
    if (phase_first_write < 0) begin
      fail($sformatf("bench: no set written for the capture from cycle %0d, so no phase markers", phase_word0));
      return;
    end
    correlation_start_ns = busy_start_ns + real'(CAPTURE_WORDS) * clk_period;
    update_start_ns = correlation_start_ns + real'(read_cycles) * clk_period;
    update_end_ns = busy_start_ns + real'(phase_first_write - phase_word0 - 1) * clk_period;
    tail = phase_first_write - phase_word0 - 1 - longint'(CAPTURE_WORDS) - longint'(read_cycles);
    $display("FIGURE capture_start_ns %0.3f", busy_start_ns);
    $display("FIGURE correlation_start_ns %0.3f", correlation_start_ns);
    $display("FIGURE update_start_ns %0.3f", update_start_ns);
    $display("FIGURE update_end_ns %0.3f", update_end_ns);
    note($sformatf("phases of the capture from cycle %0d: %0d capture, %0d read and %0d further cycles to its first write",
                   phase_word0, CAPTURE_WORDS, read_cycles, tail));
    if (tail <= 0)
      fail($sformatf("bench: the first write came %0d cycles before the end of the reads, phase markers out of order",
                     -tail));
  endfunction

  // sustained iterations with an idle window before them
  task automatic test_workload();
    program_thresholds(17);
    program_step(14'h3F12);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    set_path(0.8, 30.0);
    obs_lag = 5;

    // idle window: engine disabled, streams running
    streams(1);
    wait_clk(300);
    idle_start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    wait_clk(4500);
    idle_end_ns = $realtime;
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    check_reg(ADDR_STATUS);

    // back-to-back iterations with automatic apply and lag
    enable(CTRL_AUTO_APPLY | CTRL_AUTO_LAG);
    wait_commits(1);
    wait_next_capture(busy_start_ns);
    $display("FIGURE busy_start_ns %0.3f", busy_start_ns);
    phase_word0 = word0_cycle;
    phase_first_write = -1;
    wait_words(200);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ITERATIONS);
    check_reg(ADDR_LAG_RESULT);
    check_reg(ADDR_LAG_USED);
    check_coefs();
    wait_state(T_POST, 8000, "the correlation");
    wait_clk(30);
    check_reg(ADDR_STATUS);
    wait_commits(3);
    wait_next_capture(busy_end_ns);
    $display("FIGURE busy_end_ns %0.3f", busy_end_ns);
    phase_markers();

    if (m_lag_used != 6'(obs_lag))
      fail($sformatf("automatic lag gave %0d, observation lag is %0d", m_lag_used, obs_lag));
    if (spacing_count < 3)
      fail($sformatf("only %0d back-to-back iterations measured", spacing_count));
    $display("FIGURE iteration_cycles %0d", iteration_cycles_max);
    $display("FIGURE lanes_per_bank %0d", lanes);
    note($sformatf("word 0 to word 0: %0d cycles, bound %0d", iteration_cycles_max, 3172 + read_cycles));
    check_reg(ADDR_IRQ_STATUS);
    expect_dac_in_use();

    // abort in the capture and stay quiet
    wait_words(300);
    disable_engine();
    wait_clk(4000);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ITERATIONS);
    check_coefs();
  endtask

  // every lag residue, listed lags, automatic lag and its floor, APPLY commands
  int sweep [16] = '{0, 1, 11, 12, 13, 37, 63, 2, 3, 4, 5, 6, 7, 8, 9, 10};

  task automatic test_lag_sweep();
    program_thresholds(17);
    program_step(14'h3F12);
    set_path(0.7, -40.0);
    obs_lag = sweep[0];
    reg_write(ADDR_LAG, sweep[0]);
    streams(1);
    enable(0);
    for (int i = 0; i < 16; i++) begin
      if (sweep[i] == 13) begin
        wait_words(800);
        reg_write(ADDR_LAG, 13);
      end

      // settings written during a correlation wait for the next one
      if (sweep[i] == 4) begin
        wait_state(T_POST, 8000, "the correlation");
        wait_clk(30);
        reg_write(ADDR_LAG, 32'h2A);
        program_step(14'h3F13);
        reg_write(ADDR_THRESH1 + 24, (7 << 17) + 12345);
      end
      wait_state(T_HOLD, 8000 + read_cycles, "the commit without automatic apply");
      wait_clk(20);
      if (m_lag_used != 6'(sweep[i]))
        fail($sformatf("bench: lag used %0d, programmed %0d", m_lag_used, sweep[i]));
      check_reg(ADDR_STATUS);
      check_reg(ADDR_LAG_USED);
      check_reg(ADDR_LAG_RESULT);
      check_reg(ADDR_ITERATIONS);
      if (i == 0 || i == 15)
        check_coefs();
      else begin
        check_reg(ADDR_COEF0);
        check_reg(ADDR_COEF0 + 12'(4 * (1 + i % 16)));
      end

      // no second iteration before APPLY
      if (i == 0) begin
        wait_clk(4500);
        check_reg(ADDR_STATUS);
        check_reg(ADDR_ITERATIONS);
      end
      if (i < 15) begin
        obs_lag = sweep[i + 1];
        if (sweep[i + 1] != 13)
          reg_write(ADDR_LAG, sweep[i + 1]);
      end else begin
        obs_lag = 37;
        reg_write(ADDR_LAG, 3);
      end
      note($sformatf("lag %0d checked, APPLY", sweep[i]));
      write_ctrl(CTRL_ENABLE | CTRL_APPLY | (i == 15 ? CTRL_AUTO_LAG : 0));

      // the hold ends with the set sent
      if (i < 2) begin
        wait_words(300);
        check_reg(ADDR_STATUS);
      end
    end

    // automatic lag found in the same iteration
    wait_state(T_HOLD, 8000 + read_cycles, "the automatic lag iteration");
    wait_clk(20);
    if (m_lag_used != 37 || !m_lag_result[31])
      fail($sformatf("automatic lag: lag used %0d, LAG_RESULT %h, observation lag 37", m_lag_used, m_lag_result));
    check_reg(ADDR_LAG_RESULT);
    check_reg(ADDR_LAG_USED);
    check_coefs();

    // floor at the exact magnitude keeps the programmed lag
    obs_kind = OBS_MIRROR;
    reg_write(ADDR_LAG_FLOOR, 6106);
    write_ctrl(CTRL_ENABLE | CTRL_AUTO_LAG | CTRL_APPLY);
    wait_state(T_HOLD, 8000 + read_cycles, "the floor iteration");
    wait_clk(20);
    if (m_lag_result[22:8] != 6106 || m_lag_result[5:0] != 37)
      fail($sformatf("bench: mirrored stream gave LAG_RESULT %h, expected magnitude 6106 at lag 37", m_lag_result));
    if (m_lag_used != 3)
      fail("bench: floor equal to the magnitude must keep the programmed lag");
    check_reg(ADDR_LAG_RESULT);
    check_reg(ADDR_LAG_USED);
    check_coefs();
    reg_write(ADDR_LAG_FLOOR, 6105);
    write_ctrl(CTRL_ENABLE | CTRL_AUTO_LAG | CTRL_APPLY);
    wait_state(T_HOLD, 8000 + read_cycles, "the floor iteration");
    wait_clk(20);
    if (m_lag_used != 37)
      fail("bench: floor below the magnitude must take the searched lag");
    check_reg(ADDR_LAG_RESULT);
    check_reg(ADDR_LAG_USED);
    check_coefs();
    write_ctrl(CTRL_APPLY);
    wait_burst_end();
    expect_dac_in_use();
    lag_scan();
  endtask

  // every lag in turn the best of a capture, with its magnitude read back
  task automatic lag_scan();
    stim_kind = STIM_UNIFORM;
    stim_span = 4096;
    obs_kind = OBS_TURNS;
    obs_lag = 0;
    reg_write(ADDR_LAG_FLOOR, 0);
    enable(CTRL_AUTO_APPLY | CTRL_AUTO_LAG);
    for (int l = 0; l < LAGS; l++) begin
      wait_state(T_POST, 8000 + read_cycles, "the end of a scan capture");

      // move the lag during the correlation, before the next word 0
      if (exp_lag_result[5:0] != 6'(l) || !exp_lag_result[31])
        fail($sformatf("bench: scan capture at lag %0d gave LAG_RESULT %h", l, exp_lag_result));
      if (l < LAGS - 1)
        obs_lag = l + 1;
      wait_commits(1);
      check_reg(ADDR_LAG_RESULT);
      check_reg(ADDR_LAG_USED);
    end
    disable_engine();
    wait_burst_end();
    check_coefs();
    note($sformatf("lag scan: %0d lags each the best", LAGS));
  endtask

  // release a core reset and access the bridge in the first pclk cycle after it
  task automatic release_and_access();
    logic [31:0] data;
    apb_edge();
    core_reset_release();
    reg_read(ADDR_LAG, data, EITHER);
    wait_bridge_ready();
  endtask

  task automatic check_reset_values();
    check_all_regs();
  endtask

  // rst_n alone during capture, correlation and a coefficient burst
  task automatic test_core_reset();
    logic [31:0] data;
    int applied;
    program_step(14'h3F12);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    streams(1);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);

    // during a capture, with an access in flight
    wait_words(1500);
    fork
      reg_read(ADDR_LAG_FLOOR, data);
      begin
        repeat (2) @(posedge pclk);
        core_reset_assert();
      end
    join
    reg_write(ADDR_LAG, 32'h9);
    reg_read(ADDR_ID, data);
    wait_clk(40);
    release_and_access();
    check_reset_values();
    note("reset during capture checked");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    expect_dac_in_use();

    // during the correlation, with a write in flight
    wait_state(T_POST, 8000, "the correlation");
    wait_clk(read_cycles / 2);
    fork
      reg_write(ADDR_LAG_FLOOR, 32'h1234);
      begin
        @(posedge pclk);
        core_reset_assert();
      end
    join
    wait_clk(20);
    release_and_access();
    check_reset_values();
    note("reset during correlation checked");
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);

    // during a coefficient burst
    while (!(burst_active && burst_index >= 5))
      @(posedge clk);
    applied = dac_applied;
    core_reset_assert();
    wait_clk(30);
    if (dac_applied != applied)
      fail("a burst cut by the core reset was applied");
    release_and_access();
    check_reset_values();
    note("reset during a burst checked");
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    wait_burst_end();
    expect_dac_in_use();
  endtask

  // rst_n asserted at offsets from the SETUP of an access, across the crossing of its answer
  localparam real ANSWER_FIRST_NS = 8.0;
  localparam real ANSWER_LAST_NS = 36.0;
  localparam real ANSWER_STEP_NS = 0.3;
  localparam logic [31:0] ANSWER_VALUE = 32'h29;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h034;

  task automatic answer_sweep(input bit write, input logic [11:0] addr);
    logic [31:0] data;
    real offset;
    real fall_ns;
    bit refused;
    int points;
    int refused_count;
    int answered_count;
    int before_count;
    real answered_first;
    real answered_last;
    string what;
    if (write)
      what = {"write to ", reg_name(addr)};
    else
      what = {"read of ", reg_name(addr)};
    points = 0;
    refused_count = 0;
    answered_count = 0;
    before_count = 0;
    answered_first = 1.0e9;
    answered_last = -1.0e9;
    for (int k = 0; ANSWER_FIRST_NS + real'(k) * ANSWER_STEP_NS <= ANSWER_LAST_NS + 0.001; k++) begin
      offset = ANSWER_FIRST_NS + real'(k) * ANSWER_STEP_NS;

      // give LAG a value that only an access carried out before the reset can return
      if (!(write && addr == ADDR_LAG))
        reg_write(ADDR_LAG, ANSWER_VALUE);
      apb_edge();
      fork
        begin
          if (write)
            reg_write(addr, ANSWER_VALUE);
          else
            reg_read(addr, data, MODEL, 0, 0);
        end
        begin
          #(offset);
          core_reset_assert(0);
        end
      join
      refused = write ? write_refused : read_refused;
      fall_ns = rst_assert_ns - xfer_start_ns;
      points++;

      // count the outcome, and an OKAY read must return the value held before the reset
      if (rst_assert_ns > xfer_end_ns)
        before_count++;
      else if (refused)
        refused_count++;
      else begin
        answered_count++;
        if (fall_ns < answered_first)
          answered_first = fall_ns;
        if (fall_ns > answered_last)
          answered_last = fall_ns;
      end
      if (!write && !refused && addr == ADDR_LAG && data != ANSWER_VALUE)
        fail($sformatf("read of LAG answered OKAY with %h, rst_n fell %0.1f ns after SETUP, expected %h or pslverr",
                       data, fall_ns, ANSWER_VALUE));

      // then every register reads its reset value
      while ($realtime < rst_assert_ns + 16.0 * clk_period)
        @(posedge clk);
      core_reset_release();
      wait_bridge_ready();
      expect_read(ADDR_LAG, 32'h0, $sformatf("after the core reset that met a %s", what));
    end
    note($sformatf("answer sweep, %s: %0d points from %0.1f to %0.1f ns after SETUP, %0d refused, %0d answered across the fall (%0.1f to %0.1f ns), %0d done before it",
                   what, points, ANSWER_FIRST_NS, ANSWER_LAST_NS, refused_count, answered_count,
                   answered_count > 0 ? answered_first : 0.0, answered_count > 0 ? answered_last : 0.0, before_count));
    if (refused_count == 0 || before_count == 0)
      fail($sformatf("bench: the answer sweep of the %s did not span the crossing of its answer", what));
  endtask

  // one-cycle core reset pulses
  task automatic test_core_pulse();
    logic [31:0] data;

    // accesses that meet the assertion of rst_n at every phase of the bridge
    for (int k = 0; k < 20; k++) begin
      fork
        begin
          #(1.3 * k);
          core_reset_assert(0);
        end
        begin
          repeat (2) apb_edge();
          reg_read(ADDR_LAG_FLOOR, data);
        end
      join
      wait_clk(20);
      release_and_access();
    end
    check_reset_values();
    note("accesses across the core reset checked");

    // rst_n across the answer of a read and of a write, each kept or refused
    answer_sweep(0, ADDR_LAG);
    answer_sweep(0, ADDR_UNMAPPED);
    answer_sweep(1, ADDR_LAG);
    answer_sweep(1, ADDR_UNMAPPED);
    check_reset_values();

    program_step(14'h3F12);
    streams(1);
    enable(CTRL_AUTO_APPLY);
    wait_state(T_POST, 8000, "the correlation");
    wait_clk(read_cycles / 3);
    core_reset_pulse();
    release_and_access();
    check_reset_values();
    wait_clk(300);
    note("pulse in the correlation checked");
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    expect_dac_in_use();

    wait_words(2000);
    core_reset_pulse();
    release_and_access();
    check_reset_values();
    note("pulse in the capture checked");
    program_step(14'h1812);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    disable_engine();
    wait_burst_end();

    // idle with the bank clocks stopped
    wait_clk(600);
    core_reset_pulse();
    release_and_access();
    check_reset_values();
    note("pulse while idle checked");
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    expect_dac_in_use();
  endtask

  // presetn alone during APB traffic and while the engine calibrates
  task automatic test_apb_reset();
    logic [31:0] data;
    logic [14:0] old_floor;
    program_step(14'h3F12);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    streams(1);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);

    // a write cut by presetn may or may not take effect
    old_floor = m_lag_floor;
    fork
      reg_write(ADDR_LAG_FLOOR, 32'h1234);
      begin
        repeat (2) apb_edge();
        presetn = 0;
      end
    join
    repeat (20) apb_edge();
    apb_reset_release();
    reg_read(ADDR_LAG_FLOOR, data, OK, 0, 0);
    if (data != {17'h0, old_floor} && data != 32'h1234)
      fail($sformatf("LAG_FLOOR %h after a write cut by presetn, expected %h or 00001234", data, old_floor));
    m_lag_floor = data[14:0];
    check_reg(ADDR_ITERATIONS);
    note("presetn during an access checked");

    // presetn over a whole iteration
    wait_words(100);
    apb_reset_assert();
    wait_commits(2);
    apb_edge();
    apb_reset_release();
    check_reg(ADDR_ITERATIONS);
    check_reg(ADDR_IRQ_STATUS);
    check_coefs();
    note("presetn during calibration checked");

    // a release with the bus idle starts no transfer
    apb_reset_assert();
    repeat (6) apb_edge();
    apb_reset_release();
    repeat (12) apb_edge();
    check_reg(ADDR_CTRL);
    note("presetn with an idle bus checked");
    wait_commits(1);
    expect_dac_in_use();
  endtask

  // abandoned captures and the first word of each capture
  task automatic test_abandon();
    longint c;
    longint s;
    program_step(14'h3F12);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    streams(0);
    enable(CTRL_AUTO_APPLY);
    wait_clk(10);

    // one valid alone starts nothing
    c = cyc + 4;
    valids_at(c, 1, 0);
    valids_at(c + 3, 0, 1);
    valids_at(c + 6, 0, 0);

    // word 1 lost
    valids_at(c + 10, 1, 1);
    valids_at(c + 11, 0, 1);
    valids_at(c + 12, 0, 0);
    wait_clk(20);
    check_reg(ADDR_ABANDONS);
    check_reg(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    check_reg(ADDR_IRQ_STATUS);

    // observation lost at word 1000, restart at once
    c = cyc + 4;
    valids_at(c, 1, 1);
    valids_at(c + 1000, 1, 0);
    valids_at(c + 1001, 1, 1);
    s = c + 1001;

    // transmit lost at the last word
    valids_at(s + 3071, 0, 1);
    valids_at(s + 3072, 1, 1);
    s = s + 3072;

    // a drop just after the last word completes the capture
    valids_at(s + 3072, 1, 0);
    valids_at(s + 3073, 1, 1);
    wait_commits(1);
    if (abandons_seen != 3)
      fail($sformatf("bench: %0d abandons made, 3 planned", abandons_seen));
    check_reg(ADDR_ABANDONS);
    check_reg(ADDR_IRQ_STATUS);
    check_coefs();

    // single-cycle gaps in a row
    wait_words(10);
    c = cyc + 4;
    for (int k = 0; k < 6; k++) begin
      valids_at(c + 2 * k, k % 2 == 0, k % 3 == 0);
      valids_at(c + 2 * k + 1, 1, 1);
    end
    wait_commits(1);
    check_reg(ADDR_ABANDONS);
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    check_reg(ADDR_IRQ_STATUS);
    note($sformatf("%0d abandons checked", abandons_seen));
  endtask

  // make abandons back to back, two cycles each: word 0, then both valids low
  task automatic make_abandons(input int count);
    longint c;
    int planned;
    planned = abandons_seen + count;
    c = cyc + 2;
    for (int k = 0; k < count; k++) begin
      valids_at(c + 2 * k, 1, 1);
      valids_at(c + 2 * k + 1, 0, 0);
    end

    // let the last abandon reach the register before any read
    wait_clk(20);
    if (abandons_seen != planned)
      fail($sformatf("bench: %0d abandons made, %0d planned", abandons_seen, planned));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (read_refused)
      fail($sformatf("%s read refused %s, expected %h", reg_name(addr), what, value));
    else if (data != value)
      fail($sformatf("%s read %h %s, expected %h", reg_name(addr), data, what, value));
  endtask

  // drive ABANDONS to its top and past it, then clear it by the core reset (1.4)
  task automatic test_abandon_saturation();
    logic [31:0] data;
    real limit;
    int tries;
    expect_read(ADDR_ID, {16'h1D3C, 4'h0, 4'(lanes), 4'h2, 4'h6}, "after reset");
    expect_read(ADDR_CTRL, 32'h0, "with every field clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    streams(0);
    enable(0);
    wait_clk(10);

    // count up to one below the top, then the 65,535th
    make_abandons(65534);
    expect_read(ADDR_ABANDONS, 32'd65534, "after 65,534 abandons");
    make_abandons(1);
    expect_read(ADDR_ABANDONS, 32'd65535, "after 65,535 abandons");
    note("ABANDONS reached 65,535");

    // clear ABANDON before each later abandon, which must set it again and leave the count
    for (int k = 0; k < 12; k++) begin
      reg_write(ADDR_IRQ_STATUS, 32'h2);
      expect_read(ADDR_IRQ_STATUS, 32'h0, $sformatf("after its clear, before abandon %0d", 65536 + k));
      expect_irq(0, "with ABANDON cleared");
      make_abandons(1);
      expect_read(ADDR_ABANDONS, 32'd65535, $sformatf("after %0d abandons", 65536 + k));
      expect_read(ADDR_IRQ_STATUS, 32'h2, $sformatf("after abandon %0d", 65536 + k));
      expect_irq(1, "with ABANDON set by a saturated abandon");
    end
    note($sformatf("ABANDONS held at 65,535 over %0d more abandons, ABANDON set by each", 12));

    // reset the core at the top and access it in the first pclk cycle after the release
    core_reset_assert();
    wait_clk(20);
    apb_edge();
    core_reset_release();
    reg_read(ADDR_ABANDONS, data, ERR);
    if (!read_refused || xfer_cycles != 3)
      fail($sformatf("access in the first pclk cycle after the core reset: refused %b after %0d pclk cycles, expected at once in 3",
                     read_refused, xfer_cycles));

    // repeat the read until the bridge carries one out
    limit = rst_release_ns + 66.0 * clk_period + 45.0;
    tries = 0;
    do begin
      reg_read(ADDR_ABANDONS, data, EITHER, 0, 0);
      tries++;
      if (read_refused && xfer_start_ns > limit) begin
        fail($sformatf("accesses still refused %0.1f ns after rst_n was released", xfer_start_ns - rst_release_ns));
        break;
      end
    end while (read_refused);
    if (data != 0)
      fail($sformatf("first ABANDONS read after the core reset gave %h after %0d refused, expected 0", data, tries - 1));
    note($sformatf("first ABANDONS read after the core reset gave 0 after %0d refused", tries - 1));
    expect_read(ADDR_CTRL, 32'h0, "after the core reset");
    check_reg(ADDR_IRQ_STATUS);

    // count again from 0
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    enable(0);
    wait_clk(10);
    make_abandons(1);
    expect_read(ADDR_ABANDONS, 32'd1, "after the first abandon since the core reset");
    expect_read(ADDR_IRQ_STATUS, 32'h2, "after the first abandon since the core reset");
  endtask

  // segments back to back, full-scale peaks, thresholds and saturation
  task automatic test_segments();
    int saturations;
    program_step(14'h1812);
    streams(1);

    // runs of one amplitude
    stim_kind = STIM_RUNS;
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    if (same_segment_pairs < 3000)
      fail($sformatf("bench: only %0d same-segment neighbours", same_segment_pairs));

    // full-scale corners in segment 7
    stim_kind = STIM_PEAKS;
    wait_commits(2);
    if (segment7_fullscale == 0)
      fail("bench: no full-scale sample reached segment 7");

    // thresholds out of order and at the extremes
    disable_engine();
    wait_burst_end();
    reg_write(ADDR_THRESH1, 32'h0);
    reg_write(ADDR_THRESH1 + 4, 32'hFF_FFFF);
    reg_write(ADDR_THRESH1 + 8, 32'h80_0000);
    reg_write(ADDR_THRESH1 + 12, 32'h80_0001);
    reg_write(ADDR_THRESH1 + 16, 32'h1);
    reg_write(ADDR_THRESH1 + 20, 32'h70_0000);
    reg_write(ADDR_THRESH1 + 24, 32'h30_0000);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    check_coefs();

    // rounding boundaries of the linear estimate, with no shift to hide them
    disable_engine();
    wait_burst_end();
    reg_write(ADDR_COEF0, {16'd8191, 16'd8191});
    for (int k = 1; k < COEFS; k++)
      reg_write(ADDR_COEF0 + 12'(4 * k), 32'h0);
    program_step(14'h0000);
    stim_kind = STIM_UNIFORM;
    stim_span = 40;
    saturations = sat_high_gain + sat_low_gain;
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    if (sat_high_gain + sat_low_gain != saturations)
      fail("bench: the rounding iteration saturated the gain");

    // saturation of every coefficient with no rounding shift
    disable_engine();
    wait_burst_end();
    program_thresholds(20);
    stim_kind = STIM_LOOP;
    backoff_db = 3.0;
    setup_filter(backoff_db);
    reg_write(ADDR_COEF0, 32'h7FF0_8010);
    for (int k = 1; k < COEFS; k++)
      reg_write(ADDR_COEF0 + 12'(4 * k), (k % 2 == 0) ? 32'h7FFF_8000 : 32'h8000_7FFF);
    program_step(14'h0000);
    enable(CTRL_AUTO_APPLY);
    wait_commits(2);
    if (sat_high_gain + sat_low_gain == 0 || sat_high_cubic == 0 || sat_low_cubic == 0)
      fail($sformatf("bench: saturation not reached (gain %0d/%0d, cubic %0d/%0d)", sat_high_gain, sat_low_gain,
                     sat_high_cubic, sat_low_cubic));
    check_coefs();
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);

    // rounding at the extremes of the step fields
    wait_words(200);
    program_step(14'h3F01);
    wait_commits(1);
    wait_words(200);
    program_step(14'h013F);
    wait_commits(2);
    check_coefs();
    note($sformatf("saturations: gain %0d high %0d low, cubic %0d high %0d low", sat_high_gain, sat_low_gain,
                   sat_high_cubic, sat_low_cubic));
    cubic_edges();
  endtask

  // cubic references at their rounding steps, and gains whose Booth digits are all two
  task automatic cubic_edges();
    longint gains [2] = '{26214, -26215};
    int saturations;
    disable_engine();
    wait_burst_end();
    setup_edges();
    if (edge_count < 200) begin
      fail($sformatf("bench: only %0d samples at a rounding step of the cubic reference", edge_count));
      return;
    end
    program_thresholds(14);
    program_step(14'h0E3F);
    obs_lag = 3;
    reg_write(ADDR_LAG, 3);
    stim_kind = STIM_BOUNDARY;
    obs_kind = OBS_GAIN;
    saturations = sat_high_gain + sat_low_gain + sat_high_cubic + sat_low_cubic;
    for (int g = 0; g < 2; g++) begin
      obs_gain_i = gains[g];
      obs_gain_q = gains[g];
      reg_write(ADDR_COEF0, pack(gains[g], gains[g]));
      for (int k = 1; k < COEFS; k++)
        reg_write(ADDR_COEF0 + 12'(4 * k), 32'h0);
      enable(CTRL_AUTO_APPLY);
      wait_commits(2);
      disable_engine();
      wait_burst_end();
      check_coefs();
    end
    if (sat_high_gain + sat_low_gain + sat_high_cubic + sat_low_cubic != saturations)
      fail("bench: a coefficient saturated at the rounding steps");
    check_reg(ADDR_SATURATED);
    note($sformatf("cubic rounding steps: %0d sample pairs, gains %0d and %0d", edge_count, gains[0], gains[1]));
  endtask

  // rounds of valids held high in the wait for APPLY, and the moves of word 0 around the clear at a commit
  localparam int HOLD_ROUNDS = 4;
  localparam int HOLD_ROUND_CYCLES = 800;
  localparam int HOLD_RACE_LOW = -40;
  localparam int HOLD_RACE_HIGH = 24;
  localparam int HOLD_RACE_BELOW = 4;

  // ENABLE cleared before and after the commit, and rst_n during the burst
  task automatic test_abort();
    int iterations;
    int applied;
    program_step(14'h3F12);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    streams(1);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);

    // in the capture
    wait_words(1000);
    disable_engine();
    wait_clk(5000);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ITERATIONS);
    check_coefs();
    note("abort in the capture checked");

    // in the correlation, before the commit
    enable(CTRL_AUTO_APPLY);
    wait_state(T_POST, 8000, "the correlation");
    wait_clk(10);
    disable_engine();
    wait_clk(5000);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ITERATIONS);
    check_reg(ADDR_LAG_RESULT);
    check_reg(ADDR_LAG_USED);
    check_coefs();
    note("abort in the correlation checked");

    // after the commit: the burst completes and nothing follows
    enable(CTRL_AUTO_APPLY);
    while (!(burst_active && burst_commit))
      @(posedge clk);
    iterations = commits_seen;
    disable_engine();
    wait_clk(5000);
    if (commits_seen != iterations)
      fail("bench: a commit after the abort");
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ITERATIONS);
    check_coefs();
    expect_dac_in_use();
    note("abort after the commit checked");

    // committed without automatic apply: a clear and a new enable keep the
    // wait, which APPLY alone ends with the committed set
    enable(0);
    wait_state(T_HOLD, 8000 + read_cycles, "the commit without automatic apply");
    wait_clk(20);
    check_reg(ADDR_STATUS);
    check_coefs();
    check_hold("after the commit", HOLD_ROUNDS, 1);
    wait_clk(20);
    expect_dac_in_use();

    // the same with the clear at the commit
    hold_race();

    // rst_n in the burst: coef_last never comes and the DAC keeps its set
    enable(CTRL_AUTO_APPLY);
    while (!(burst_active && burst_index >= 6))
      @(posedge clk);
    applied = dac_applied;
    core_reset_assert();
    wait_clk(30);
    if (dac_applied != applied)
      fail("a burst cut by the core reset was applied");
    release_and_access();
    check_reset_values();
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    wait_burst_end();
    expect_dac_in_use();
  endtask

  // register map, errors, strobes, W1C, irq and back-to-back transfers
  task automatic test_apb();
    logic [31:0] data;
    int bursts;
    logic [11:0] unmapped [9] = '{12'h034, 12'h03C, 12'h05C, 12'h060, 12'h07C, 12'h0C4, 12'h100, 12'h800, 12'hFFC};

    check_reset_values();

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    check_reset_values();

    // low address bits are ignored
    reg_read(12'h001, data);
    reg_write(12'h017, 32'h5);
    check_reg(ADDR_LAG);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_LAG_RESULT, 32'hFFFF_FFFF);
    reg_write(ADDR_ITERATIONS, 32'hFFFF_FFFF);
    reg_write(ADDR_ABANDONS, 32'hFFFF_FFFF);
    reg_write(ADDR_LAG_USED, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SATURATED, 32'hFFFF_FFFF);

    // unused bits read as zero
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
    reg_write(ADDR_LAG, 32'hFFFF_FFC0);
    reg_write(ADDR_LAG_FLOOR, 32'hFFFF_8000);
    reg_write(ADDR_STEP, 32'hFFFF_C0C0);
    reg_write(ADDR_THRESH1, 32'hFF00_0000);
    check_all_regs();
    reg_write(ADDR_LAG_FLOOR, 32'hFFFF_FFFF);
    reg_write(ADDR_STEP, 32'hFFFF_FFFF);
    reg_write(ADDR_THRESH1 + 24, 32'hFFFF_FFFF);
    reg_write(ADDR_LAG, 32'hFFFF_FFFF);
    check_all_regs();

    // byte strobes
    reg_write(ADDR_THRESH1 + 8, 32'hA5C3_E7F1, 4'b0101);
    reg_write(ADDR_LAG_FLOOR, 32'h0000_5A00, 4'b0010);
    reg_write(ADDR_STEP, 32'h0000_0707, 4'b0001);
    reg_write(ADDR_STEP, 32'h0000_2B2B, 4'b0010);
    reg_write(ADDR_COEF0 + 20, 32'h8001_7FFE, 4'b1000);
    reg_write(ADDR_COEF0 + 20, 32'h8001_7FFE, 4'b0100);
    reg_write(ADDR_COEF0 + 24, 32'h1234_5678, 4'b0011);
    reg_write(ADDR_COEF0 + 64, 32'hFEDC_BA98, 4'b1111);
    reg_write(ADDR_IRQ_ENABLE, 32'h3, 4'b0000);
    reg_write(ADDR_LAG, 32'h3F, 4'b1110);
    reg_write(ADDR_CTRL, CTRL_APPLY | CTRL_AUTO_LAG, 4'b0001);
    check_all_regs();
    reg_write(ADDR_CTRL, 32'h0, 4'b1111);

    // APPLY while disabled sends the set in use
    bursts = bursts_seen;
    reg_write(ADDR_CTRL, CTRL_APPLY, 4'b0010);
    wait_clk(60);
    if (bursts_seen != bursts + 1)
      fail($sformatf("APPLY while disabled gave %0d bursts", bursts_seen - bursts));
    expect_dac_in_use();

    // back-to-back transfers with psel held high, each carried out once
    bursts = bursts_seen;
    reg_write(ADDR_CTRL, CTRL_APPLY, 4'hF, MODEL, 1);
    reg_read(ADDR_ID, data, MODEL, 1, 0);
    reg_write(ADDR_LAG, 32'h7, 4'hF, MODEL, 1);
    reg_read(ADDR_LAG, data, MODEL, 1, 0);
    if (data != 32'h7)
      fail($sformatf("LAG read %h after a back-to-back write of 7", data));
    reg_write(ADDR_CTRL, CTRL_APPLY, 4'hF, MODEL, 1);
    reg_write(ADDR_COEF0 + 8, 32'h0102_0304, 4'hF, MODEL, 1);
    reg_read(ADDR_CTRL, data, MODEL, 0, 0);
    wait_clk(120);
    if (bursts_seen != bursts + 2)
      fail($sformatf("two APPLY writes back to back gave %0d bursts", bursts_seen - bursts));
    check_all_regs();

    // SETUP with penable already high
    reg_read(ADDR_LAG, data, MODEL, 0, 1, 1);
    reg_write(ADDR_LAG, 32'h21, 4'hF, MODEL, 0, 1);
    check_reg(ADDR_LAG);

    // APPLY while waiting for valids: the capture waits for the burst
    program_step(14'h3F12);
    enable(CTRL_AUTO_APPLY);
    wait_clk(20);
    bursts = bursts_seen;
    write_ctrl(CTRL_ENABLE | CTRL_AUTO_APPLY | CTRL_APPLY);
    streams(1);
    wait_commits(1);
    if (bursts_seen != bursts + 1)
      fail("APPLY while waiting for valids sent no burst before the iteration");
    disable_engine();
    wait_burst_end();
    streams(0);
    program_step(14'h1E12);
    check_coefs();

    // interrupt from an abandoned capture, cleared by W1C
    program_step(14'h3F12);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    streams(0);
    enable(CTRL_AUTO_APPLY);
    wait_clk(10);
    valids_at(cyc + 3, 1, 1);
    valids_at(cyc + 3, 1, 0);
    valids_at(cyc + 2, 0, 0);
    wait_clk(20);
    repeat (6) @(posedge pclk);
    if (!irq)
      fail("irq low after an abandoned capture with ABANDON enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2, 4'b0000);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_reg(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (6) @(posedge pclk);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    repeat (6) @(posedge pclk);
    check_reg(ADDR_IRQ_STATUS);

    // errors while enabled: coefficient write and APPLY while busy
    streams(1);
    wait_words(400);
    reg_write(ADDR_COEF0 + 12, 32'h1111_2222);
    write_ctrl(CTRL_ENABLE | CTRL_AUTO_APPLY | CTRL_AUTO_LAG | CTRL_APPLY);
    check_reg(ADDR_CTRL);
    check_coefs();

    // commit interrupt, masked and cleared
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    wait_commits(1);
    repeat (6) @(posedge pclk);
    if (!irq)
      fail("irq low after a commit with DONE enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    repeat (6) @(posedge pclk);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    check_reg(ADDR_IRQ_STATUS);

    // APPLY at many phases around the bursts of iterations is refused
    wait_words(100);
    write_ctrl(CTRL_ENABLE | CTRL_AUTO_APPLY | CTRL_AUTO_LAG);
    keep_valids = 1;
    for (int k = 0; k < 20; k++) begin
      wait_state(T_POST, 8000, "the correlation");
      while (cyc < capture_end_cycle + burst_offset + 10 - 3 * k)
        @(posedge clk);
      write_ctrl(CTRL_ENABLE | CTRL_AUTO_APPLY | CTRL_AUTO_LAG | CTRL_APPLY);
    end
    keep_valids = 0;
    disable_engine();
    wait_burst_end();
    check_all_regs();
  endtask

  // convergence with the observation path at 0, 90 and 180 degrees
  task automatic test_phase();
    real phases [3] = '{0.0, 90.0, 180.0};
    real first_db;
    real gain_error;
    real target_i;
    real target_q;
    real tap_i;
    real tap_q;
    real distance_before;
    real distance_after;
    int start;
    program_thresholds(17);
    obs_lag = 37;
    streams(1);
    for (int p = 0; p < 3; p++) begin
      set_path(0.8, phases[p]);
      program_step(14'h3F12);
      if (p == 0)
        enable(CTRL_AUTO_APPLY | CTRL_AUTO_LAG);
      start = commits_seen;
      wait_commits(1);
      first_db = exp_error_db;
      target_i = -32768.0 * a3_i;
      target_q = -32768.0 * a3_q;
      tap_i = real'(s16(m_set[8][15:0]));
      tap_q = real'(s16(m_set[8][31:16]));
      distance_before = $sqrt((tap_i - target_i) ** 2 + (tap_q - target_q) ** 2);
      wait_commits(5);
      wait_words(300);
      program_step(14'h1812);
      wait_commits(6);
      tap_i = real'(s16(m_set[8][15:0]));
      tap_q = real'(s16(m_set[8][31:16]));
      distance_after = $sqrt((tap_i - target_i) ** 2 + (tap_q - target_q) ** 2);
      gain_error = $sqrt((real'(s16(m_set[0][15:0])) - 16384.0 * path_i) ** 2
                         + (real'(s16(m_set[0][31:16])) - 16384.0 * path_q) ** 2) / (16384.0 * 0.8);
      note($sformatf("phase %0.0f: error %0.1f dB to %0.1f dB, gain error %0.4f, tap-0 segment 7 distance %0.0f to %0.0f",
                     phases[p], first_db, exp_error_db, gain_error, distance_before, distance_after));
      if (gain_error > 0.03)
        fail($sformatf("phase %0.0f: gain (%0d, %0d) did not converge", phases[p], s16(m_set[0][15:0]), s16(m_set[0][31:16])));
      if (exp_error_db > -30.0)
        fail($sformatf("phase %0.0f: error ratio %0.1f dB after 12 iterations", phases[p], exp_error_db));
      if (distance_after > 0.4 * $sqrt(target_i ** 2 + target_q ** 2) || (p == 0 && !(distance_after < distance_before)))
        fail($sformatf("phase %0.0f: segment 7 cubic coefficient %0.0f from its target after 12 iterations", phases[p],
                       distance_after));
    end

    // one small step on the converged loop shows every rounding in the sums
    wait_words(300);
    start = sat_high_gain + sat_low_gain + sat_high_cubic + sat_low_cubic;
    program_step(14'h1008);
    wait_commits(1);
    wait_words(300);
    program_step(14'h3F12);
    if (sat_high_gain + sat_low_gain + sat_high_cubic + sat_low_cubic != start)
      fail("bench: the small step saturated a coefficient");
    wait_commits(1);
    check_coefs();
  endtask

  // the reference model's case files, with its expected writes and reads
  logic [63:0] case_regs [64];
  logic [31:0] case_coef [COEFS];
  logic [63:0] case_status [8];

  // Folder of the case files, from the project root; +case_dir=FOLDER
  // names another, such as that of a copy of the sources.
  string case_dir = "tests/cases";

  task automatic replay_case(input string name);
    string stem;
    longint c;
    logic [31:0] data;
    stem = {case_dir, "/", name};
    for (int k = 0; k < 64; k++)
      case_regs[k] = '1;
    for (int k = 0; k < 8; k++)
      case_status[k] = '1;
    for (int k = 0; k < COEFS; k++)
      case_coef[k] = 32'hDEAD_BEEF;
    replay_tx[CAPTURE_WORDS - 1] = '1;
    replay_obs[CAPTURE_WORDS - 1] = '1;
    $readmemh({stem, "_tx.hex"}, replay_tx);
    $readmemh({stem, "_obs.hex"}, replay_obs);
    $readmemh({stem, "_regs.hex"}, case_regs);
    $readmemh({stem, "_coef.hex"}, case_coef);
    $readmemh({stem, "_status.hex"}, case_status);
    if (&replay_tx[CAPTURE_WORDS - 1] || &replay_obs[CAPTURE_WORDS - 1] || case_coef[COEFS - 1] == 32'hDEAD_BEEF
        || &case_regs[0] || &case_status[0]) begin
      fail($sformatf("case %s: a file is missing or short", name));
      return;
    end
    note($sformatf("case %s loaded", name));

    // registers in the model's order, the last one enabling the engine
    streams(0);
    write_ctrl(32'h0);
    stim_kind = STIM_REPLAY;
    for (int k = 0; k < 64 && !(&case_regs[k]); k++)
      reg_write(case_regs[k][43:32], case_regs[k][31:0]);
    if (!m_ctrl[0])
      fail($sformatf("case %s does not enable the engine", name));

    // the capture from word 0 of the file
    c = cyc + 8;
    while (cyc < c - 1)
      @(posedge clk);
    replay_index = 0;
    tx_on = 1;
    obs_on = 1;
    valids_at(c + CAPTURE_WORDS, 0, 0);
    wait_commits(1);
    wait_burst_end();

    // the bench and the model must agree, and the port must carry the model's set
    for (int k = 0; k < COEFS; k++) begin
      if (exp_set[k] != case_coef[k])
        fail($sformatf("case %s: bench expects %h for coefficient %0d, the model %h", name, exp_set[k], k, case_coef[k]));
      if (dac_set[k] != case_coef[k])
        fail($sformatf("case %s: coefficient %0d sent as %h, the model gives %h", name, k, dac_set[k], case_coef[k]));
    end
    for (int k = 0; k < 8 && !(&case_status[k]); k++) begin
      reg_read(case_status[k][43:32], data);
      if (data != case_status[k][31:0])
        fail($sformatf("case %s: %s read %h, the model gives %h", name, reg_name(case_status[k][43:32]), data,
                       case_status[k][31:0]));
    end
    write_ctrl(32'h0);
    note($sformatf("case %s replayed", name));
  endtask

  task automatic test_replay();
    replay_case("lag37_auto");
    replay_case("lag23_floor");
    replay_case("clip_mask");
  endtask

  // ------------------------------------------------------------------
  // Saturation status

  function automatic logic [31:0] rail_word(input int part, input int sign);
    longint value;
    value = (sign > 0) ? 32767 : -32768;
    return (part == 0) ? pack(value, 0) : pack(0, value);
  endfunction

  // Constant samples in the segment of the coefficient, and an observation
  // gain that moves one part of it towards the rail of the sign, or away.
  task automatic clip_stimulus(input int index, input int part, input int sign, input bit away);
    int toward;
    toward = away ? -sign : sign;
    stim_kind = STIM_CONST;
    obs_kind = OBS_GAIN;
    obs_lag = 0;
    const_q = 0;
    if (index == 0) begin
      // G moves by about 7,500 with samples of 400 and mu0 = 15
      const_i = 400 * 16;
      obs_gain_i = (part == 0) ? sign * 28000 + toward * 4096 : 0;
      obs_gain_q = (part == 1) ? sign * 28000 + toward * 4096 : 0;
    end else begin
      // with G = 0.5 and mu = 37 a cubic coefficient moves by 50 to 200
      const_i = (index == 8 || index == 16) ? 2000 * 16 : 1500 * 16;
      obs_gain_i = (part == 0) ? 8192 - toward * 4096 : 8192;
      obs_gain_q = (part == 1) ? -toward * 4096 : 0;
    end
  endtask

  // a set whose next update clips one part of one coefficient alone
  task automatic clip_program(input int index, input int part, input int sign);
    longint gain [2];
    gain[0] = (index == 0) ? 0 : 8192;
    gain[1] = 0;
    if (index == 0)
      gain[part] = sign * 28000;
    clip_stimulus(index, part, sign, 0);
    reg_write(ADDR_LAG, 32'h0);
    program_thresholds(19);
    program_step(index == 0 ? 14'h3F0F : 14'h253F);
    reg_write(ADDR_COEF0, pack(gain[0], gain[1]));
    for (int k = 1; k < COEFS; k++)
      reg_write(ADDR_COEF0 + 12'(4 * k), (k == index) ? rail_word(part, sign) : 32'h0);
  endtask

  function automatic void expect_clip_mask(input logic [16:0] mask, input string what);
    if (exp_clip_mask != mask)
      fail($sformatf("bench: %s gave clip mask %05h, planned %05h", what, exp_clip_mask, mask));
  endfunction

  task automatic expect_irq(input bit level, input string what);
    repeat (6) @(posedge pclk);
    if (irq !== level)
      fail($sformatf("irq %b %s (IRQ_STATUS %b, IRQ_ENABLE %b)", irq, what, m_irq_status, m_irq_enable));
  endtask

  // one commit that clips the given part alone, held without automatic apply
  task automatic clip_trial(input int index, input int part, input int sign);
    string what;
    what = $sformatf("coefficient %0d %s %s", index, part == 0 ? "I" : "Q", sign > 0 ? "high" : "low");
    clip_program(index, part, sign);
    enable(0);
    wait_state(T_HOLD, 8000 + read_cycles, what);
    wait_clk(20);
    expect_clip_mask(17'(1) << index, what);
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);
    check_reg(ADDR_COEF0 + 12'(4 * index));
    expect_irq(1, $sformatf("after a clip of %s with SATURATE enabled", what));
    disable_engine();
    send_held_set(0, $sformatf("after a clip of %s", what));
    note($sformatf("clip of %s checked, SATURATED %05h", what, m_saturated));
  endtask

  task automatic clear_status();
    reg_write(ADDR_SATURATED, 32'h1_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    check_reg(ADDR_SATURATED);
  endtask

  // wait for the update of the capture under way, then until cycles before its first write
  task automatic wait_update(input int lead);
    wait_state(T_POST, 8000, "the correlation");
    while (cyc < capture_end_cycle + burst_offset - lead)
      @(posedge clk);
  endtask

  // single clips, masks that add up, strobes, aborts and resets
  task automatic test_saturation();
    int indices [3] = '{0, 5, 16};
    logic [31:0] data;
    int iterations;
    streams(1);
    check_reg(ADDR_ID);
    check_reg(ADDR_SATURATED);
    reg_write(ADDR_IRQ_ENABLE, 32'h4);

    // each part of G, c_5 and c_16 beyond each rail alone, the bits adding up
    foreach (indices[i])
      for (int part = 0; part < 2; part++)
        for (int sign = 1; sign >= -1; sign -= 2)
          clip_trial(indices[i], part, sign);
    if (m_saturated != 17'h1_0021)
      fail($sformatf("bench: SATURATED model %05h after the single clips", m_saturated));

    // IRQ_ENABLE bit 2 alone routes SATURATE to irq
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    expect_irq(0, "with SATURATE set and not enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    expect_irq(1, "with SATURATE set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    expect_irq(0, "after SATURATE was cleared");
    check_reg(ADDR_IRQ_STATUS);

    // W1C in enabled bytes only
    reg_write(ADDR_SATURATED, 32'hFFFF_FFFF, 4'b1010);
    check_reg(ADDR_SATURATED);
    reg_write(ADDR_SATURATED, 32'h0001_0000, 4'b0100);
    check_reg(ADDR_SATURATED);
    reg_write(ADDR_SATURATED, 32'h0000_00DE, 4'b0001);
    check_reg(ADDR_SATURATED);
    reg_write(ADDR_SATURATED, 32'h0000_0021, 4'b0001);
    check_reg(ADDR_SATURATED);
    note("strobed clears checked");

    // a clip at one commit, then a commit without one, read afterwards
    clear_status();
    clip_program(16, 0, 1);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    expect_clip_mask(17'h1_0000, "the first of two commits");
    clip_stimulus(16, 0, 1, 1);
    wait_commits(1);
    expect_clip_mask(17'h0, "the second of two commits");
    disable_engine();
    wait_burst_end();
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);
    check_reg(ADDR_ITERATIONS);
    note("a clip followed by a clean commit checked");

    // the same with a coefficient write between the two commits
    clip_program(5, 1, -1);
    enable(0);
    wait_state(T_HOLD, 8000 + read_cycles, "the commit before the coefficient write");
    wait_clk(20);
    expect_clip_mask(17'h0_0020, "the commit before the coefficient write");
    disable_engine();
    send_held_set(0, "before the coefficient write");
    reg_write(ADDR_COEF0 + 20, 32'h0);
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);
    reg_write(ADDR_COEF0 + 20, rail_word(1, -1));
    clip_stimulus(5, 1, -1, 1);
    enable(0);
    wait_state(T_HOLD, 8000 + read_cycles, "the commit after the coefficient write");
    wait_clk(20);
    expect_clip_mask(17'h0, "the commit after the coefficient write");
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);
    disable_engine();
    send_held_set(0, "after the coefficient write");
    note("a coefficient write between two commits checked");

    // enable cleared before the commit of a clipping update
    clear_status();
    clip_program(0, 0, 1);
    iterations = commits_seen;
    enable(CTRL_AUTO_APPLY);
    wait_state(T_POST, 8000, "the correlation");
    wait_clk(10);
    expect_clip_mask(17'h0_0001, "the aborted iteration");
    disable_engine();
    wait_clk(1500);
    if (commits_seen != iterations)
      fail("bench: the aborted iteration committed");
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);
    check_reg(ADDR_ITERATIONS);
    expect_irq(0, "after an aborted clipping iteration");
    note("abort before the commit checked");

    // rst_n in the update of a clipping set, then an access in the first pclk cycle after
    clip_program(16, 1, 1);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    check_reg(ADDR_SATURATED);
    wait_update(15);
    expect_clip_mask(17'h1_0000, "the update cut by rst_n");
    iterations = commits_seen;
    core_reset_assert();
    wait_clk(30);
    apb_edge();
    core_reset_release();
    reg_read(ADDR_SATURATED, data, EITHER);
    wait_bridge_ready();
    if (commits_seen != iterations)
      fail("the update cut by rst_n was committed");
    check_reset_values();
    note("rst_n in mid-update checked");

    // presetn in the update: the commit goes on and the first access reads it
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    clip_program(16, 0, -1);
    enable(CTRL_AUTO_APPLY);
    wait_commits(1);
    clear_status();
    wait_update(15);
    expect_clip_mask(17'h1_0000, "the update under presetn");
    apb_reset_assert();
    wait_commits(1);
    repeat (4) apb_edge();
    apb_reset_release();
    reg_read(ADDR_SATURATED, data);
    disable_engine();
    wait_burst_end();
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);
    expect_irq(1, "after presetn with SATURATE set and enabled");
    note("presetn in mid-update checked");
  endtask

  // Writes that race a commit. The phase of clk against pclk repeats every
  // race_period clk cycles, so a write issued at the same place in that
  // period crosses in the same number of cycles. Moving word 0 by one cycle
  // then moves the commit by one cycle against the write.
  localparam int RACE_NONE = 0;
  localparam int RACE_ENABLE = 1;
  localparam int RACE_SATURATED = 2;
  localparam int RACE_IRQ = 3;
  localparam int RACE_WORD0 = 100;
  localparam int RACE_FIRST = -1;
  localparam int RACE_LAST = 9;

  int race_period;

  // one clipping iteration with word 0 and the write at set places of a period;
  // late is 1 where the write acted after the commit
  task automatic race_trial(input int kind, input int word0, input int write_at, output bit late);
    longint frame;
    logic [31:0] data;
    logic [16:0] prior;
    logic [16:0] early_value;
    logic [16:0] late_value;
    logic [2:0] irq_before;
    int iterations;
    frame = ((cyc + 300) / race_period + 1) * race_period;
    streams(0);
    valids_at(frame + word0, 1, 1);
    wait_state(T_POST, 8000, "the race capture");
    streams(0);
    expect_clip_mask(17'h1_0000, "the race iteration");
    iterations = commits_seen;
    prior = m_saturated;
    irq_before = m_irq_status;
    late = 0;
    while (cyc < frame + write_at)
      @(posedge clk);

    case (kind)
      RACE_ENABLE: begin
        // the update may reach its deadline before the access ends
        post_racing = (tstate == T_POST);
        race_enable_clear = 1;
        write_ctrl(CTRL_AUTO_APPLY);
        race_enable_clear = 0;
      end
      RACE_SATURATED: begin
        race_w1c = 1;
        reg_write(ADDR_SATURATED, 32'h1_0000);
        race_w1c = 0;
      end
      RACE_IRQ: begin
        race_w1c = 1;
        race_irq_unsettled = 1;
        reg_write(ADDR_IRQ_STATUS, 32'h5);
        race_w1c = 0;
      end
      default: ;
    endcase
    wait_burst_end();
    wait_clk(20);

    case (kind)
      RACE_ENABLE: begin
        late = (commits_seen != iterations);
        check_reg(ADDR_ITERATIONS);
        check_reg(ADDR_SATURATED);
        check_reg(ADDR_IRQ_STATUS);
        enable(CTRL_AUTO_APPLY);
      end
      RACE_SATURATED: begin
        reg_read(ADDR_SATURATED, data, OK, 0, 0);
        early_value = prior | 17'h1_0000;
        late_value = prior & ~17'h1_0000;
        if (data[16:0] == late_value)
          late = 1;
        else if (data[16:0] != early_value)
          fail($sformatf("SATURATED %05h after a clear of bit 16 around its commit, expected %05h or %05h", data,
                         early_value, late_value));
        m_saturated = data[16:0];
        prev_saturated = data[16:0];
      end
      RACE_IRQ: begin
        reg_read(ADDR_IRQ_STATUS, data, OK, 0, 0);
        if (data[ABANDON] != irq_before[ABANDON] || data[DONE] != data[SATURATE])
          fail($sformatf("IRQ_STATUS %b after a clear of DONE and SATURATE around their commit", data[2:0]));
        late = !data[DONE];
        m_irq_status = data[2:0];
        race_irq_unsettled = 0;
      end
      default: ;
    endcase
  endtask

  // first place in the period at which a write of the kind acts after the commit
  task automatic race_search(input int kind, output int place);
    int low;
    int high;
    int middle;
    bit late;
    low = RACE_WORD0 + CAPTURE_WORDS - 1;
    high = RACE_WORD0 + CAPTURE_WORDS - 1 + int'(burst_offset) + 20;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_trial(kind, RACE_WORD0, middle, late);
      if (late)
        high = middle;
      else
        low = middle;
    end
    place = high;
  endtask

  // outcomes over the moves of word 0 must change once, from late to early
  function automatic int race_edge(input bit late [RACE_LAST - RACE_FIRST + 1], input string what);
    int edge_move;
    edge_move = RACE_FIRST - 1;
    for (int j = RACE_FIRST; j <= RACE_LAST; j++) begin
      if (late[j - RACE_FIRST] && edge_move != j - 1)
        fail($sformatf("%s: word 0 moved by %0d acted late after an early outcome at a smaller move", what, j));
      if (late[j - RACE_FIRST])
        edge_move = j;
    end
    if (edge_move <= RACE_FIRST || edge_move >= RACE_LAST)
      fail($sformatf("bench: %s did not change outcome over the sweep (last late move %0d)", what, edge_move));
    return edge_move;
  endfunction

  // clk cycles in which the phase against the 5 ns pclk repeats
  task automatic find_race_period();
    longint clk_ps;
    longint a;
    longint b;
    longint t;
    clk_ps = longint'(clk_period * 1000.0 + 0.5);
    a = clk_ps;
    b = 5000;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    race_period = int'(5000 / a);
    if (race_period > 5000)
      fail($sformatf("bench: clk and pclk phases repeat only every %0d cycles", race_period));
    note($sformatf("phases repeat every %0d clk cycles", race_period));
  endtask

  task automatic test_saturation_races();
    int place;
    int edge_enable;
    int edge_clear;
    bit late;
    bit committed [RACE_LAST - RACE_FIRST + 1];
    bit saturated_late [RACE_LAST - RACE_FIRST + 1];
    bit irq_late [RACE_LAST - RACE_FIRST + 1];

    find_race_period();
    if (race_period > 5000)
      return;

    // first iteration sets bit 16 and gives the offset of the burst
    clip_program(16, 0, 1);
    enable(CTRL_AUTO_APPLY);
    race_trial(RACE_NONE, RACE_WORD0, 0, late);
    check_reg(ADDR_SATURATED);

    // enable cleared around the commit: a burst, ITERATIONS, SATURATED and SATURATE agree
    race_search(RACE_ENABLE, place);
    note($sformatf("an enable clear started at cycle %0d of the period is the first to count as committed", place));
    for (int j = RACE_FIRST; j <= RACE_LAST; j++)
      race_trial(RACE_ENABLE, RACE_WORD0 + j, place, committed[j - RACE_FIRST]);
    edge_enable = race_edge(committed, "enable clears");
    note($sformatf("enable clears commit up to a word 0 moved by %0d", edge_enable));

    // clears of SATURATED and IRQ_STATUS around the commit, at the same phases
    race_search(RACE_SATURATED, place);
    note($sformatf("a SATURATED clear started at cycle %0d of the period is the first to act after the commit", place));
    for (int j = RACE_FIRST; j <= RACE_LAST; j++) begin
      race_trial(RACE_SATURATED, RACE_WORD0 + j, place, saturated_late[j - RACE_FIRST]);
      race_trial(RACE_IRQ, RACE_WORD0 + j, place, irq_late[j - RACE_FIRST]);
      if (saturated_late[j - RACE_FIRST] != irq_late[j - RACE_FIRST])
        fail($sformatf("word 0 moved by %0d: the SATURATED and IRQ_STATUS clears of one phase fell on different sides of the commit", j));
    end
    edge_clear = race_edge(saturated_late, "SATURATED clears");
    note($sformatf("clears act after the commit up to a word 0 moved by %0d and leave the bits set from %0d on",
                   edge_clear, edge_clear + 1));
    disable_engine();
    wait_burst_end();
    check_reg(ADDR_SATURATED);
    check_reg(ADDR_IRQ_STATUS);
  endtask

  // ------------------------------------------------------------------
  // The wait for APPLY after a commit without automatic apply

  // Send the held set by APPLY, with ENABLE kept or cleared, and wait for its burst
  task automatic send_held_set(input bit keep_enable, input string what);
    int bursts;
    int waited;
    bursts = bursts_seen;
    write_ctrl(({29'h0, m_ctrl} & (keep_enable ? 32'h7 : ~CTRL_ENABLE)) | CTRL_APPLY);
    waited = 0;
    while (bursts_seen == bursts && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (bursts_seen == bursts)
      fail($sformatf("no burst after APPLY ended the wait %s", what));
  endtask

  // Clear ENABLE in the wait and read STATUS, set it again for rounds of
  // valids held high, each ended by one cycle with both low so that a capture
  // started in the wait is abandoned and counted, then end the wait by APPLY,
  // whose burst must carry the committed set. With follow, ENABLE stays set
  // and the next capture must start in the cycle after coef_last.
  task automatic check_hold(input string what, input int rounds, input bit follow);
    logic [31:0] held [COEFS];
    int bursts;
    for (int k = 0; k < COEFS; k++)
      held[k] = m_set[k];
    bursts = bursts_seen;
    if (m_ctrl[0])
      write_ctrl({29'h0, m_ctrl} & ~CTRL_ENABLE);
    wait_clk(200);
    expect_read(ADDR_STATUS, 32'h2, {"200 cycles after ENABLE was cleared in the wait ", what});

    if (rounds > 0) begin
      streams(1);
      write_ctrl({29'h0, m_ctrl} | CTRL_ENABLE);
      for (int round = 1; round <= rounds; round++) begin
        wait_clk(HOLD_ROUND_CYCLES);
        expect_read(ADDR_STATUS, 32'h2, $sformatf("%0d cycles after ENABLE was set again in the wait %s",
                                                   round * HOLD_ROUND_CYCLES, what));
        @(posedge clk);
        streams(0);
        @(posedge clk);
        streams(1);
      end
      check_reg(ADDR_ITERATIONS);
      check_reg(ADDR_ABANDONS);
      check_reg(ADDR_IRQ_STATUS);
      check_coefs();
    end
    if (bursts_seen != bursts)
      fail($sformatf("%0d coefficient bursts in the wait for APPLY %s", bursts_seen - bursts, what));

    // APPLY alone ends the wait, with the valids kept high through its access
    keep_valids = follow;
    send_held_set(follow, what);
    keep_valids = 0;
    for (int k = 0; k < COEFS; k++)
      if (dac_set[k] != held[k])
        fail($sformatf("APPLY after the wait %s sent %h as coefficient %0d, committed %h", what, dac_set[k], k, held[k]));
    if (!follow)
      return;

    // the capture takes the pair after coef_last, which the set of its commit shows
    wait_state(T_CAPTURE, 50, "the capture after the burst of APPLY");
    if (word0_cycle != arm_cycle)
      fail($sformatf("bench: word 0 at cycle %0d, the cycle after coef_last is %0d", word0_cycle, arm_cycle));
    wait_state(T_HOLD, 8000 + read_cycles, "the commit after the wait");
    wait_clk(20);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ITERATIONS);
    check_coefs();
    send_held_set(0, what);
    note($sformatf("wait for APPLY %s held through a clear and a new enable, and the capture after its burst checked", what));
  endtask

  // One iteration without automatic apply, with word 0 and an ENABLE clear
  // at set places of a period. Committed is 1 where the set counted as
  // committed, which ITERATIONS tells when the clear raced the commit.
  task automatic hold_race_trial(input int word0, input int write_at, input int rounds, output bit committed);
    longint frame;
    logic [31:0] data;
    string what;
    streams(0);
    write_ctrl(CTRL_ENABLE);
    frame = ((cyc + 300) / race_period + 1) * race_period;
    valids_at(frame + word0, 1, 1);
    wait_state(T_POST, 8000, "the capture of a hold race");
    while (cyc < frame + write_at)
      @(posedge clk);
    race_enable_clear = 1;
    write_ctrl(32'h0);
    race_enable_clear = 0;
    while (cyc < post_deadline + 20)
      @(posedge clk);

    if (tstate == T_POST) begin
      reg_read(ADDR_ITERATIONS, data, OK, 0, 0);
      if (data == m_iterations + 1) begin
        model_commit(capture_end_cycle, cyc);
        tstate = T_HOLD;
        status_change(4'b0011, capture_end_cycle, cyc);
      end else if (data == m_iterations) begin
        tstate = T_OFF;
        lag_regs_open = 1;
        open_lag_result = exp_lag_result;
        open_lag_used = exp_lag_used;
        status_change(4'b1111, capture_end_cycle, cyc);
      end else begin
        fail($sformatf("ITERATIONS %h after an ENABLE clear at the commit, expected %h or %h", data, m_iterations,
                       m_iterations + 1));
      end
      post_open = 0;
      post_racing = 0;
    end
    committed = (tstate == T_HOLD);
    what = $sformatf("(word 0 moved by %0d)", word0 - RACE_WORD0);
    if (committed) begin
      check_hold(what, rounds, 0);
    end else begin
      check_reg(ADDR_STATUS);
      check_reg(ADDR_ITERATIONS);
    end
  endtask

  // Find the last move of word 0 at which the clear counts as committed,
  // then require the wait from that move and the four before it, where the
  // clear lands from two cycles before the commit to after it, and the abort
  // at the next move.
  task automatic hold_race();
    int place;
    int low;
    int high;
    int middle;
    int edge_move;
    bit committed;
    find_race_period();
    place = RACE_WORD0 + CAPTURE_WORDS - 1 + int'(burst_offset) - 40;
    low = HOLD_RACE_LOW;
    high = HOLD_RACE_HIGH;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      hold_race_trial(RACE_WORD0 + middle, place, 0, committed);
      if (committed)
        low = middle;
      else
        high = middle;
    end
    edge_move = low;
    note($sformatf("ENABLE clears at cycle %0d of the period count as committed up to word 0 moved by %0d", place,
                   edge_move));
    for (int j = edge_move - HOLD_RACE_BELOW; j <= edge_move + 1; j++) begin
      hold_race_trial(RACE_WORD0 + j, place, 1, committed);
      if (committed != (j <= edge_move))
        fail($sformatf("ENABLE clear with word 0 moved by %0d: committed %0d, the search gave the last commit at %0d",
                       j, committed, edge_move));
    end
    note($sformatf("wait for APPLY held after ENABLE clears at word 0 moves %0d to %0d, aborted at %0d",
                   edge_move - HOLD_RACE_BELOW, edge_move, edge_move + 1));
  endtask

  // ------------------------------------------------------------------
  // Gated clocks, counted by the checker bound to every clock gate

  localparam real SHIFT_PERIOD = 5.0;

  bit gate_window = 0;
  bit gate_window_shift = 0;
  int window_edges = 0;

  // Reports of each checker in the window, by its name, and the clock_gate
  // wrappers. Both announce themselves at time 0, so the bench counts the
  // gates instead of fixing their number.
  int gate_reports [string];
  bit gate_wrappers [string];

  always @(posedge clk)
    if (gate_window)
      window_edges++;

  function automatic void gate_checker_bound(input string name);
    gate_reports[name] = 0;
  endfunction

  // Keep the wrapper's own scope, the mark's path without its last name
  function automatic void gate_wrapper_bound(input string name);
    int last;
    last = name.len() - 1;
    while (last > 0 && name[last] != ".")
      last--;
    gate_wrappers[name.substr(0, last - 1)] = 1;
  endfunction

  function automatic bit inside_scope(input string name, input string scope);
    if (name.len() <= scope.len() + 1)
      return 0;
    return name.substr(0, scope.len()) == {scope, "."};
  endfunction

  function automatic void gate_report(input string name, input int clk_edges, input int gated_edges,
                                      input int enabled_edges);
    gate_reports[name] = gate_reports.exists(name) ? gate_reports[name] + 1 : 1;
    if (trace)
      note($sformatf("%s: %0d clock edges, %0d gated edges, enable high at %0d", name, clk_edges, gated_edges,
                     enabled_edges));
    if (gate_window_shift) begin
      if (clk_edges != window_edges || gated_edges != window_edges)
        fail($sformatf("%s gave %0d gated edges on %0d clock edges in %0d cycles of scan shift", name, gated_edges,
                       clk_edges, window_edges));
      else if (enabled_edges != 0)
        fail($sformatf("bench: %s had its enable high at %0d edges of scan shift, so its test pin went untested", name,
                       enabled_edges));
    end else if (gated_edges != 0) begin
      fail($sformatf("%s gave %0d gated edges in %0d idle cycles", name, gated_edges, window_edges));
    end
  endfunction

  // Rules of the gate windows, counted by the checkers bound to each bank and
  // to the top, which report once a run has ended
  localparam int WINDOW_CHECKERS = 7;

  event run_end;
  int windows_reported = 0;

  function automatic void window_report(input string name, input int judged_open, input int judged_closed);
    windows_reported++;
    note($sformatf("%s: %0d enables judged open, %0d judged closed", name, judged_open, judged_closed));
  endfunction

  // Require one report from every announced checker, and a checker inside
  // every wrapper. A wrapper without one counts as a gate that did not
  // report. No gate at all fails too, because the design gates every bank.
  function automatic void judge_gate_reports(input string mode);
    int known;
    int reported;
    bit checked;
    string missing;
    known = 0;
    reported = 0;
    missing = "";
    foreach (gate_reports[name]) begin
      known++;
      if (gate_reports[name] == 1)
        reported++;
      else if (missing == "")
        missing = $sformatf("%s sent %0d reports", name, gate_reports[name]);
    end
    foreach (gate_wrappers[wrapper]) begin
      checked = 0;
      foreach (gate_reports[name])
        if (inside_scope(name, wrapper))
          checked = 1;
      if (!checked) begin
        known++;
        if (missing == "")
          missing = $sformatf("clock_gate wrapper %s holds no checker", wrapper);
      end
    end
    if (known == 0)
      missing = "no checker bound and no clock_gate wrapper marked";
    note($sformatf("%0d of %0d gated clocks reported on %0d %s cycles (%0d checkers, %0d clock_gate wrappers)",
                   reported, known, window_edges, mode, gate_reports.num(), gate_wrappers.num()));
    if (known == 0 || reported != known)
      fail($sformatf("bench: %0d of %0d gated clocks reported (%s)", reported, known, missing));
  endfunction

  // Open a window of clk cycles between falling edges, then require a report
  // from every gate.
  task automatic gate_check_window(input bit shift, input int cycles);
    @(negedge clk);
    window_edges = 0;
    foreach (gate_reports[name])
      gate_reports[name] = 0;
    gate_window_shift = shift;
    gate_window = 1;
    repeat (cycles) @(negedge clk);
    gate_window = 0;
    @(negedge clk);
    judge_gate_reports(shift ? "scan shift" : "idle");
  endtask

  // every gated clock still while idle, and running with clk in scan shift
  task automatic test_scan_shift();
    real functional_period;
    streams(0);
    wait_clk(100);
    gate_check_window(0, 64);

    // enter shift at 200 MHz, test mode first
    functional_period = clk_period;
    @(negedge clk);
    test_mode = 1;
    wait_clk(4);
    @(negedge clk);
    scan_en = 1;
    clk_period = SHIFT_PERIOD;
    wait_clk(4);
    gate_check_window(1, 64);

    // back to functional mode, with the registers as they were
    @(negedge clk);
    scan_en = 0;
    clk_period = functional_period;
    wait_clk(4);
    @(negedge clk);
    test_mode = 0;
    wait_clk(20);
    gate_check_window(0, 64);
    check_all_regs();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "lag_sweep_apply": test_lag_sweep();
      "core_reset_traffic": test_core_reset();
      "core_reset_pulse": test_core_pulse();
      "apb_reset_traffic": test_apb_reset();
      "capture_abandon": test_abandon();
      "abandon_saturation": test_abandon_saturation();
      "segments_fullscale_saturation": test_segments();
      "abort_enable": test_abort();
      "apb_registers_irq": test_apb();
      "phase_convergence": test_phase();
      "model_case_replay": test_replay();
      "scan_shift": test_scan_shift();
      "saturation": begin
        test_saturation();
        test_saturation_races();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Watchdog and run selection

  real watchdog_ns = 2.0e6;

  initial begin
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    stim_state = 64'h9E37_79B9_7F4A_7C15;
    misc_state = 64'hD1B5_4A32_D192_ED03;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        stim_state = stim_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
        misc_state = misc_state ^ (longint'(seed) * 64'h9E37_79B9);
      end
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    start_bench();
    run_test(test_name);
    wait_clk(50);
    -> run_end;
    wait_clk(1);
    if (test_name == "scan_shift" && windows_reported != WINDOW_CHECKERS)
      fail($sformatf("bench: %0d of %0d gate window checkers reported (gated_clock_check.sv not bound)",
                     windows_reported, WINDOW_CHECKERS));
    if (errors == 0) begin
      note($sformatf("%0d captures, %0d commits, %0d bursts, %0d abandons checked", captures_done, commits_seen,
                     bursts_seen, abandons_seen));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
