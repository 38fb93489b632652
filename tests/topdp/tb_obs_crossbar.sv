// Crossbar unit bench

module tb_obs_crossbar;

  localparam int CYCLES = 240;

  logic         clk = 1'b0;
  logic [3:0]   rot;
  logic [383:0] obs_data;
  logic [11:0]  obs_valid;
  logic [383:0] xb_data;
  logic [11:0]  xb_valid;

  logic [399:0] stim [CYCLES];
  logic [399:0] expect_mem [CYCLES];
  string folder;
  int errors = 0;

  obs_crossbar dut (
    .clk       (clk),
    .rot       (rot),
    .obs_data  (obs_data),
    .obs_valid (obs_valid),
    .xb_data   (xb_data),
    .xb_valid  (xb_valid)
  );

  always #339 clk = !clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_obs_crossbar: +vectors=FOLDER is missing");
    end
    $readmemh({folder, "/xbar_stim.hex"}, stim);
    $readmemh({folder, "/xbar_expect.hex"}, expect_mem);
    if ($isunknown(stim[CYCLES-1]) || $isunknown(expect_mem[CYCLES-1])) begin
      $fatal(1, "tb_obs_crossbar: vector files are short");
    end

    // Drive one word a cycle and compare two edges later
    for (int c = 0; c <= CYCLES; c++) begin
      if (c < CYCLES) begin
        {rot, obs_valid, obs_data} = stim[c];
      end
      @(posedge clk);
      #1;
      if (c >= 1) begin
        if ({xb_valid, xb_data} !== expect_mem[c-1][395:0]) begin
          errors++;
          $error("tb_obs_crossbar: cycle %0d rot %0d: got valid %03h, expected %03h",
                 c - 1, stim[c-1][399:396], xb_valid, expect_mem[c-1][395:384]);
        end
      end
      if (c % 60 == 0) begin
        $display("tb_obs_crossbar: cycle %0d, %0d errors", c, errors);
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_obs_crossbar: FAIL, %0d mismatches", errors);
    end
    $display("tb_obs_crossbar: PASS, %0d cycles, every rotation", CYCLES);
    $finish;
  end

endmodule
