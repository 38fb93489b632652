// Bank configuration registers

module bank_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_valid,
  input  logic [2:0]        cfg_addr,
  input  logic [31:0]       cfg_data,
  output logic [7*24-1:0]   thresholds,
  output logic [15:0]       gain_i,
  output logic [15:0]       gain_q
);

  // load thresholds on write
  for (genvar k = 0; k < 7; k++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (!rst_n)
        thresholds[k*24 +: 24] <= 24'((k + 1) << 20);
      else if (cfg_valid && cfg_addr == 3'(k))
        thresholds[k*24 +: 24] <= cfg_data[23:0];
    end
  end

  // load the gain on write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_i <= 16'h4000;
      gain_q <= 16'h0000;
    end else if (cfg_valid && cfg_addr == 3'd7) begin
      gain_i <= cfg_data[15:0];
      gain_q <= cfg_data[31:16];
    end
  end

endmodule
