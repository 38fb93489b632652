// Interrupt output in the pclk domain

module irq_sync (
  input  logic pclk,
  input  logic rst_n,
  input  logic irq_level,
  output logic irq
);

  logic irq_seen;

  sync_2ff u_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_seen)
  );

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
