// Gated clock checkers

module gated_clock_check (
  input logic clk,
  input logic enable,
  input logic gclk
);

  int clk_edges = 0;
  int gated_edges = 0;
  int enabled_edges = 0;

  // Announce the checker at time 0, so that the bench knows every gate that
  // must report
  initial
    imd3cal_tb.gate_checker_bound($sformatf("%m"));

  // Count in the bench's window. The enable is read before the edge updates
  // it, which is the value that the gate's latch holds.
  always @(posedge clk)
    if (imd3cal_tb.gate_window) begin
      clk_edges++;
      if (enable)
        enabled_edges++;
    end

  always @(posedge gclk)
    if (imd3cal_tb.gate_window)
      gated_edges++;

  // Flag an edge passed in functional mode with the enable low
  logic enable_at_edge = 1'b0;
  bit functional_at_edge = 0;
  bit gated_in_cycle = 0;

  always @(posedge clk) begin
    enable_at_edge = enable;
    functional_at_edge = !imd3cal_tb.scan_en && !imd3cal_tb.test_mode;
  end

  always @(posedge gclk)
    gated_in_cycle = 1;

  always @(negedge clk) begin
    if (gated_in_cycle && functional_at_edge && enable_at_edge === 1'b0)
      imd3cal_tb.fail($sformatf("%m passed a clock edge with its enable low in functional mode"));
    gated_in_cycle = 0;
  end

  // Report to the bench as the window closes
  always @(negedge imd3cal_tb.gate_window) begin
    imd3cal_tb.gate_report($sformatf("%m"), clk_edges, gated_edges, enabled_edges);
    clk_edges = 0;
    gated_edges = 0;
    enabled_edges = 0;
  end

endmodule

// Mark every clock_gate wrapper, so that a wrapper whose cell has no checker
// still counts as a gate that must report. A flat netlist keeps no wrapper.
module gate_wrapper_mark;

  initial
    imd3cal_tb.gate_wrapper_bound($sformatf("%m"));

endmodule

bind clock_gate gate_wrapper_mark u_gate_wrapper_mark ();

// Bind to the gate cells rather than the wrapper, so that the checkers also
// find the gates of a synthesized or routed netlist. Every size and threshold
// flavour of the kit's gate is listed, because the flow may resize a gate or
// change its flavour. A bind to a cell that the build does not hold binds
// nothing.

// RVT
bind ICGx1_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2p67DC_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx3_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4DC_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5p33DC_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx6p67DC_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx8DC_ASAP7_75t_R gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));

// LVT
bind ICGx1_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2p67DC_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx3_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4DC_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5p33DC_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx6p67DC_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx8DC_ASAP7_75t_L gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));

// SLVT
bind ICGx1_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx3_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4DC_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx8DC_ASAP7_75t_SL gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));

// SRAM
bind ICGx1_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx2p67DC_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx3_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx4DC_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx5p33DC_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx6p67DC_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
bind ICGx8DC_ASAP7_75t_SRAM gated_clock_check u_gated_clock_check (.clk(CLK), .enable(ENA), .gclk(GCLK));

