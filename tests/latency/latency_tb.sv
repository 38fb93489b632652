// Observation read latency bench

`timescale 1ns/1ps

module latency_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LAG = 12'h014;
  localparam logic [11:0] ADDR_LAG_USED = 12'h02C;
  localparam int WORDS = 3072;
`ifdef LATENCY_LAGS
  localparam int LAGS = `LATENCY_LAGS;
`else
  localparam int LAGS = 64;
`endif
  localparam int ITERATION_TIMEOUT = 6000;
  localparam int TIMEOUT = 2000 + LAGS * ITERATION_TIMEOUT;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic tx_valid;
  logic [63:0] tx_data;
  logic obs_valid;
  logic [63:0] obs_data;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic coef_valid;
  logic coef_last;
  logic [4:0] coef_addr;
  logic [31:0] coef_data;
  logic irq;
  logic [8:0] scan_out;

  int cycle = 0;
  bit logging = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;
  always @(posedge clk) cycle <= cycle + 1;

  imd3cal dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .coef_valid  (coef_valid),
    .coef_last   (coef_last),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .obs_valid   (obs_valid),
    .obs_data    (obs_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  latency_probes probes ();

  // Write one register, again while the core still answers with an error
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    for (int attempt = 0; attempt < 50; attempt++) begin
      int waited;
      @(posedge pclk);
      apb_paddr <= addr;
      apb_pwdata <= data;
      apb_pwrite <= 1'b1;
      apb_pstrb <= 4'hF;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      @(posedge pclk);
      apb_penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (apb_pready !== 1'b1 && waited < 20);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      if (apb_pready !== 1'b1) begin
        $display("latency: FAIL, APB write to %h not answered", addr);
        $finish;
      end
      if (apb_pslverr === 1'b0) begin
        $display("latency: APB write %h to %h at cycle %0d", data, addr, cycle);
        return;
      end
      repeat (4) @(posedge pclk);
    end
    $display("latency: FAIL, APB write to %h refused 50 times", addr);
    $finish;
  endtask

  // Read one register
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_paddr <= addr;
    apb_pwrite <= 1'b0;
    apb_pstrb <= 4'h0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 20);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("latency: FAIL, APB read of %h not answered without error", addr);
      $finish;
    end
  endtask

  // Give each word samples that name it. I holds the word index from bit 4
  // up, the bits that the lane keeps. Q bit 4 names the half, Q bits 13:8
  // the capture, and Q bit 14 tells a sample from the zeros that the lanes
  // hold after reset and for a half with no partner.
  function automatic logic [63:0] word(input int n, input int capture);
    logic [15:0] index;
    logic [15:0] tag;
    index = 16'(n) << 4;
    tag = 16'(capture % 64) << 8;
    return {16'h4010 | tag, index, 16'h4000 | tag, index};
  endfunction

  // Count the sets sent and the cycles with a read in any bank
  int sets_sent = 0;
  logic reading;

  assign reading = |(probes.p_u_read_low_ok1 | probes.p_u_read_high_ok1
                     | probes.p_u_read_obs_read0 | probes.p_u_read_obs_read1);

  always @(posedge clk) begin
    if (coef_valid === 1'b1 && coef_last === 1'b1) sets_sent <= sets_sent + 1;
  end

  // Wait for the first read of a correlation
  task automatic wait_reads(input int capture, output int first);
    int start;
    start = cycle;
    while (reading !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > ITERATION_TIMEOUT) begin
        $display("latency: FAIL, no read after capture %0d", capture);
        $finish;
      end
    end
    first = cycle;
  endtask

  // Wait until no bank has read for 100 cycles
  task automatic wait_quiet(output int last);
    int quiet;
    quiet = 0;
    last = cycle;
    while (quiet <= 100) begin
      @(negedge clk);
      if (reading === 1'b1) begin
        last = cycle;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  initial begin
    logic [31:0] used;
    int first;
    int last;

    rst_n = 1'b0;
    presetn = 1'b0;
    tx_valid = 1'b0;
    tx_data = '0;
    obs_valid = 1'b0;
    obs_data = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    // Reset both domains and wait out the stretch
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (100) @(posedge clk);
    logging = 1'b1;

    // Run iterations back to back with automatic apply, lag 0 first
    apb_write(ADDR_LAG, 32'd0);
    apb_write(ADDR_CTRL, 32'h3);
    repeat (10) @(posedge clk);

    for (int lag = 0; lag < LAGS; lag++) begin
      // Start each capture after the previous set has been sent
      if (lag > 0) begin
        while (sets_sent < lag) begin
          @(posedge clk);
          if (cycle > TIMEOUT) begin
            $display("latency: FAIL, set %0d not sent by cycle %0d", lag, cycle);
            $finish;
          end
        end
        repeat (4) @(posedge clk);
      end

      // Send one capture
      $display("latency: capture %0d lag %0d starts at cycle %0d", lag, lag, cycle);
      for (int n = 0; n < WORDS; n++) begin
        tx_valid <= 1'b1;
        obs_valid <= 1'b1;
        tx_data <= word(n, lag);
        obs_data <= word(n, lag);
        @(posedge clk);
      end
      tx_valid <= 1'b0;
      obs_valid <= 1'b0;
      $display("latency: capture %0d sent at cycle %0d", lag, cycle);

      // Program the next lag while this correlation reads, since the lag
      // is sampled at the end of each capture
      wait_reads(lag, first);
      if (lag + 1 < LAGS) apb_write(ADDR_LAG, 32'(lag + 1));
      wait_quiet(last);

      // Confirm the lag that the correlation used
      apb_read(ADDR_LAG_USED, used);
      $display("latency: correlation %0d lag %0d used %0d reads from cycle %0d to %0d",
               lag, lag, used[5:0], first, last);
      if (used[5:0] !== 6'(lag)) begin
        $display("latency: FAIL, correlation %0d used lag %0d", lag, used[5:0]);
        $finish;
      end
    end
    $display("latency: %0d correlations, stop at cycle %0d", LAGS, cycle);
    $display("latency: DONE");
    $finish;
  end

  // Stop at the time-out
  always @(negedge clk) begin
    if (cycle > TIMEOUT) begin
      $display("latency: FAIL, time-out at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
