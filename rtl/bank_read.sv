// Bank read addressing and observation output

module bank_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  input  logic         rd_valid,
  input  logic [8:0]   rd_ref_addr,
  input  logic [9:0]   rd_obs_addr,
  input  logic [3:0]   rd_rot,
  input  logic [63:0]  ref0_rdata,
  input  logic [63:0]  ref1_rdata,
  input  logic [63:0]  obs0_rdata,
  input  logic [63:0]  obs1_rdata,
  output logic [7:0]   ref_addr,
  output logic         ref_read0,
  output logic         ref_read1,
  output logic [7:0]   obs_addr0,
  output logic [7:0]   obs_addr1,
  output logic         obs_read0,
  output logic         obs_read1,
  output logic [63:0]  obs_data,
  output logic [1:0]   obs_valid,
  output logic [63:0]  ref_data,
  output logic         read_next
);

  // find the word of each half
  logic [9:0] low_word;
  logic [9:0] high_word;
  logic low_ok;
  logic high_ok;

  always_comb begin
    low_word = rd_obs_addr + 10'({bank_id, 1'b0} < rd_rot);
    high_word = rd_obs_addr + 10'({bank_id, 1'b1} < rd_rot);
    low_ok = rd_valid & ~low_word[9];
    high_ok = rd_valid & ~high_word[9];
  end

  // register the observation address
  logic low_odd1;
  logic high_odd1;
  logic low_ok1;
  logic high_ok1;

  always_ff @(posedge clk) begin
    obs_addr0 <= low_word[0] ? high_word[8:1] : low_word[8:1];
    obs_addr1 <= low_word[0] ? low_word[8:1] : high_word[8:1];
    low_odd1 <= low_word[0];
    high_odd1 <= high_word[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_read0 <= 1'b0;
      obs_read1 <= 1'b0;
      low_ok1 <= 1'b0;
      high_ok1 <= 1'b0;
    end else begin
      obs_read0 <= (low_ok & ~low_word[0]) | (high_ok & ~high_word[0]);
      obs_read1 <= (low_ok & low_word[0]) | (high_ok & high_word[0]);
      low_ok1 <= low_ok;
      high_ok1 <= high_ok;
    end
  end

  // follow the SRAM read
  logic low_odd2;
  logic high_odd2;
  logic low_ok2;
  logic high_ok2;

  always_ff @(posedge clk) begin
    low_odd2 <= low_odd1;
    high_odd2 <= high_odd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_ok2 <= 1'b0;
      high_ok2 <= 1'b0;
    end else begin
      low_ok2 <= low_ok1;
      high_ok2 <= high_ok1;
    end
  end

  // read the reference four cycles later
  logic [8:0] ref_word [4];
  logic [3:0] ref_pending;
  logic ref_odd;
  logic ref_odd_out;

  always_ff @(posedge clk) begin
    ref_word[0] <= rd_ref_addr;
    for (int k = 1; k < 4; k++)
      ref_word[k] <= ref_word[k-1];
    ref_addr <= ref_word[3][8:1];
    ref_odd <= ref_word[3][0];
    ref_odd_out <= ref_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_pending <= '0;
      ref_read0 <= 1'b0;
      ref_read1 <= 1'b0;
    end else begin
      ref_pending <= {ref_pending[2:0], rd_valid};
      ref_read0 <= ref_pending[3] & ~ref_word[3][0];
      ref_read1 <= ref_pending[3] & ref_word[3][0];
    end
  end

  assign read_next = rd_valid | ref_pending[3];

  // register the observation output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_data <= '0;
      obs_valid <= '0;
    end else begin
      obs_data[31:0] <= low_ok2 ? (low_odd2 ? obs1_rdata[31:0] : obs0_rdata[31:0]) : 32'd0;
      obs_data[63:32] <= high_ok2 ? (high_odd2 ? obs1_rdata[63:32] : obs0_rdata[63:32]) : 32'd0;
      obs_valid <= {high_ok2, low_ok2};
    end
  end

  // select the reference word
  assign ref_data = ref_odd_out ? ref1_rdata : ref0_rdata;

endmodule