// Open windows of the two gates inside a bank, judged from the bank's pins on
// the bank clock. The pins and the enable flops are read at the falling edge,
// where both hold what the next rising edge takes.
module bank_gate_window (
  input logic clk,
  input logic rst_n,
  input logic wr_en,
  input logic rd_valid,
  input logic rd_clear,
  input logic scan_en,
  input logic test_mode,
  input logic lane_enable,
  input logic sram_enable
);

  // The lanes must have drained and their gate closed 40 edges after the
  // last read or clear, the bound that the bank unit test also holds. The
  // last SRAM access for a pin at edge E is the reference read at E + 6,
  // and the registered enable closes the gate two edges later.
  localparam int LANE_DRAIN = 40;
  localparam int SRAM_DRAIN = 8;
  localparam int QUIET_MAX = 1000;

  // The run starts as a reset does, so nothing is judged before one.
  int since_read = QUIET_MAX;
  int since_access = QUIET_MAX;
  int since_reset = 0;
  int since_test = QUIET_MAX;
  int reset_run = 0;
  int judged_open = 0;
  int judged_closed = 0;

  function automatic int step(input int count, input bit event_seen);
    return event_seen ? 0 : (count < QUIET_MAX ? count + 1 : count);
  endfunction

  always @(negedge clk) begin
    // judge the enables that the next edge takes
    if (since_test > 0 && !scan_en && !test_mode) begin
      if (reset_run >= 2) begin
        judged_open++;
        if (lane_enable !== 1'b1 || sram_enable !== 1'b1)
          imd3cal_tb.fail($sformatf("%m: inner gates not forced open in the bank's reset (lane %b, SRAM %b)",
                                    lane_enable, sram_enable));
      end
      if (since_read > LANE_DRAIN && since_reset > LANE_DRAIN && since_test > LANE_DRAIN) begin
        judged_closed++;
        if (lane_enable !== 1'b0)
          imd3cal_tb.fail($sformatf("%m: lane gate open with no read or clear in the last %0d bank edges", since_read));
      end
      if (since_access > SRAM_DRAIN && since_reset > SRAM_DRAIN && since_test > SRAM_DRAIN) begin
        judged_closed++;
        if (sram_enable !== 1'b0)
          imd3cal_tb.fail($sformatf("%m: SRAM gate open with no write or read in the last %0d bank edges",
                                    since_access));
      end
    end

    // count the edges since each pin event, this edge included
    since_read = step(since_read, rd_valid !== 1'b0 || rd_clear !== 1'b0);
    since_access = step(since_access, wr_en !== 1'b0 || rd_valid !== 1'b0);
    since_reset = step(since_reset, rst_n !== 1'b1);
    since_test = step(since_test, scan_en !== 1'b0 || test_mode !== 1'b0);
    reset_run = (rst_n === 1'b0) ? reset_run + 1 : 0;
  end

  always @(imd3cal_tb.run_end)
    imd3cal_tb.window_report($sformatf("%m"), judged_open, judged_closed);

endmodule

// Open windows of the bank roots, the lag search gate and the correlation
// gate, judged from the bank buses and the resets on the ungated clock.
module engine_gate_window #(
  parameter int BANKS = 6
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             test_mode,
  input logic [BANKS-1:0] bank_rst_n,
  input logic [BANKS-1:0] wr_en,
  input logic             rd_valid,
  input logic             rd_clear,
  input logic             cfg_valid,
  input logic [4:0]       acc_sel,
  input logic [BANKS-1:0] bank_enable,
  input logic             lag_enable,
  input logic             corr_enable
);

  // An iteration ends at most 100 cycles after its last read, so a gate
  // still open 100 cycles after the last activity on the bank buses clocks
  // an idle engine. One request opens all six roots, and the capture writes
  // go to one bank a cycle, so the roots are judged on the activity of all.
  // A gate opens two cycles ahead of the first write, so an edge is judged
  // closed only once four more cycles have shown no write. The lag decision
  // is registered before the first read of its correlation, and the two
  // flops beside the gate close it within three edges of that read.
  localparam int TAIL = 100;
  localparam int LEAD = 4;
  localparam int LAG_CLOSE = 3;
  localparam int NEVER = -1000000;

  int now = 0;
  int last_any = NEVER;
  int last_write = NEVER;
  int first_read = NEVER;
  int last_reset = 0;
  int last_test = NEVER;
  int core_reset_run = 0;
  int bank_reset_run [BANKS];
  logic [4:0] last_acc_sel = '0;
  logic [BANKS+1:0] enables [LEAD+1];
  int judged_open = 0;
  int judged_closed = 0;

  string where;

  initial begin
    where = $sformatf("%m");
    for (int b = 0; b < BANKS; b++)
      bank_reset_run[b] = 0;
  end

  function automatic string quiet_for(input int at, input int last);
    if (last == NEVER)
      return "with no bank activity since the reset";
    return $sformatf("%0d cycles after the last activity", at - last);
  endfunction

  always @(negedge clk) begin
    bit shared;
    int k;
    logic [BANKS+1:0] held;

    // open at once while the bank's pins carry a word, and through the
    // core reset and the banks' reset
    if (now > last_test && !scan_en && !test_mode)
      for (int b = 0; b < BANKS; b++) begin
        if (wr_en[b] === 1'b1 || rd_valid === 1'b1 || rd_clear === 1'b1 || cfg_valid === 1'b1) begin
          judged_open++;
          if (bank_enable[b] !== 1'b1)
            imd3cal_tb.fail($sformatf("%s: bank %0d root gate closed at a word on its pins", where, b));
        end
        if (core_reset_run >= 5 || bank_reset_run[b] >= 2) begin
          judged_open++;
          if (bank_enable[b] !== 1'b1)
            imd3cal_tb.fail($sformatf("%s: bank %0d root gate closed in reset", where, b));
        end
      end

    // note this cycle's activity, then keep its enables for LEAD cycles
    shared = rd_valid !== 1'b0 || rd_clear !== 1'b0 || cfg_valid !== 1'b0 || acc_sel !== last_acc_sel;
    for (int b = 0; b < BANKS; b++)
      bank_reset_run[b] = (bank_rst_n[b] === 1'b0) ? bank_reset_run[b] + 1 : 0;
    if (shared || wr_en !== '0)
      last_any = now;
    if (wr_en !== '0) begin
      last_write = now;
      first_read = NEVER;
    end else if (rd_valid === 1'b1 && first_read < last_write) begin
      first_read = now;
    end
    if (rst_n !== 1'b1 || bank_rst_n !== '1)
      last_reset = now;
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      last_test = now;
    core_reset_run = (rst_n === 1'b0) ? core_reset_run + 1 : 0;
    last_acc_sel = acc_sel;
    for (int d = LEAD; d > 0; d--)
      enables[d] = enables[d-1];
    enables[0] = {corr_enable, lag_enable, bank_enable};

    // judge the enables of LEAD cycles ago, closed once the tail has passed
    k = now - LEAD;
    held = enables[LEAD];
    if (k > last_reset + TAIL && k > last_test + TAIL) begin
      if (last_any < k - TAIL) begin
        for (int b = 0; b < BANKS; b++) begin
          judged_closed++;
          if (held[b] !== 1'b0)
            imd3cal_tb.fail($sformatf("%s: bank %0d root gate open %s", where, b, quiet_for(k, last_any)));
        end
        judged_closed++;
        if (held[BANKS+1] !== 1'b0)
          imd3cal_tb.fail($sformatf("%s: correlation gate open %s", where, quiet_for(k, last_any)));
      end
      if (last_write < k - TAIL || (first_read > last_write && k >= first_read + LAG_CLOSE)) begin
        judged_closed++;
        if (held[BANKS] !== 1'b0)
          imd3cal_tb.fail($sformatf("%s: lag search gate open %s", where, quiet_for(k, last_write)));
      end
    end
    now++;
  end

  always @(imd3cal_tb.run_end)
    imd3cal_tb.window_report(where, judged_open, judged_closed);

endmodule

bind cal_bank bank_gate_window u_bank_gate_window (
  .clk         (clk),
  .rst_n       (rst_n),
  .wr_en       (wr_en),
  .rd_valid    (rd_valid),
  .rd_clear    (rd_clear),
  .scan_en     (scan_en),
  .test_mode   (test_mode),
  .lane_enable (lane_gate_en),
  .sram_enable (write_gate_en)
);

bind imd3cal engine_gate_window u_engine_gate_window (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .test_mode   (test_mode),
  .bank_rst_n  (bank_rst_n),
  .wr_en       (wr_en),
  .rd_valid    (rd_valid),
  .rd_clear    (rd_clear),
  .cfg_valid   (cfg_valid),
  .acc_sel     (acc_sel),
  .bank_enable (u_gate_control.bank_enable),
  .lag_enable  (u_gate_control.lag_enable),
  .corr_enable (u_gate_control.corr_enable)
);
