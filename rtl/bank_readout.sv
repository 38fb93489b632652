// Bank accumulator readout

module bank_readout #(
  parameter int LANES = imd3cal_pkg::LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [4:0]                acc_sel,
  input  logic                      ready,
  input  logic [LANES*17*72-1:0]    lane_acc,
  output logic [71:0]               acc_out
);

  localparam int W = imd3cal_pkg::ACC_W;

  // pick the index in each lane
  logic [71:0] picked [LANES];
  logic [71:0] picked_q [LANES];
  logic ready_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      picked[l] = '0;
      for (int k = 0; k < 17; k++) begin
        if (acc_sel == 5'(k))
          picked[l] = lane_acc[(l*17 + k)*72 +: 72];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      picked_q[l] <= picked[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready;
  end

  // add the lanes
  logic [W-1:0] sum_i;
  logic [W-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      sum_i = sum_i + picked_q[l][W-1:0];
      sum_q = sum_q + picked_q[l][2*W-1:W];
    end
  end

  // Hold the output at zero until a clear has reached the accumulators,
  // because they are not reset and would otherwise show unknown values.
  always_ff @(posedge clk) begin
    if (!rst_n)
      acc_out <= '0;
    else if (ready_q)
      acc_out <= {sum_q, sum_i};
    else
      acc_out <= '0;
  end

endmodule
