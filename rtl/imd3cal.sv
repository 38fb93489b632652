// IMD3 calibration engine top

module imd3cal
  import imd3cal_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tx_valid,
  input  logic [63:0]           tx_data,
  output logic                  coef_valid,
  output logic                  coef_last,
  output logic [4:0]            coef_addr,
  output logic [31:0]           coef_data,
  input  logic                  obs_valid,
  input  logic [63:0]           obs_data,
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  input  logic [2:0]            apb_pprot,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  irq,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Resets and clocks
  logic             core_rst_n;
  logic             apb_rst_n;
  logic             gates_open;
  logic [BANKS-1:0] bank_rst_n;
  logic             run_rst_n;
  logic             core_ready;
  logic [BANKS-1:0] bank_clk;
  logic             lag_clk;
  logic             corr_clk;

  // APB crossing
  logic             req;
  logic [9:0]       req_addr;
  logic             req_write;
  logic [31:0]      req_wdata;
  logic [3:0]       req_strb;
  logic             ack;
  logic [31:0]      ack_rdata;
  logic             ack_err;
  logic             irq_level;

  // Registers
  logic             enable;
  logic             auto_apply;
  logic             auto_lag;
  logic             apply_cmd;
  logic             apply_block;
  logic [5:0]       lag;
  logic [14:0]      lag_floor;
  logic [5:0]       mu0;
  logic [5:0]       mu;
  logic [167:0]     thresholds;
  logic [543:0]     coefs;

  // Controller
  logic             arm;
  logic             capture_start;
  logic             capture_abandon;
  logic             capture_finish;
  logic             capturing;
  logic             lag_decided;
  logic             lag_from_search;
  logic [5:0]       lag_used;
  logic             cfg_start;
  logic             read_start;
  logic             read_abort;
  logic             read_done;
  logic             update_start;
  logic [5:0]       mu0_used;
  logic [5:0]       mu_used;
  logic             commit;
  logic             send;
  logic             sent;
  logic             bank_request;
  logic             lag_request;
  logic             corr_request;
  logic             config_window;
  logic             busy;
  logic             apply_pending;
  logic             sending;
  logic             capture_active;

  // Lag search
  logic             lag_clear;
  logic             lag_word_valid;
  logic             lag_last;
  logic [63:0]      lag_tx;
  logic [63:0]      lag_obs;
  logic             lag_result_valid;
  logic [5:0]       best_lag;
  logic [14:0]      best_mag;

  // LMS update
  logic             update_busy;
  logic             update_done;
  logic [543:0]     coef_new;
  logic [16:0]      sat_mask;

  // Bank buses
  logic [BANKS-1:0] wr_en;
  logic [8:0]       wr_addr;
  logic [63:0]      wr_ref;
  logic [63:0]      wr_obs;
  logic             rd_valid;
  logic             rd_clear;
  logic [8:0]       rd_ref_addr;
  logic [9:0]       rd_obs_addr;
  logic [3:0]       rd_rot;
  logic             rd_half;
  logic             cfg_valid;
  logic [2:0]       cfg_addr;
  logic [31:0]      cfg_data;
  logic [4:0]       acc_sel;
  logic [BANKS*72-1:0]      acc_out;
  logic [BANKS*64-1:0]      bank_obs_data;
  logic [BANKS*2-1:0]       bank_obs_valid;
  logic [BANKS*64-1:0]      xb_data;
  logic [BANKS*2-1:0]       xb_valid;
  logic [TAP_W-1:0]         tap_out [BANKS];
  logic [TAP_W-1:0]         tap_in [BANKS];
  logic [TAP_W-1:0]         ring [RING_STAGES];
  logic [BANK_CHAINS-1:0]   chain [BANKS+1];

  // Synchronize the resets, held inactive in test mode so that scan sets the state
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (1'b1),
    .rst_n       (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .test_rst_n  (1'b1),
    .rst_n       (apb_rst_n)
  );

  reset_control u_reset_control (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .gates_open (gates_open),
    .bank_rst_n (bank_rst_n),
    .run_rst_n  (run_rst_n),
    .core_ready (core_ready)
  );

  bank_gate_control u_gate_control (
    .clk          (clk),
    .rst_n        (run_rst_n),
    .scan_en      (scan_en),
    .gates_open   (gates_open),
    .bank_request (bank_request),
    .lag_request  (lag_request),
    .corr_request (corr_request),
    .corr_busy    (update_busy),
    .bank_clk     (bank_clk),
    .lag_clk      (lag_clk),
    .corr_clk     (corr_clk)
  );

  // APB bridge and registers
  apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_ready  (core_ready),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err)
  );

  cal_registers u_registers (
    .clk              (clk),
    .rst_n            (run_rst_n),
    .test_enable      (scan_en),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .req_strb         (req_strb),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_err          (ack_err),
    .stall            (config_window),
    .busy             (busy),
    .apply_pending    (apply_pending),
    .sending          (sending),
    .capture_active   (capture_active),
    .commit           (commit),
    .coef_new         (coef_new),
    .sat_mask         (sat_mask),
    .abandon          (capture_abandon),
    .lag_result_valid (lag_result_valid),
    .best_lag         (best_lag),
    .best_mag         (best_mag),
    .lag_decided      (lag_decided),
    .lag_from_search  (lag_from_search),
    .lag_used         (lag_used),
    .enable           (enable),
    .auto_apply       (auto_apply),
    .auto_lag         (auto_lag),
    .apply_cmd        (apply_cmd),
    .apply_block      (apply_block),
    .lag              (lag),
    .lag_floor        (lag_floor),
    .mu0              (mu0),
    .mu               (mu),
    .thresholds       (thresholds),
    .coefs            (coefs),
    .irq_level        (irq_level)
  );

  irq_sync u_irq_sync (
    .pclk      (pclk),
    .rst_n     (apb_rst_n),
    .irq_level (irq_level),
    .irq       (irq)
  );

  // Iteration control
  cal_controller u_controller (
    .clk              (clk),
    .rst_n            (run_rst_n),
    .enable           (enable),
    .auto_apply       (auto_apply),
    .auto_lag         (auto_lag),
    .apply_cmd        (apply_cmd),
    .apply_block      (apply_block),
    .lag              (lag),
    .lag_floor        (lag_floor),
    .mu0              (mu0),
    .mu               (mu),
    .arm              (arm),
    .capture_start    (capture_start),
    .capture_abandon  (capture_abandon),
    .capture_finish   (capture_finish),
    .capturing        (capturing),
    .lag_result_valid (lag_result_valid),
    .best_lag         (best_lag),
    .best_mag         (best_mag),
    .lag_decided      (lag_decided),
    .lag_from_search  (lag_from_search),
    .lag_used         (lag_used),
    .cfg_start        (cfg_start),
    .read_start       (read_start),
    .read_abort       (read_abort),
    .read_done        (read_done),
    .update_start     (update_start),
    .mu0_used         (mu0_used),
    .mu_used          (mu_used),
    .update_done      (update_done),
    .commit           (commit),
    .send             (send),
    .sent             (sent),
    .bank_request     (bank_request),
    .lag_request      (lag_request),
    .corr_request     (corr_request),
    .config_window    (config_window),
    .busy             (busy),
    .apply_pending    (apply_pending),
    .sending          (sending),
    .capture_active   (capture_active)
  );

  // Capture
  capture_writer u_writer (
    .clk         (clk),
    .rst_n       (run_rst_n),
    .test_enable (scan_en),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .obs_valid   (obs_valid),
    .obs_data    (obs_data),
    .arm         (arm),
    .start       (capture_start),
    .abandon     (capture_abandon),
    .finish      (capture_finish),
    .capturing   (capturing),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .lag_clear   (lag_clear),
    .lag_valid   (lag_word_valid),
    .lag_last    (lag_last),
    .lag_tx      (lag_tx),
    .lag_obs     (lag_obs)
  );

  lag_search u_lag_search (
    .clk          (lag_clk),
    .rst_n        (run_rst_n),
    .clear        (lag_clear),
    .word_valid   (lag_word_valid),
    .last         (lag_last),
    .tx_word      (lag_tx),
    .obs_word     (lag_obs),
    .busy         (),
    .result_valid (lag_result_valid),
    .best_lag     (best_lag),
    .best_mag     (best_mag)
  );

  // Correlation
  config_broadcast u_config (
    .clk        (clk),
    .rst_n      (run_rst_n),
    .start      (cfg_start),
    .thresholds (thresholds),
    .gain       (coefs[31:0]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data)
  );

  read_sequencer u_reader (
    .clk         (clk),
    .rst_n       (run_rst_n),
    .start       (read_start),
    .abort       (read_abort),
    .lag         (lag_used),
    .done        (read_done),
    .rd_valid    (rd_valid),
    .rd_clear    (rd_clear),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .rd_half     (rd_half)
  );

  obs_crossbar u_crossbar (
    .clk       (corr_clk),
    .rot       (rd_rot),
    .obs_data  (bank_obs_data),
    .obs_valid (bank_obs_valid),
    .xb_data   (xb_data),
    .xb_valid  (xb_valid)
  );

  // The set in use cannot change between the correlation start and the
  // commit, because coefficient writes are refused while ENABLE is set and a
  // clear of ENABLE ends the iteration first. It feeds the update directly.
  lms_update u_update (
    .clk      (corr_clk),
    .rst_n    (run_rst_n),
    .start    (update_start),
    .coef_in  (coefs),
    .mu0      (mu0_used),
    .mu       (mu_used),
    .acc_sel  (acc_sel),
    .acc_out  (acc_out),
    .busy     (update_busy),
    .done     (update_done),
    .coef_new (coef_new),
    .sat_mask (sat_mask)
  );

  coef_port u_coef_port (
    .clk        (clk),
    .rst_n      (run_rst_n),
    .send       (send),
    .coefs      (coefs),
    .sent       (sent),
    .coef_valid (coef_valid),
    .coef_last  (coef_last),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data)
  );

  // Close the memory-tap ring from bank 5 to bank 0
  always_ff @(posedge bank_clk[0]) begin
    if (!run_rst_n) begin
      for (int s = 0; s < RING_STAGES; s++) begin
        ring[s] <= '0;
      end
    end else begin
      ring[0] <= tap_out[BANKS-1];
      for (int s = 1; s < RING_STAGES; s++) begin
        ring[s] <= ring[s-1];
      end
    end
  end

  assign tap_in[0] = ring[RING_STAGES-1];

  for (genvar b = 1; b < BANKS; b++) begin : g_ring
    assign tap_in[b] = tap_out[b-1];
  end

  // Chain the banks' scan segments. The top's own flops join the chains after placement.
  assign chain[0] = scan_in[BANK_CHAINS-1:0];
  assign scan_out = {1'b0, chain[BANKS]};

  // Banks
  cal_bank u_bank0 (
    .clk         (bank_clk[0]),
    .rst_n       (bank_rst_n[0]),
    .bank_id     (3'd0),
    .wr_en       (wr_en[0]),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .rd_valid    (rd_valid),
    .rd_clear    (rd_clear),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .rd_half     (rd_half),
    .obs_data    (bank_obs_data[63:0]),
    .obs_valid   (bank_obs_valid[1:0]),
    .xb_data     (xb_data[63:0]),
    .xb_valid    (xb_valid[1:0]),
    .tap_in      (tap_in[0]),
    .tap_out     (tap_out[0]),
    .acc_sel     (acc_sel),
    .acc_out     (acc_out[71:0]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[0]),
    .scan_out    (chain[1])
  );

  cal_bank u_bank1 (
    .clk         (bank_clk[1]),
    .rst_n       (bank_rst_n[1]),
    .bank_id     (3'd1),
    .wr_en       (wr_en[1]),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .rd_valid    (rd_valid),
    .rd_clear    (rd_clear),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .rd_half     (rd_half),
    .obs_data    (bank_obs_data[127:64]),
    .obs_valid   (bank_obs_valid[3:2]),
    .xb_data     (xb_data[127:64]),
    .xb_valid    (xb_valid[3:2]),
    .tap_in      (tap_in[1]),
    .tap_out     (tap_out[1]),
    .acc_sel     (acc_sel),
    .acc_out     (acc_out[143:72]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[1]),
    .scan_out    (chain[2])
  );

  cal_bank u_bank2 (
    .clk         (bank_clk[2]),
    .rst_n       (bank_rst_n[2]),
    .bank_id     (3'd2),
    .wr_en       (wr_en[2]),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .rd_valid    (rd_valid),
    .rd_clear    (rd_clear),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .rd_half     (rd_half),
    .obs_data    (bank_obs_data[191:128]),
    .obs_valid   (bank_obs_valid[5:4]),
    .xb_data     (xb_data[191:128]),
    .xb_valid    (xb_valid[5:4]),
    .tap_in      (tap_in[2]),
    .tap_out     (tap_out[2]),
    .acc_sel     (acc_sel),
    .acc_out     (acc_out[215:144]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[2]),
    .scan_out    (chain[3])
  );

  cal_bank u_bank3 (
    .clk         (bank_clk[3]),
    .rst_n       (bank_rst_n[3]),
    .bank_id     (3'd3),
    .wr_en       (wr_en[3]),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .rd_valid    (rd_valid),
    .rd_clear    (rd_clear),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .rd_half     (rd_half),
    .obs_data    (bank_obs_data[255:192]),
    .obs_valid   (bank_obs_valid[7:6]),
    .xb_data     (xb_data[255:192]),
    .xb_valid    (xb_valid[7:6]),
    .tap_in      (tap_in[3]),
    .tap_out     (tap_out[3]),
    .acc_sel     (acc_sel),
    .acc_out     (acc_out[287:216]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[3]),
    .scan_out    (chain[4])
  );

  cal_bank u_bank4 (
    .clk         (bank_clk[4]),
    .rst_n       (bank_rst_n[4]),
    .bank_id     (3'd4),
    .wr_en       (wr_en[4]),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .rd_valid    (rd_valid),
    .rd_clear    (rd_clear),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .rd_half     (rd_half),
    .obs_data    (bank_obs_data[319:256]),
    .obs_valid   (bank_obs_valid[9:8]),
    .xb_data     (xb_data[319:256]),
    .xb_valid    (xb_valid[9:8]),
    .tap_in      (tap_in[4]),
    .tap_out     (tap_out[4]),
    .acc_sel     (acc_sel),
    .acc_out     (acc_out[359:288]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[4]),
    .scan_out    (chain[5])
  );

  cal_bank u_bank5 (
    .clk         (bank_clk[5]),
    .rst_n       (bank_rst_n[5]),
    .bank_id     (3'd5),
    .wr_en       (wr_en[5]),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .rd_valid    (rd_valid),
    .rd_clear    (rd_clear),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .rd_half     (rd_half),
    .obs_data    (bank_obs_data[383:320]),
    .obs_valid   (bank_obs_valid[11:10]),
    .xb_data     (xb_data[383:320]),
    .xb_valid    (xb_valid[11:10]),
    .tap_in      (tap_in[5]),
    .tap_out     (tap_out[5]),
    .acc_sel     (acc_sel),
    .acc_out     (acc_out[431:360]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (chain[5]),
    .scan_out    (chain[6])
  );

endmodule
