// Observation slot crossbar

module obs_crossbar (
  input  logic         clk,
  input  logic [3:0]   rot,
  input  logic [383:0] obs_data,
  input  logic [11:0]  obs_valid,
  output logic [383:0] xb_data,
  output logic [11:0]  xb_valid
);

  localparam int SLOTS = 12;

  logic [3:0]  rot_q;
  logic [31:0] slot_data [SLOTS];
  logic [11:0] slot_valid;
  logic [31:0] rotated_data [SLOTS];
  logic [11:0] rotated_valid;

  // Register the banks' slots
  always_ff @(posedge clk) begin
    rot_q <= rot;
    slot_valid <= obs_valid;
    for (int j = 0; j < SLOTS; j++) begin
      slot_data[j] <= obs_data[j*32 +: 32];
    end
  end

  // Rotate by r
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      rotated_data[j] = '0;
      rotated_valid[j] = 1'b0;
      for (int r = 0; r < SLOTS; r++) begin
        if (rot_q == 4'(r)) begin
          rotated_data[j] = slot_data[(j + r) % SLOTS];
          rotated_valid[j] = slot_valid[(j + r) % SLOTS];
        end
      end
    end
  end

  // Register the rotated slots
  always_ff @(posedge clk) begin
    xb_valid <= rotated_valid;
    for (int j = 0; j < SLOTS; j++) begin
      xb_data[j*32 +: 32] <= rotated_data[j];
    end
  end

endmodule
