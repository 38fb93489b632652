// Correlation read sequencer

module read_sequencer
  import imd3cal_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       abort,
  input  logic [5:0] lag,
  output logic       done,
  output logic       rd_valid,
  output logic       rd_clear,
  output logic [8:0] rd_ref_addr,
  output logic [9:0] rd_obs_addr,
  output logic [3:0] rd_rot,
  output logic       rd_half
);

  logic [9:0] read_count;
  logic       last_read;
  logic [3:0] lag_rot;
  logic [2:0] lag_word;

  // Split the lag into r = L mod 12 and k = L div 12
  always_comb begin
    lag_word = 3'd0;
    lag_rot = lag[3:0];
    for (int k = 1; k <= 5; k++) begin
      if (lag >= 6'(12 * k)) begin
        lag_word = 3'(k);
        lag_rot = 4'(lag - 6'(12 * k));
      end
    end
  end

  assign last_read = read_count == 10'(READ_CYCLES - 1);
  assign done = rd_valid && last_read;

  // Clear, then issue one read a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      rd_valid <= 1'b0;
      rd_clear <= 1'b0;
    end else if (start) begin
      rd_valid <= 1'b0;
      rd_clear <= 1'b1;
    end else if (rd_clear) begin
      rd_valid <= 1'b1;
      rd_clear <= 1'b0;
    end else if (done) begin
      rd_valid <= 1'b0;
    end
  end

  // Step the bank words, with both halves of a word read in turn by one lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      rd_ref_addr <= '0;
      rd_obs_addr <= '0;
      rd_rot <= '0;
      rd_half <= 1'b0;
    end else if (start) begin
      read_count <= '0;
      rd_ref_addr <= '0;
      rd_obs_addr <= 10'(lag_word);
      rd_rot <= lag_rot;
      rd_half <= 1'b0;
    end else if (rd_valid && !last_read) begin
      read_count <= read_count + 10'd1;
      if (LANES == 2 || rd_half) begin
        rd_ref_addr <= rd_ref_addr + 9'd1;
        rd_obs_addr <= rd_obs_addr + 10'd1;
      end
      if (LANES == 1) begin
        rd_half <= !rd_half;
      end
    end
  end

endmodule
