// Gated clock edge counter

module gated_clock_check (
  input logic clk,
  input logic enable,
  input logic gclk
);

  int clk_edges = 0;
  int gated_edges = 0;
  int enabled_edges = 0;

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

// Bind to the gate cell rather than its wrapper, so that the same checker
// also finds the gates of a synthesized netlist.
bind ICGx2_ASAP7_75t_R gated_clock_check u_gated_clock_check (
  .clk    (CLK),
  .enable (ENA),
  .gclk   (GCLK)
);
