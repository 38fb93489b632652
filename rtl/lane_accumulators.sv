// Lane accumulator file

module lane_accumulators (
  input  logic                  gclk,
  input  logic                  clear,
  input  logic                  term_en,
  input  logic                  tap1_en,
  input  logic [2:0]            tap0_seg,
  input  logic [2:0]            tap1_seg,
  input  logic [24:0]           linear_i,
  input  logic [24:0]           linear_q,
  input  logic [24:0]           tap0_i,
  input  logic [24:0]           tap0_q,
  input  logic [24:0]           tap1_i,
  input  logic [24:0]           tap1_q,
  output logic [17*72-1:0]      acc
);

  localparam int W = imd3cal_pkg::ACC_W;

  logic [W-1:0] linear_acc_i;
  logic [W-1:0] linear_acc_q;
  logic [W-1:0] tap0_acc_i [8];
  logic [W-1:0] tap0_acc_q [8];
  logic [W-1:0] tap1_acc_i [8];
  logic [W-1:0] tap1_acc_q [8];

  logic [W-1:0] linear_sum_i;
  logic [W-1:0] linear_sum_q;
  logic [W-1:0] tap0_sum_i;
  logic [W-1:0] tap0_sum_q;
  logic [W-1:0] tap1_sum_i;
  logic [W-1:0] tap1_sum_q;

  // add the terms
  always_comb begin
    linear_sum_i = linear_acc_i + {{(W-25){linear_i[24]}}, linear_i};
    linear_sum_q = linear_acc_q + {{(W-25){linear_q[24]}}, linear_q};
    tap0_sum_i = tap0_acc_i[tap0_seg] + {{(W-25){tap0_i[24]}}, tap0_i};
    tap0_sum_q = tap0_acc_q[tap0_seg] + {{(W-25){tap0_q[24]}}, tap0_q};
    tap1_sum_i = tap1_acc_i[tap1_seg] + {{(W-25){tap1_i[24]}}, tap1_i};
    tap1_sum_q = tap1_acc_q[tap1_seg] + {{(W-25){tap1_q[24]}}, tap1_q};
  end

  // update accumulator 0
  always_ff @(posedge gclk) begin
    if (clear) begin
      linear_acc_i <= '0;
      linear_acc_q <= '0;
    end else if (term_en) begin
      linear_acc_i <= linear_sum_i;
      linear_acc_q <= linear_sum_q;
    end
  end

  // update accumulators 1 to 16
  for (genvar k = 0; k < 8; k++) begin : g_segment
    always_ff @(posedge gclk) begin
      if (clear) begin
        tap0_acc_i[k] <= '0;
        tap0_acc_q[k] <= '0;
      end else if (term_en && tap0_seg == 3'(k)) begin
        tap0_acc_i[k] <= tap0_sum_i;
        tap0_acc_q[k] <= tap0_sum_q;
      end
    end

    always_ff @(posedge gclk) begin
      if (clear) begin
        tap1_acc_i[k] <= '0;
        tap1_acc_q[k] <= '0;
      end else if (tap1_en && tap1_seg == 3'(k)) begin
        tap1_acc_i[k] <= tap1_sum_i;
        tap1_acc_q[k] <= tap1_sum_q;
      end
    end

    assign acc[(1 + k)*72 +: 72] = {tap0_acc_q[k], tap0_acc_i[k]};
    assign acc[(9 + k)*72 +: 72] = {tap1_acc_q[k], tap1_acc_i[k]};
  end

  assign acc[0 +: 72] = {linear_acc_q, linear_acc_i};

endmodule
