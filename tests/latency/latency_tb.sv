// Observation read latency bench

`timescale 1ns/1ps

module latency_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LAG = 12'h014;
  localparam int WORDS = 3072;
  localparam int TIMEOUT = 9000;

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

  // Give each word samples that name it. I holds the word index from bit 4
  // up, the bits that the lane keeps. Q bit 4 names the half, and Q bit 14
  // tells a sample from the zeros that the lanes hold after reset.
  function automatic logic [63:0] word(input int n);
    logic [15:0] index;
    index = 16'(n) << 4;
    return {16'h4010, index, 16'h4000, index};
  endfunction

  initial begin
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

    // Correlate at lag 0, so that every bank's lanes take its own words
    apb_write(ADDR_LAG, 32'd0);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (10) @(posedge clk);

    // Send one capture
    $display("latency: capture starts at cycle %0d", cycle);
    for (int n = 0; n < WORDS; n++) begin
      tx_valid <= 1'b1;
      obs_valid <= 1'b1;
      tx_data <= word(n);
      obs_data <= word(n);
      @(posedge clk);
    end
    tx_valid <= 1'b0;
    obs_valid <= 1'b0;
    logging = 1'b1;
    $display("latency: capture sent at cycle %0d", cycle);
  end

  // Stop 100 cycles after the last read, or at the time-out
  int reads_seen = 0;
  int quiet = 0;

  always @(negedge clk) begin
    if (logging) begin
      if (|(probes.p_u_read_obs_read0 | probes.p_u_read_obs_read1)) begin
        reads_seen++;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (reads_seen > 0 && quiet > 100) begin
        $display("latency: reads seen in %0d cycles, stop at cycle %0d", reads_seen, cycle);
        $display("latency: DONE");
        $finish;
      end
    end
    if (cycle > TIMEOUT) begin
      $display("latency: FAIL, time-out at cycle %0d with %0d read cycles seen", cycle, reads_seen);
      $finish;
    end
  end

endmodule
