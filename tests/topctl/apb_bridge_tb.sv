// APB bridge and register unit test

`timescale 1ps/1ps

module apb_bridge_tb;

  import imd3cal_pkg::*;

`include "top_harness.svh"

  localparam logic [31:0] ID_VALUE = {16'h1D3C, 4'h0, 4'(LANES), 4'h2, 4'h6};

  logic [31:0] rdata;
  logic        err;
  int          count_before;
  time         setup_time;
  bit          watch_preset = 0;
  time         pready_time = 0;
  logic        ack_last = 1'b0;
  logic        req_sync_last = 1'b0;
  logic [32:0] answer_last = '0;

  // Outside pready, the read data and error must be zero
  always @(negedge pclk) begin
    if (presetn && apb_pready === 1'b0 && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0)) begin
      fail("prdata or pslverr not zero outside pready");
    end
  end

  // While presetn is asserted, pready must stay low once the synchronizer has taken it
  always @(negedge pclk) begin
    if (watch_preset && apb_pready !== 1'b0) begin
      fail("pready high while presetn is asserted");
    end
  end

  // The clk side keeps ack and the answer words until the request falls,
  // through the core reset too, because the bridge may be taking them.
  always @(negedge clk) begin
    if (ack_last === 1'b1 && dut.u_registers.ack === 1'b0 && req_sync_last === 1'b1) begin
      fail($sformatf("ack fell at clk cycle %0d while the request was still up", cycle));
    end
    if (ack_last === 1'b1 && dut.u_registers.ack === 1'b1 && req_sync_last === 1'b1
        && {dut.u_registers.ack_err, dut.u_registers.ack_rdata} !== answer_last) begin
      fail($sformatf("answer changed at clk cycle %0d while ack and the request were up", cycle));
    end
    ack_last = dut.u_registers.ack;
    req_sync_last = dut.u_registers.req_sync;
    answer_last = {dut.u_registers.ack_err, dut.u_registers.ack_rdata};
  end

  always @(negedge pclk) begin
    if (apb_pready === 1'b1) begin
      pready_time = $time;
    end
  end

  // Assert rst_n at offsets from the SETUP of an access, across the crossing
  // of its answer. LAG holds 0x29 before each read, so an OKAY read must
  // return it, and an unmapped word must be refused at every offset.
  task automatic answer_sweep(input logic write, input logic [11:0] addr);
    string what;
    logic [31:0] data;
    logic        refused;
    time         setup;
    time         fall;
    int          points;
    int          refused_count;
    int          answered_count;
    int          before_count;
    what = $sformatf("%s 0x%03x", write ? "write to" : "read of", addr);
    points = 0;
    refused_count = 0;
    answered_count = 0;
    before_count = 0;
    for (int offset = 8000; offset <= 36000; offset += 250) begin
      if (!(write && addr == 12'h014)) begin
        apb_write(12'h014, 32'h0000_0029);
      end
      @(negedge pclk);
      #100;
      setup = $time;
      fork
        apb_access(write, addr, 32'h0000_0029, 4'hF, data, refused);
        begin
          #(offset);
          rst_n = 1'b0;
          fall = $time;
        end
      join
      points++;

      // sort the outcome, then judge it
      if (fall > pready_time) begin
        before_count++;
      end else if (refused) begin
        refused_count++;
      end else begin
        answered_count++;
      end
      check(!(refused === 1'b1 && data !== 32'd0),
            $sformatf("%s refused with data 0x%08x, rst_n %0d ps after SETUP", what, data, fall - setup));
      check(refused === 1'b1 || fall - setup > 10000,
            $sformatf("%s answered OKAY though rst_n fell %0d ps after SETUP", what, fall - setup));
      check(refused === 1'b1 || addr == 12'h014,
            $sformatf("%s answered OKAY, rst_n %0d ps after SETUP", what, fall - setup));
      check(refused === 1'b1 || write || addr != 12'h014 || data === 32'h0000_0029,
            $sformatf("%s answered OKAY with 0x%08x, rst_n %0d ps after SETUP, expected 0x00000029", what, data,
                      fall - setup));

      // release, and the register reads its reset value
      repeat (16) @(posedge clk);
      rst_n = 1'b1;
      wait (dut.core_ready === 1'b1);
      repeat (4) @(posedge pclk);
      #100;
      apb_expect(12'h014, 32'd0);
    end
    $display("apb_bridge_tb: answer sweep, %s: %0d points from 8 to 36 ns after SETUP, %0d refused, %0d answered across the fall, %0d done before it",
             what, points, refused_count, answered_count, before_count);
    check(refused_count > 0 && before_count > 0, $sformatf("the sweep of the %s did not span its answer", what));
  endtask

  initial begin
    $display("apb_bridge_tb: %0d lane(s)", LANES);
    power_up();

    $display("apb_bridge_tb: reset values");
    apb_expect(12'h000, ID_VALUE);
    apb_expect(12'h004, 32'd0);
    apb_expect(12'h018, 32'h0000_0800);
    apb_expect(12'h020, 32'h0000_1E12);
    apb_expect(12'h048, 32'h0030_0000);
    apb_expect(12'h080, 32'h0000_4000);
    apb_expect(12'h0C0, 32'd0);

    $display("apb_bridge_tb: byte strobes");
    apb_write(12'h048, 32'h00AB_CD00, 4'b0010);
    apb_expect(12'h048, 32'h0030_CD00);
    apb_write(12'h020, 32'hFFFF_2A3F, 4'b0001);
    apb_expect(12'h020, 32'h0000_1E3F);
    apb_write(12'h094, 32'h1234_5678, 4'b1001);
    apb_expect(12'h094, 32'h1200_0078);

    $display("apb_bridge_tb: errors and read-only registers");
    apb_read(12'h034, rdata, 1'b1);
    check(rdata === 32'd0, "unmapped read returned data");
    apb_expect(12'h030, 32'd0);
    apb_write(12'h0C4, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'h3FC, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'h008, 32'hFFFF_FFFF);
    apb_expect(12'h008, 32'd0);
    apb_write(12'h000, 32'd0);
    apb_expect(12'h000, ID_VALUE);
    apb_write(12'h004, 32'h0000_0001);
    apb_write(12'h094, 32'hDEAD_BEEF, 4'hF, 1'b1);
    apb_expect(12'h094, 32'h1200_0078);
    apb_write(12'h004, 32'h0000_0000);
    apb_write(12'h094, 32'hDEAD_BEEF);
    apb_expect(12'h094, 32'hDEAD_BEEF);

    $display("apb_bridge_tb: select held across back-to-back transfers");
    count_before = pready_count;
    burst_count = 0;
    apb_access(1'b1, 12'h004, 32'h0000_0100, 4'b0010, rdata, err, 1);
    check(err === 1'b0, "APPLY refused while idle");
    apb_access(1'b0, 12'h024, 32'd0, 4'd0, rdata, err, 1);
    apb_access(1'b0, 12'h000, 32'd0, 4'd0, rdata, err);
    check(rdata === ID_VALUE, "third back-to-back transfer read the wrong data");
    repeat (200) @(posedge clk);
    check(pready_count - count_before == 3, $sformatf("%0d completions for 3 transfers", pready_count - count_before));
    check(burst_count == 1, $sformatf("%0d coefficient bursts for one APPLY", burst_count));

    $display("apb_bridge_tb: core reset while an access crosses");
    fork
      begin
        apb_access(1'b1, 12'h014, 32'h0000_002A, 4'hF, rdata, err);
      end
      begin
        @(posedge dut.req);
        rst_n = 1'b0;
      end
    join
    check(err === 1'b1, "access crossing at core reset completed without pslverr");

    $display("apb_bridge_tb: access while the core is in reset");
    repeat (3) @(posedge pclk);
    #100;
    setup_time = $time;
    apb_read(12'h000, rdata, 1'b1);
    check(rdata === 32'd0, "read in core reset returned data");
    check($time - setup_time <= 3 * 5000 + 100, $sformatf("error answer took %0t", $time - setup_time));
    apb_write(12'h014, 32'h0000_0011, 4'hF, 1'b1);

    $display("apb_bridge_tb: first access after the stretch");
    rst_n = 1'b1;
    wait (dut.core_ready === 1'b1);
    repeat (4) @(posedge pclk);
    #100;
    apb_expect(12'h014, 32'd0);
    apb_write(12'h014, 32'h0000_0015);
    apb_expect(12'h014, 32'h0000_0015);
    apb_expect(12'h094, 32'd0);

    $display("apb_bridge_tb: APB reset while an access crosses");
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    @(posedge dut.req);
    #10;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(posedge pclk);
    watch_preset = 1;
    repeat (6) @(posedge pclk);
    #100;
    watch_preset = 0;

    $display("apb_bridge_tb: transfers in the first cycle after the APB reset");
    presetn = 1'b1;
    apb_write(12'h014, 32'h0000_0009);
    apb_expect(12'h014, 32'h0000_0009);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #100;
    presetn = 1'b1;
    apb_expect(12'h000, ID_VALUE);

    $display("apb_bridge_tb: core reset across the answer of an access");
    answer_sweep(1'b0, 12'h014);
    answer_sweep(1'b0, 12'h034);
    answer_sweep(1'b1, 12'h014);
    answer_sweep(1'b1, 12'h034);

    if (errors == 0) begin
      $display("apb_bridge_tb: PASS");
    end else begin
      $display("apb_bridge_tb: FAIL, %0d error(s)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("apb_bridge_tb: time-out");
    $finish;
  end

endmodule
