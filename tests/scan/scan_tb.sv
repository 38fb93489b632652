// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  `include "scan_lengths.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int c = 0; c < CHAINS; c++) longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = PATTERN + LONGEST;
  localparam real HALF_PERIOD = 2.5;
  localparam real PCLK_OFFSET = 1.3;
  localparam int REPORTED = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int checked [CHAINS];
  int wrong [CHAINS];
  bit done [CHAINS];

  // Shift both clocks at 200 MHz, pclk a little behind clk
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

`ifdef SCAN_TOP
  imd3cal dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .tx_valid    (1'b0),
    .tx_data     (64'd0),
    .coef_valid  (),
    .coef_last   (),
    .coef_addr   (),
    .coef_data   (),
    .obs_valid   (1'b0),
    .obs_data    (64'd0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  cal_bank dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .bank_id     (3'd0),
    .wr_en       (1'b0),
    .wr_addr     (9'd0),
    .wr_ref      (64'd0),
    .wr_obs      (64'd0),
    .rd_valid    (1'b0),
    .rd_clear    (1'b0),
    .rd_ref_addr (9'd0),
    .rd_obs_addr (10'd0),
    .rd_rot      (4'd0),
    .rd_half     (1'b0),
    .obs_data    (),
    .obs_valid   (),
    .xb_data     (64'd0),
    .xb_valid    (2'd0),
    .tap_in      (28'd0),
    .tap_out     (),
    .acc_sel     (5'd0),
    .acc_out     (),
    .cfg_valid   (1'b0),
    .cfg_addr    (3'd0),
    .cfg_data    (32'd0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Shift a pattern longer than the chain through each chain and check every
  // bit at its output. A bit leaves the chain CHAIN_LENGTH rising edges after
  // it enters, inverted once for each flop and inverter on the way.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire chain_clk = CHAIN_ON_PCLK[c] ? pclk : clk;
    bit pattern [PATTERN];

    initial begin
      int unsigned seed;
      int unsigned state;
      logic expected;

      // Draw the pattern from a xorshift generator of the chain's own
      if (!$value$plusargs("seed=%d", seed)) seed = 0;
      state = 32'h9e3779b9 ^ (c * 32'h85ebca6b) ^ seed;
      for (int p = 0; p < PATTERN; p++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[p] = state[7];
      end

      scan_in[c] = pattern[0];
      for (int k = 1; k <= CYCLES; k++) begin
        @(negedge chain_clk);
        if (k >= CHAIN_LENGTH[c] && k - CHAIN_LENGTH[c] < PATTERN) begin
          expected = pattern[k - CHAIN_LENGTH[c]] ^ CHAIN_INVERTS[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (wrong[c] <= REPORTED)
              $display("scan: chain %0d, edge %0d: scan_out is %b, expected %b (pattern bit %0d)",
                       c, k, scan_out[c], expected, k - CHAIN_LENGTH[c]);
          end
        end
        scan_in[c] = k < PATTERN ? pattern[k] : 1'b0;
      end
      done[c] = 1'b1;
    end
  end

  // Report progress, then the verdict of each chain
  initial begin
    int passed;
    int failed;
    int total_checked;
    int total_wrong;
    $display("scan: %0d chains, longest %0d flops, pattern %0d bits, %0d edges at 200 MHz",
             CHAINS, LONGEST, PATTERN, CYCLES);
    for (int k = 1000; k < CYCLES; k += 1000) begin
      repeat (1000) @(posedge clk);
      total_checked = 0;
      total_wrong = 0;
      for (int c = 0; c < CHAINS; c++) begin
        total_checked += checked[c];
        total_wrong += wrong[c];
      end
      $display("scan: edge %0d of %0d, %0d bits checked, %0d wrong", k, CYCLES, total_checked, total_wrong);
    end
    for (int c = 0; c < CHAINS; c++) wait (done[c]);

    passed = 0;
    failed = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0 && checked[c] == PATTERN) begin
        passed++;
        $display("scan: chain %0d PASS, %0d flops, %0d bits checked", c, CHAIN_LENGTH[c], checked[c]);
      end else begin
        failed++;
        $display("scan: chain %0d FAIL, %0d flops, %0d of %0d bits wrong", c, CHAIN_LENGTH[c], wrong[c], checked[c]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) begin
      $display("scan: FAIL");
      $fatal(1, "scan: %0d chains failed", failed);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
