// Iteration controller

module cal_controller
  import imd3cal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        auto_apply,
  input  logic        auto_lag,
  input  logic        apply_cmd,
  input  logic        apply_block,
  input  logic [5:0]  lag,
  input  logic [14:0] lag_floor,
  input  logic [5:0]  mu0,
  input  logic [5:0]  mu,

  output logic        arm,
  input  logic        capture_start,
  input  logic        capture_abandon,
  input  logic        capture_finish,
  input  logic        capturing,

  input  logic        lag_result_valid,
  input  logic [5:0]  best_lag,
  input  logic [14:0] best_mag,
  output logic        lag_decided,
  output logic        lag_from_search,
  output logic [5:0]  lag_used,

  output logic        cfg_start,
  output logic        read_start,
  output logic        read_abort,
  input  logic        read_done,

  output logic        update_start,
  output logic [5:0]  mu0_used,
  output logic [5:0]  mu_used,
  input  logic        update_done,
  output logic        commit,

  output logic        send,
  input  logic        sent,

  output logic        bank_request,
  output logic        lag_request,
  output logic        corr_request,
  output logic        config_window,

  output logic        busy,
  output logic        apply_pending,
  output logic        sending,
  output logic        capture_active
);

  // Cycles from the last read to the readout start. The lag-0 smoke run needs
  // at least 17 with two lanes and 18 with one, so 20 leaves two cycles of
  // margin. With it, word 0 to word 0 takes 3,072 + READ_CYCLES + 82 cycles.
  localparam int DRAIN = 20;

  // Cycles from the first LAG cycle to the read start. The configuration
  // words leave in steps 1 to 8, so the first read leaves four cycles after
  // the last of them.
  localparam int SETUP = 10;

  typedef enum logic [3:0] {
    IDLE,
    ARMED,
    CAPTURE,
    LAG,
    READ,
    DRAIN_WAIT,
    UPDATE,
    COMMIT,
    SEND,
    HOLD
  } state_t;

  state_t     state;
  state_t     next_state;
  state_t     last_state;
  logic [4:0] step_count;
  logic [4:0] step;
  logic       lag_ready;
  logic       sample_auto_lag;
  logic [5:0] sample_lag;
  logic       tree_pending;
  logic       send_for_iteration;
  logic       apply_queued;
  logic       iteration_active;
  logic       abort;
  logic       use_search;
  logic       settle;

  // Leave any iteration step that has not committed when enable clears. The
  // COMMIT state takes the set whatever enable shows, because the update has
  // already finished when it is entered.
  assign abort = !enable;
  assign iteration_active = state == CAPTURE || state == LAG || state == READ || state == DRAIN_WAIT || state == UPDATE || state == COMMIT;

  always_comb begin
    next_state = state;
    send = 1'b0;
    commit = 1'b0;
    read_start = 1'b0;
    update_start = 1'b0;
    unique case (state)
      IDLE: begin
        if (apply_cmd) begin
          next_state = SEND;
          send = 1'b1;
        end else if (enable) begin
          next_state = ARMED;
        end
      end
      ARMED: begin
        if (apply_cmd) begin
          next_state = SEND;
          send = 1'b1;
        end else if (abort) begin
          next_state = IDLE;
        end else if (capture_start) begin
          next_state = CAPTURE;
        end
      end
      CAPTURE: begin
        if (abort) begin
          next_state = IDLE;
        end else if (capture_abandon) begin
          next_state = ARMED;
        end else if (capture_finish) begin
          next_state = LAG;
        end
      end
      LAG: begin
        if (abort) begin
          next_state = IDLE;
        end else if (lag_ready && step >= 5'(SETUP)) begin
          next_state = READ;
          read_start = 1'b1;
        end
      end
      READ: begin
        if (abort) begin
          next_state = IDLE;
        end else if (read_done) begin
          next_state = DRAIN_WAIT;
        end
      end
      DRAIN_WAIT: begin
        if (abort) begin
          next_state = IDLE;
        end else if (step == 5'(DRAIN - 1)) begin
          next_state = UPDATE;
          update_start = 1'b1;
        end
      end
      UPDATE: begin
        if (update_done) begin
          next_state = COMMIT;
        end else if (abort) begin
          next_state = IDLE;
        end
      end
      COMMIT: begin
        commit = 1'b1;
        if (auto_apply) begin
          next_state = SEND;
          send = 1'b1;
        end else begin
          next_state = HOLD;
        end
      end
      // The port raises sent two cycles after coef_last, so ARMED starts
      // when the spine copies hold the pair of the cycle after coef_last.
      SEND: begin
        if (sent) begin
          if (apply_queued || apply_cmd) begin
            send = 1'b1;
          end else if (enable) begin
            next_state = ARMED;
          end else begin
            next_state = IDLE;
          end
        end
      end
      // Only APPLY or the core reset ends the wait, so that the next update
      // never integrates against a set that the DAC datapath has not taken.
      HOLD: begin
        if (apply_cmd) begin
          next_state = SEND;
          send = 1'b1;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Count the cycles spent in a state, from 0 in its first cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_state <= IDLE;
      step_count <= '0;
    end else begin
      last_state <= state;
      step_count <= (step == 5'h1F) ? step : step + 5'd1;
    end
  end

  assign step = (state != last_state) ? 5'd0 : step_count;

  // Mark a burst that closes an iteration, and a second APPLY during a burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_for_iteration <= 1'b0;
      apply_queued <= 1'b0;
    end else begin
      if (send) begin
        send_for_iteration <= state == COMMIT;
      end
      if (send) begin
        apply_queued <= 1'b0;
      end else if (state == SEND && apply_cmd) begin
        apply_queued <= 1'b1;
      end
    end
  end

  // Hold after a commit without automatic apply, until APPLY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else if (commit && !auto_apply) begin
      apply_pending <= 1'b1;
    end else if (send) begin
      apply_pending <= 1'b0;
    end
  end

  // Sample the correlation's settings in the first LAG cycle
  assign settle = state == LAG && step == 5'd0;

  always_ff @(posedge clk) begin
    if (settle) begin
      sample_lag <= lag;
      sample_auto_lag <= auto_lag;
      mu0_used <= mu0;
      mu_used <= mu;
    end
  end

  // Pick the lag once the search has finished
  assign use_search = sample_auto_lag && best_mag > lag_floor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_ready <= 1'b0;
      lag_decided <= 1'b0;
      lag_from_search <= 1'b0;
      lag_used <= '0;
    end else begin
      lag_decided <= 1'b0;
      if (state != LAG) begin
        lag_ready <= 1'b0;
      end else if (lag_result_valid && !lag_ready) begin
        lag_ready <= 1'b1;
        lag_decided <= 1'b1;
        lag_from_search <= use_search;
        lag_used <= use_search ? best_lag : sample_lag;
      end
    end
  end

  // Keep the lag search clocked until its result after the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_pending <= 1'b0;
    end else if (capture_finish) begin
      tree_pending <= 1'b1;
    end else if (lag_result_valid) begin
      tree_pending <= 1'b0;
    end
  end

  // Capture control
  assign arm = enable && ((state == ARMED && !apply_block) || state == CAPTURE);
  assign cfg_start = settle;
  assign read_abort = abort;

  // Clock requests
  assign bank_request = capture_start || iteration_active;
  assign lag_request = capture_start || capturing || tree_pending;
  assign corr_request = read_start || state == READ || state == DRAIN_WAIT || state == UPDATE;
  assign config_window = state == LAG;

  // Status
  assign busy = iteration_active || (state == SEND && send_for_iteration);
  assign sending = state == SEND;
  assign capture_active = state == CAPTURE;

endmodule
