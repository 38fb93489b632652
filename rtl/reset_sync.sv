// Reset synchronizer with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic synced;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (synced)
  );

  // bypass in test mode so that scan controls the reset
  assign rst_n = test_mode ? test_rst_n : synced;

endmodule
