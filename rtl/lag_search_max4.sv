// Lag search four-way maximum

module lag_search_max4 #(
  parameter int MAG_W = 14,
  parameter int IDX_W = 2
) (
  input  logic [4*MAG_W-1:0] mag_in,
  input  logic [4*IDX_W-1:0] idx_in,
  output logic [MAG_W-1:0]   mag_out,
  output logic [IDX_W+1:0]   idx_out
);

  logic [MAG_W-1:0] mag [4];
  logic [IDX_W-1:0] idx [4];
  logic b_over_a;
  logic c_over_a;
  logic d_over_a;
  logic c_over_b;
  logic d_over_b;
  logic d_over_c;
  logic [3:0] pick;

  // Split the candidates, lowest lag first
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mag[i] = mag_in[i*MAG_W +: MAG_W];
      idx[i] = idx_in[i*IDX_W +: IDX_W];
    end
  end

  // Compare every pair at once
  assign b_over_a = mag[1] > mag[0];
  assign c_over_a = mag[2] > mag[0];
  assign d_over_a = mag[3] > mag[0];
  assign c_over_b = mag[2] > mag[1];
  assign d_over_b = mag[3] > mag[1];
  assign d_over_c = mag[3] > mag[2];

  // Keep a higher lag only where it is strictly larger
  assign pick[0] = !b_over_a && !c_over_a && !d_over_a;
  assign pick[1] = b_over_a && !c_over_b && !d_over_b;
  assign pick[2] = c_over_a && c_over_b && !d_over_c;
  assign pick[3] = d_over_a && d_over_b && d_over_c;

  // Select the winner
  always_comb begin
    mag_out = '0;
    idx_out = '0;
    for (int i = 0; i < 4; i++) begin
      if (pick[i]) begin
        mag_out = mag_out | mag[i];
        idx_out = idx_out | {2'(i), idx[i]};
      end
    end
  end

endmodule
