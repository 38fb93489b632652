// Configuration broadcast to the banks

module config_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [167:0] thresholds,
  input  logic [31:0]  gain,
  output logic         cfg_valid,
  output logic [2:0]   cfg_addr,
  output logic [31:0]  cfg_data
);

  logic        running;
  logic [2:0]  index;
  logic [31:0] word;

  // Pick threshold T_1 to T_7, then G
  always_comb begin
    word = gain;
    for (int k = 0; k < 7; k++) begin
      if (index == 3'(k)) begin
        word = {8'd0, thresholds[k*24 +: 24]};
      end
    end
  end

  // Walk the eight addresses once per start; the index rests at 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
    end else if (start || running) begin
      running <= index != 3'd7;
      index <= index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= start || running;
      if (start || running) begin
        cfg_addr <= index;
        cfg_data <= word;
      end
    end
  end

endmodule
