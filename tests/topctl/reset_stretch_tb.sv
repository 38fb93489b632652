// Core reset stretch unit test

`timescale 1ps/1ps

module reset_stretch_tb;

  import imd3cal_pkg::*;

`include "top_harness.svh"

  logic [BANKS-1:0] root_open;
  logic [BANKS-1:0] lane_open;
  logic [BANKS-1:0] write_open;
  logic [BANKS-1:0] bank_reset;
  int               lane_edges [BANKS];
  int               write_edges [BANKS];
  longint           release_cycle [BANKS];
  bit               reset_seen [BANKS];
  longint           pulse_cycle;
  longint           rise_cycle;
  longint           ready_fall;
  longint           ready_rise;
  longint           run_rise;
  bit               counting = 0;

  // Gate latches and bank resets, as the next rising edge will see them
  assign root_open[0] = dut.u_gate_control.g_bank[0].u_gate.u_icg.enable_latch;
  assign root_open[1] = dut.u_gate_control.g_bank[1].u_gate.u_icg.enable_latch;
  assign root_open[2] = dut.u_gate_control.g_bank[2].u_gate.u_icg.enable_latch;
  assign root_open[3] = dut.u_gate_control.g_bank[3].u_gate.u_icg.enable_latch;
  assign root_open[4] = dut.u_gate_control.g_bank[4].u_gate.u_icg.enable_latch;
  assign root_open[5] = dut.u_gate_control.g_bank[5].u_gate.u_icg.enable_latch;
  assign lane_open = {dut.u_bank5.u_lane_gate.u_icg.enable_latch, dut.u_bank4.u_lane_gate.u_icg.enable_latch,
                      dut.u_bank3.u_lane_gate.u_icg.enable_latch, dut.u_bank2.u_lane_gate.u_icg.enable_latch,
                      dut.u_bank1.u_lane_gate.u_icg.enable_latch, dut.u_bank0.u_lane_gate.u_icg.enable_latch};
  assign write_open = {dut.u_bank5.u_write_gate.u_icg.enable_latch, dut.u_bank4.u_write_gate.u_icg.enable_latch,
                       dut.u_bank3.u_write_gate.u_icg.enable_latch, dut.u_bank2.u_write_gate.u_icg.enable_latch,
                       dut.u_bank1.u_write_gate.u_icg.enable_latch, dut.u_bank0.u_write_gate.u_icg.enable_latch};
  assign bank_reset = ~{dut.u_bank5.rst_q, dut.u_bank4.rst_q, dut.u_bank3.rst_q,
                        dut.u_bank2.rst_q, dut.u_bank1.rst_q, dut.u_bank0.rst_q};

  // Count gated edges that find the reset at the bank's registers
  always @(negedge clk) begin
    if (counting) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_reset[b] === 1'b1 && root_open[b] === 1'b1 && lane_open[b] === 1'b1) begin
          lane_edges[b]++;
        end
        if (bank_reset[b] === 1'b1 && root_open[b] === 1'b1 && write_open[b] === 1'b1) begin
          write_edges[b]++;
        end
        if (bank_reset[b] === 1'b1) begin
          reset_seen[b] = 1;
        end
        if (bank_reset[b] === 1'b0 && reset_seen[b] && release_cycle[b] < 0) begin
          release_cycle[b] = cycle;
        end
      end
      if (dut.core_ready === 1'b0 && ready_fall < 0) begin
        ready_fall = cycle;
      end
      if (dut.core_ready === 1'b1 && ready_fall >= 0 && ready_rise < 0) begin
        ready_rise = cycle;
      end
      if (dut.run_rst_n === 1'b1 && ready_fall >= 0 && run_rise < 0) begin
        run_rise = cycle;
      end
    end
  end

  task automatic expect_idle(input int cycles, input string when);
    repeat (cycles) begin
      @(negedge clk);
      if (root_open !== '0 || dut.lag_clk === 1'bx) begin
        fail($sformatf("%s: root gates open (%b)", when, root_open));
        break;
      end
    end
  endtask

  // Pulse rst_n low across exactly one rising edge of clk
  task automatic pulse_reset(input string when);
    $display("reset_stretch_tb: one-cycle pulse %s", when);
    for (int b = 0; b < BANKS; b++) begin
      lane_edges[b] = 0;
      write_edges[b] = 0;
      release_cycle[b] = -1;
      reset_seen[b] = 0;
    end
    ready_fall = -1;
    ready_rise = -1;
    run_rise = -1;
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    pulse_cycle = cycle;
    counting = 1;
    @(posedge clk);
    #100;
    rst_n = 1'b1;
    rise_cycle = cycle;
    repeat (80) @(posedge clk);
    counting = 0;
  endtask

  task automatic check_pulse(input string when);
    for (int b = 0; b < BANKS; b++) begin
      check(lane_edges[b] >= 2, $sformatf("%s: bank %0d lane gate gave %0d edges in reset", when, b, lane_edges[b]));
      check(write_edges[b] >= 2, $sformatf("%s: bank %0d write gate gave %0d edges in reset", when, b, write_edges[b]));
      check(release_cycle[b] >= 0 && release_cycle[b] == release_cycle[0], $sformatf("%s: bank %0d left reset at %0d, bank 0 at %0d",
                                                          when, b, release_cycle[b], release_cycle[0]));
    end
    check(ready_fall >= 0 && ready_rise - ready_fall >= 30,
          $sformatf("%s: core ready low for %0d cycles", when, ready_rise - ready_fall));
    check(run_rise >= 0 && run_rise - rise_cycle <= 64,
          $sformatf("%s: core left reset %0d cycles after rst_n rose", when, run_rise - rise_cycle));
    check(run_rise - release_cycle[0] >= 8,
          $sformatf("%s: core left reset %0d cycles after the banks", when, run_rise - release_cycle[0]));
    $display("reset_stretch_tb: %s: lane edges %0d, write edges %0d, banks released %0d and core %0d cycles after rst_n rose, core ready low %0d cycles",
             when, lane_edges[0], write_edges[0], release_cycle[0] - rise_cycle, run_rise - rise_cycle, ready_rise - ready_fall);
  endtask

  // Every bank pipeline flag must be back at its idle value
  task automatic check_banks_idle(input string when);
    check(dut.u_bank0.read_pipe === '0 && dut.u_bank5.read_pipe === '0, $sformatf("%s: read flags left", when));
    check(dut.u_bank0.clear_pipe === '0 && dut.u_bank5.clear_pipe === '0, $sformatf("%s: clear flags left", when));
    check(dut.bank_obs_valid === '0, $sformatf("%s: observation valid flags left", when));
    check(dut.xb_valid === '0, $sformatf("%s: crossbar valid flags left", when));
    check(dut.wr_en === '0, $sformatf("%s: write enables left", when));
    check(dut.u_bank0.g_lane[0].u_lane.valid_pipe === '0 && dut.u_bank3.g_lane[LANES-1].u_lane.valid_pipe === '0,
          $sformatf("%s: lane flags left", when));
    check({coef_valid, coef_last, coef_addr, coef_data} === '0, $sformatf("%s: coefficient port not idle", when));
  endtask

  // Run the streams with both valids high
  initial begin
    forever begin
      @(posedge clk);
      #100;
      tx_data = {$urandom, $urandom};
      obs_data = {$urandom, $urandom};
    end
  end

  initial begin
    $display("reset_stretch_tb: %0d lane(s)", LANES);
    power_up();
    expect_idle(40, "after power-up");

    pulse_reset("with every gate closed");
    check_pulse("idle");
    check_banks_idle("idle");
    expect_idle(40, "after the idle pulse");

    $display("reset_stretch_tb: iteration under way");
    apb_write(12'h004, 32'h0000_0003);
    tx_valid = 1'b1;
    obs_valid = 1'b1;
    wait (dut.u_controller.state == 4);
    repeat (100) @(posedge clk);
    pulse_reset("in mid-correlation");
    check_pulse("mid-correlation");
    check_banks_idle("mid-correlation");
    expect_idle(40, "after the mid-correlation pulse");

    apb_write(12'h004, 32'h0000_0003);
    wait (dut.u_controller.state == 2);
    repeat (500) @(posedge clk);
    pulse_reset("in mid-capture");
    check_pulse("mid-capture");
    check_banks_idle("mid-capture");
    expect_idle(40, "after the mid-capture pulse");

    if (errors == 0) begin
      $display("reset_stretch_tb: PASS");
    end else begin
      $display("reset_stretch_tb: FAIL, %0d error(s)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("reset_stretch_tb: time-out");
    $finish;
  end

endmodule
