// Root clock gates of the banks, lag search and correlation datapath

module bank_gate_control
  import imd3cal_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             gates_open,
  input  logic             bank_request,
  input  logic             lag_request,
  input  logic             corr_request,
  input  logic             corr_busy,
  output logic [BANKS-1:0] bank_clk,
  output logic             lag_clk,
  output logic             corr_clk
);

  // Keep the banks clocked after the last request until their write, read
  // and readout pipelines have drained to their idle values. The
  // correlation branch (crossbar and update) is clocked from the read start
  // to the end of the update, and in the core reset, and at no other time:
  // nothing on it loads during the capture, an APB write or the
  // coefficient burst.
  localparam int WAKE_HOLD = 24;

  logic [4:0]       hold_count;
  logic             wake;
  logic             lag_wake;
  logic             corr_wake;
  logic [BANKS-1:0] bank_enable;
  logic             lag_enable;
  logic             corr_enable;

  // Count the drain after the last request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (bank_request) begin
      hold_count <= 5'(WAKE_HOLD);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  // Register the wake-up requests beside the gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
      lag_wake <= 1'b0;
      corr_wake <= 1'b0;
    end else begin
      wake <= bank_request || hold_count != 5'd0;
      lag_wake <= lag_request;
      corr_wake <= corr_request || corr_busy;
    end
  end

  // Register each enable on the ungated clock
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      bank_enable[b] <= wake || gates_open;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );
  end

  always_ff @(posedge clk) begin
    lag_enable <= lag_wake || gates_open;
    corr_enable <= corr_wake || gates_open;
  end

  clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (lag_enable),
    .test_enable (scan_en),
    .gclk        (lag_clk)
  );

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .gclk        (corr_clk)
  );

endmodule
