// Stream input registers and capture writer

module capture_writer
  import imd3cal_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             tx_valid,
  input  logic [63:0]      tx_data,
  input  logic             obs_valid,
  input  logic [63:0]      obs_data,

  input  logic             arm,
  output logic             start,
  output logic             abandon,
  output logic             finish,
  output logic             capturing,

  output logic [BANKS-1:0] wr_en,
  output logic [8:0]       wr_addr,
  output logic [63:0]      wr_ref,
  output logic [63:0]      wr_obs,

  output logic             lag_clear,
  output logic             lag_valid,
  output logic             lag_last,
  output logic [63:0]      lag_tx,
  output logic [63:0]      lag_obs
);

  logic             tx_valid_q;
  logic [63:0]      tx_data_q;
  logic             obs_valid_q;
  logic [63:0]      obs_data_q;

  // Copies of the input registers at the centre of the spine
  logic             tx_valid_spine;
  logic [63:0]      tx_data_spine;
  logic             obs_valid_spine;
  logic [63:0]      obs_data_spine;

  logic             both;
  logic             write;
  logic [BANKS-1:0] next_bank;
  logic [8:0]       next_word;
  logic             last_word;
  logic [BANKS-1:0] write_bank;
  logic [8:0]       write_word;

  // Stage 1 to 3 of the write pipeline
  logic             s1_valid;
  logic             s1_clear;
  logic             s1_last;
  logic [BANKS-1:0] s1_bank;
  logic [8:0]       s1_word;
  logic [63:0]      s1_ref;
  logic [63:0]      s1_obs;
  logic             s2_valid;
  logic             s2_clear;
  logic             s2_last;
  logic [BANKS-1:0] s2_bank;
  logic [8:0]       s2_word;
  logic [63:0]      s2_ref;
  logic [63:0]      s2_obs;
  logic             s3_valid;
  logic             s3_clear;
  logic             s3_last;
  logic [BANKS-1:0] s3_bank;
  logic [8:0]       s3_word;
  logic [63:0]      s3_ref;
  logic [63:0]      s3_obs;

  // Register the streams, data only with its valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      obs_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
      obs_valid_q <= obs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid) begin
      tx_data_q <= tx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (obs_valid) begin
      obs_data_q <= obs_data;
    end
  end

  // Carry both streams along the spine in a cycle of their own. The input
  // registers stay behind their pins at the two ends, and every decision
  // below is taken from these copies, so no logic shares a cycle with the
  // 200 um wire.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_spine <= 1'b0;
      obs_valid_spine <= 1'b0;
    end else begin
      tx_valid_spine <= tx_valid_q;
      obs_valid_spine <= obs_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    tx_data_spine <= tx_data_q;
    obs_data_spine <= obs_data_q;
  end

  // Decide the word of this cycle
  assign both = tx_valid_spine && obs_valid_spine;
  assign start = arm && !capturing && both;
  assign abandon = arm && capturing && !both;
  assign write = arm && both;
  assign last_word = next_bank[BANKS-1] && next_word == 9'(BANK_WORDS - 1);
  assign finish = capturing && write && last_word;
  assign write_bank = capturing ? next_bank : BANKS'(1);
  assign write_word = capturing ? next_word : 9'd0;

  // Step through the banks, then the bank words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      next_bank <= BANKS'(1);
      next_word <= '0;
    end else if (!arm || abandon || finish) begin
      capturing <= 1'b0;
      next_bank <= BANKS'(1);
      next_word <= '0;
    end else if (write) begin
      capturing <= 1'b1;
      next_bank <= {write_bank[BANKS-2:0], write_bank[BANKS-1]};
      next_word <= write_word + 9'(write_bank[BANKS-1]);
    end
  end

  // The writer stages' data and the write bus load only while words move
  // down the pipeline, so they sit behind a gate that a write or a valid
  // stage opens, and the core reset too. Its enable is timed.
  logic stage_enable;
  logic stage_clk;

  assign stage_enable = ~rst_n | write | s1_valid | s2_valid | s3_valid | (|wr_en);

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  // Take the first writer stage's flags on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_clear <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= write;
      s1_clear <= start;
      s1_last <= finish;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (write) begin
      s1_bank <= write_bank;
      s1_word <= write_word;
      s1_ref <= tx_data_spine;
      s1_obs <= obs_data_spine;
    end
  end

  // Delay the writes while the bank clocks start. A bank's first gated edge
  // comes three cycles after word 0 reaches the spine copies (wake-up
  // request, then enable flop), and stages 2 and 3 and the bus register let
  // it run for two edges before its pin register takes word 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_clear <= 1'b0;
      s2_last <= 1'b0;
      s3_valid <= 1'b0;
      s3_clear <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_clear <= s1_clear;
      s2_last <= s1_last;
      s3_valid <= s2_valid;
      s3_clear <= s2_clear;
      s3_last <= s2_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (s1_valid) begin
      s2_bank <= s1_bank;
      s2_word <= s1_word;
      s2_ref <= s1_ref;
      s2_obs <= s1_obs;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (s2_valid) begin
      s3_bank <= s2_bank;
      s3_word <= s2_word;
      s3_ref <= s2_ref;
      s3_obs <= s2_obs;
    end
  end

  // Drive the write bus to the banks
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      wr_en <= '0;
      wr_addr <= '0;
      wr_ref <= '0;
      wr_obs <= '0;
    end else begin
      wr_en <= s3_valid ? s3_bank : '0;
      if (s3_valid) begin
        wr_addr <= s3_word;
        wr_ref <= s3_ref;
        wr_obs <= s3_obs;
      end
    end
  end

  // Feed the lag search from the third stage
  assign lag_clear = s3_clear;
  assign lag_valid = s3_valid;
  assign lag_last = s3_last;
  assign lag_tx = s3_ref;
  assign lag_obs = s3_obs;

endmodule
