// Reset from an unknown start

`timescale 1ps/1ps

module four_state_tb;

  import imd3cal_pkg::*;

  localparam int RESET_PCLK_CYCLES = 4;
  localparam int READY_LIMIT = 200;
  localparam int IDLE_CYCLES = 300;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        tx_valid = 1'b0;
  logic [63:0] tx_data = 'x;
  logic        obs_valid = 1'b0;
  logic [63:0] obs_data = 'x;
  logic        coef_valid;
  logic        coef_last;
  logic [4:0]  coef_addr;
  logic [31:0] coef_data;
  logic [11:0] apb_paddr = 'x;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0]  apb_pstrb = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [8:0]  scan_out;

  int     errors = 0;
  longint cycle = 0;
  longint last_unknown = -1;
  bit     core_armed = 0;
  bit     apb_armed = 0;
  string  first_unknown = "";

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

  // Count an error and show the first ones
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("four_state: %s", message);
      $error("%s", message);
    end
  endtask

  // Note an unknown control; after arming it is an error
  task automatic look(input bit unknown, input string name, input string value, input bit armed);
    if (unknown) begin
      if (armed) begin
        fail($sformatf("cycle %0d: %s is %s", cycle, name, value));
      end else begin
        last_unknown = cycle;
        if (first_unknown == "") begin
          first_unknown = name;
        end
      end
    end
  endtask

`define LOOK(signal) look($isunknown(signal), `"signal`", $sformatf("%b", signal), core_armed);

`define LOOK_BANK(b) \
  `LOOK(dut.u_bank``b``.rst_n) \
  `LOOK(dut.u_bank``b``.wr_en) \
  `LOOK(dut.u_bank``b``.rd_valid) \
  `LOOK(dut.u_bank``b``.rd_clear) \
  `LOOK(dut.u_bank``b``.cfg_valid) \
  `LOOK(dut.u_bank``b``.u_lane_gate.enable) \
  `LOOK(dut.u_bank``b``.u_lane_gate.test_enable) \
  `LOOK(dut.u_bank``b``.u_write_gate.enable) \
  `LOOK(dut.u_bank``b``.u_write_gate.test_enable) \
  `LOOK(dut.u_bank``b``.u_write_pin_gate.enable) \
  `LOOK(dut.u_bank``b``.u_read_gate.enable) \
  `LOOK(dut.u_bank``b``.u_config_gate.enable) \
  `LOOK(dut.u_bank``b``.u_readout_gate.enable) \
  `LOOK(dut.u_gate_control.g_bank[b].u_gate.enable) \
  `LOOK(dut.u_gate_control.g_bank[b].u_gate.test_enable)

  // Check the core's controls before every rising edge
  always @(negedge clk) begin
    if (rst_n === 1'b0 || core_armed) begin
      `LOOK(coef_valid)
      `LOOK(coef_last)
      `LOOK(scan_out)
      `LOOK(dut.u_gate_control.u_lag_gate.enable)
      `LOOK(dut.u_gate_control.u_lag_gate.test_enable)
      `LOOK(dut.u_gate_control.u_corr_gate.enable)
      `LOOK(dut.u_gate_control.u_corr_gate.test_enable)
      `LOOK(dut.u_registers.u_storage_gate.enable)
      `LOOK(dut.u_writer.u_stage_gate.enable)
      `LOOK_BANK(0)
      `LOOK_BANK(1)
      `LOOK_BANK(2)
      `LOOK_BANK(3)
      `LOOK_BANK(4)
      `LOOK_BANK(5)
    end
  end

  // Check the APB side's outputs before every rising pclk edge
  always @(negedge pclk) begin
    if (apb_armed) begin
      look($isunknown(apb_pready), "apb_pready", $sformatf("%b", apb_pready), 1'b1);
      look($isunknown(apb_pslverr), "apb_pslverr", $sformatf("%b", apb_pslverr), 1'b1);
      look($isunknown(irq), "irq", $sformatf("%b", irq), 1'b1);
    end
  end

  // Read the ID register once the core is out of reset
  task automatic read_id();
    logic [31:0] expected;
    expected = {16'h1D3C, 4'd0, 4'(LANES), 4'd2, 4'(BANKS)};
    @(posedge pclk);
    #100;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    apb_pwrite = 1'b0;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      fail($sformatf("ID read 0x%08x, pslverr %b, expected 0x%08x", apb_prdata, apb_pslverr, expected));
    end else begin
      $display("four_state: ID read 0x%08x", apb_prdata);
    end
    @(posedge pclk);
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
  endtask

  initial begin
    $display("four_state: registers start unknown, both resets low for %0d pclk cycles", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #100;

    // Release both resets; every control must be known from here on
    if (last_unknown < 0) begin
      $display("four_state: no control was seen unknown during the reset");
    end else begin
      $display("four_state: last unknown control during the reset at cycle %0d (first seen: %s)",
               last_unknown, first_unknown);
    end
    core_armed = 1;
    apb_armed = 1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("four_state: resets released at cycle %0d", cycle);

    // Wait for the stretch to end
    fork
      wait (dut.core_ready === 1'b1);
      begin
        repeat (READY_LIMIT) @(posedge clk);
        fail($sformatf("core_ready not high %0d cycles after the release", READY_LIMIT));
      end
    join_any
    disable fork;
    $display("four_state: core ready at cycle %0d", cycle);

    read_id();
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("four_state: checked to cycle %0d", cycle);

    if (errors == 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: %0d errors", errors);
      $display("four_state: FAIL");
      $error("four_state: FAIL");
    end
    $finish;
  end

endmodule
