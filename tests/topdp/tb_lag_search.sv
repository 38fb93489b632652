// Lag search unit bench

module tb_lag_search;

  localparam int MAX_CYCLES = 60000;
  localparam int MAX_RESULTS = 32;
  localparam int RESULT_LIMIT = 8;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        clear;
  logic        word_valid;
  logic        last;
  logic [63:0] tx_word;
  logic [63:0] obs_word;
  logic        busy;
  logic        result_valid;
  logic [5:0]  best_lag;
  logic [14:0] best_mag;

  logic [131:0] stim [MAX_CYCLES];
  logic [23:0]  expect_mem [MAX_RESULTS];
  string folder;
  int cycles;
  int expected;
  int results = 0;
  int errors = 0;
  int since_last = -1;
  int worst_latency = 0;
  logic pending = 1'b0;
  logic busy_due = 1'b0;
  logic [5:0]  held_lag;
  logic [14:0] held_mag;

  lag_search dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (word_valid),
    .last         (last),
    .tx_word      (tx_word),
    .obs_word     (obs_word),
    .busy         (busy),
    .result_valid (result_valid),
    .best_lag     (best_lag),
    .best_mag     (best_mag)
  );

  always #339 clk = !clk;

  // Check every result, its latency and the busy flag
  always @(posedge clk) begin
    #1;
    if (pending) begin
      since_last++;
    end
    if (rst_n) begin
      if (result_valid) begin
        if (results >= expected) begin
          errors++;
          $error("tb_lag_search: result %0d was not expected", results);
        end else if ({2'b00, best_lag, 1'b0, best_mag} !== expect_mem[results]) begin
          errors++;
          $error("tb_lag_search: capture %0d: got lag %0d magnitude %0d, expected lag %0d magnitude %0d",
                 results, best_lag, best_mag, expect_mem[results][21:16], expect_mem[results][14:0]);
        end else begin
          $display("tb_lag_search: capture %0d: lag %0d magnitude %0d, %0d cycles after last",
                   results, best_lag, best_mag, since_last);
        end
        if (!pending || since_last > RESULT_LIMIT) begin
          errors++;
          $error("tb_lag_search: result %0d came %0d cycles after last", results, since_last);
        end
        if (since_last > worst_latency) begin
          worst_latency = since_last;
        end
        results++;
        pending = 1'b0;
        held_lag = best_lag;
        held_mag = best_mag;
      end else if (results > 0 && (best_lag !== held_lag || best_mag !== held_mag)) begin
        errors++;
        $error("tb_lag_search: result changed without result_valid");
      end
      if (busy !== busy_due) begin
        errors++;
        $error("tb_lag_search: busy %b, expected %b (high from clear to the result)", busy, busy_due);
      end
      if (result_valid) begin
        busy_due = 1'b0;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_lag_search: +vectors=FOLDER is missing");
    end
    for (int i = 0; i < MAX_RESULTS; i++) begin
      expect_mem[i] = 'x;
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stim[i] = 'x;
    end
    $readmemh({folder, "/lag_stim.hex"}, stim);
    $readmemh({folder, "/lag_expect.hex"}, expect_mem);
    cycles = 0;
    while (cycles < MAX_CYCLES && !$isunknown(stim[cycles])) begin
      cycles++;
    end
    expected = 0;
    while (expected < MAX_RESULTS && !$isunknown(expect_mem[expected])) begin
      expected++;
    end
    if (cycles == 0 || expected == 0) begin
      $fatal(1, "tb_lag_search: no vectors in %s", folder);
    end
    $display("tb_lag_search: %0d cycles, %0d captures", cycles, expected);

    // Reset with the inputs idle
    rst_n = 1'b0;
    {clear, word_valid, last, tx_word, obs_word} = '0;
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    if (busy !== 1'b0 || result_valid !== 1'b0) begin
      errors++;
      $error("tb_lag_search: busy or result_valid not low after reset");
    end

    // Drive the captures
    for (int c = 0; c < cycles; c++) begin
      {clear, word_valid, last, tx_word, obs_word} = stim[c][130:0];
      @(posedge clk);
      if (word_valid && last) begin
        pending = 1'b1;
        since_last = 0;
      end
      if (clear) begin
        busy_due = 1'b1;
      end
      #2;
    end
    {clear, word_valid, last} = '0;
    repeat (RESULT_LIMIT + 4) @(posedge clk);
    #2;

    if (busy !== 1'b0) begin
      errors++;
      $error("tb_lag_search: busy still high at the end");
    end
    if (results != expected) begin
      errors++;
      $error("tb_lag_search: %0d results for %0d captures", results, expected);
    end
    if (errors != 0) begin
      $fatal(1, "tb_lag_search: FAIL, %0d errors", errors);
    end
    $display("tb_lag_search: PASS, %0d captures, result at most %0d cycles after last",
             results, worst_latency);
    $finish;
  end

endmodule
