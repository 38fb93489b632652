// Lag search four-way maximum bench

module tb_lag_search_max4;

  localparam int CASES = 3000;

  logic [47:0] mag_in;
  logic [15:0] idx_in;
  logic [11:0] mag_out;
  logic [5:0]  idx_out;

  logic [63:0] stim [CASES];
  logic [19:0] expect_mem [CASES];
  string folder;
  int errors = 0;

  lag_search_max4 #(
    .MAG_W (12),
    .IDX_W (4)
  ) dut (
    .mag_in  (mag_in),
    .idx_in  (idx_in),
    .mag_out (mag_out),
    .idx_out (idx_out)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_lag_search_max4: +vectors=FOLDER is missing");
    end
    $readmemh({folder, "/max4_stim.hex"}, stim);
    $readmemh({folder, "/max4_expect.hex"}, expect_mem);
    if ($isunknown(stim[CASES-1]) || $isunknown(expect_mem[CASES-1])) begin
      $fatal(1, "tb_lag_search_max4: vector files are short");
    end

    // Apply each set and compare the winner
    for (int n = 0; n < CASES; n++) begin
      {mag_in, idx_in} = stim[n];
      #1;
      if ({mag_out, idx_out} !== expect_mem[n][17:0]) begin
        errors++;
        $error("tb_lag_search_max4: case %0d: got %03h from %0d, expected %03h from %0d",
               n, mag_out, idx_out, expect_mem[n][17:6], expect_mem[n][5:0]);
      end
      if (n % 1000 == 999) begin
        $display("tb_lag_search_max4: %0d cases, %0d errors", n + 1, errors);
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_lag_search_max4: FAIL, %0d mismatches", errors);
    end
    $display("tb_lag_search_max4: PASS, %0d cases", CASES);
    $finish;
  end

endmodule
