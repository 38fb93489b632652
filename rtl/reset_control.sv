// Core reset stretch and bank reset pipeline

module reset_control
  import imd3cal_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  output logic             gates_open,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             run_rst_n,
  output logic             core_ready
);

  // Stretch after the synchronizer, in clk cycles. The banks' reset is held
  // for the first 32 with every gate open, and the rest of the core waits 16
  // more for the reset to leave the banks. Core ready then stays low for at
  // least 49 cycles, longer than four pclk cycles, and the core leaves reset
  // 51 cycles after rst_n rises.
  localparam int STRETCH = 48;
  localparam int BANK_RELEASE = 16;

  logic [5:0] stretch_count;
  logic       stretch_done;
  logic       bank_hold;
  logic       bank_stage_n;

  // Load on reset, count down after it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stretch_count <= 6'(STRETCH);
    end else if (!stretch_done) begin
      stretch_count <= stretch_count - 6'd1;
    end
  end

  assign stretch_done = stretch_count == 6'd0;
  assign bank_hold = !core_rst_n || stretch_count > 6'(BANK_RELEASE);

  // Hold every gate open for the whole stretch
  always_ff @(posedge clk) begin
    gates_open <= !core_rst_n || !stretch_done;
  end

  // Send the banks' reset through equal stages
  always_ff @(posedge clk) begin
    bank_stage_n <= !bank_hold;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= bank_stage_n;
    end
  end

  // Release the rest of the core at the end of the stretch
  always_ff @(posedge clk) begin
    run_rst_n <= core_rst_n && stretch_done;
    core_ready <= core_rst_n && stretch_done;
  end

endmodule
