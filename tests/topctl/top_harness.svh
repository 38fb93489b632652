// Top harness shared by the top-level unit tests

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        tx_valid = 1'b0;
  logic [63:0] tx_data = '0;
  logic        obs_valid = 1'b0;
  logic [63:0] obs_data = '0;
  logic        coef_valid;
  logic        coef_last;
  logic [4:0]  coef_addr;
  logic [31:0] coef_data;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [8:0]  scan_out;

  int errors = 0;
  int pready_count = 0;
  int burst_count = 0;
  longint unsigned cycle = 0;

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
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Clocks: 678 ps core, 5 ns APB
  always #339 clk = !clk;
  always #2500 pclk = !pclk;

  always @(posedge clk) cycle <= cycle + 1;

  // Count APB completions and coefficient bursts
  always @(negedge pclk) begin
    if (apb_pready === 1'b1) begin
      pready_count++;
    end
  end

  always @(negedge clk) begin
    if (coef_valid === 1'b1 && coef_last === 1'b1) begin
      burst_count++;
    end
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      fail(message);
    end
  endtask

  // One APB transfer; with keep_select the select stays high for the next one
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                            input bit keep_select = 0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'd0;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #100;
    apb_penable = 1'b0;
    if (!keep_select) begin
      apb_psel = 1'b0;
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb = 4'hF,
                           input logic expect_err = 1'b0);
    logic [31:0] rdata;
    logic err;
    apb_access(1'b1, addr, wdata, strb, rdata, err);
    check(err === expect_err, $sformatf("write 0x%03x: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input logic expect_err = 1'b0);
    logic err;
    apb_access(1'b0, addr, 32'd0, 4'd0, rdata, err);
    check(err === expect_err, $sformatf("read 0x%03x: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    check(rdata === expected, $sformatf("read 0x%03x: 0x%08x, expected 0x%08x", addr, rdata, expected));
  endtask

  // Start both domains out of reset and wait for the stretch to end
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (dut.core_ready === 1'b1);
    repeat (4) @(posedge pclk);
    #100;
  endtask
