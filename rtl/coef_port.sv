// Coefficient write port

module coef_port
  import imd3cal_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         send,
  input  logic [543:0] coefs,
  output logic         sent,
  output logic         coef_valid,
  output logic         coef_last,
  output logic [4:0]   coef_addr,
  output logic [31:0]  coef_data
);

  logic        running;
  logic [4:0]  index;
  logic        pick_valid;
  logic        pick_last;
  logic [4:0]  pick_addr;
  logic [31:0] pick_data;
  logic [31:0] word;
  logic [1:0]  last_after;

  // Step through the set once per send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
    end else if (send) begin
      running <= 1'b1;
      index <= '0;
    end else if (running) begin
      running <= index != 5'(COEFS - 1);
      index <= index + 5'd1;
    end
  end

  // Select the coefficient beside the registers
  always_comb begin
    word = '0;
    for (int k = 0; k < COEFS; k++) begin
      if (index == 5'(k)) begin
        word = coefs[k*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_last <= 1'b0;
      pick_addr <= '0;
      pick_data <= '0;
    end else begin
      pick_valid <= running;
      pick_last <= running && index == 5'(COEFS - 1);
      pick_addr <= running ? index : 5'd0;
      pick_data <= running ? word : 32'd0;
    end
  end

  // Register the port at its pins, all zero between writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_last <= 1'b0;
      coef_addr <= '0;
      coef_data <= '0;
    end else begin
      coef_valid <= pick_valid;
      coef_last <= pick_last;
      coef_addr <= pick_addr;
      coef_data <= pick_data;
    end
  end

  // Report the end of a burst two cycles after coef_last leaves the pins.
  // The flag is taken from the select stage, not from the pin registers at
  // the west end, and the extra cycle matches the spine copies of the streams.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_after <= '0;
      sent <= 1'b0;
    end else begin
      last_after <= {last_after[0], pick_last};
      sent <= last_after[1];
    end
  end

endmodule
