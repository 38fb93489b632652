// Smoke run of the whole top with its banks

`timescale 1ps/1ps

module top_smoke_tb;

  import imd3cal_pkg::*;

`include "top_harness.svh"

  localparam int LIMIT = 3172 + READ_CYCLES;

  logic [63:0] tx_words [CAPTURE_WORDS];
  logic [63:0] obs_words [CAPTURE_WORDS];
  logic [31:0] thresholds [7];
  logic [31:0] coefs [COEFS];
  logic [31:0] expected [4][COEFS];
  logic [31:0] lag_values [4];
  logic [31:0] saturated [1];
  string       folder;

  // Stream source: junk words, or capture word vector_index
  bit          sending_vector = 0;
  bit          restart_after_last = 0;
  bit          drop_obs = 0;
  bit          streams_on = 0;
  int          vector_index = 0;
  longint      word0_cycle [3];
  int          captures_sent = 0;

  // Coefficient monitor
  int          set_index = 0;
  int          write_index = 0;
  bit          seen_last = 0;
  bit          reset_seen = 0;
  logic [31:0] last_set [COEFS];
  longint      commit_cycle;
  longint      clear_cycle;
  longint      last_cycle;

  always @(negedge dut.enable) clear_cycle = cycle;
  int          apply_writes = 0;

  logic [31:0] rdata;

  // Root gate monitor
  logic [BANKS-1:0] root_open;
  logic [BANKS-1:0] root_was_open = '0;
  int               open_run [BANKS];
  int               first_writes = 0;

  assign root_open = {dut.u_gate_control.g_bank[5].u_gate.u_icg.enable_latch,
                      dut.u_gate_control.g_bank[4].u_gate.u_icg.enable_latch,
                      dut.u_gate_control.g_bank[3].u_gate.u_icg.enable_latch,
                      dut.u_gate_control.g_bank[2].u_gate.u_icg.enable_latch,
                      dut.u_gate_control.g_bank[1].u_gate.u_icg.enable_latch,
                      dut.u_gate_control.g_bank[0].u_gate.u_icg.enable_latch};

  // A write must find its bank's clock running for the two edges before it
  always @(negedge clk) begin
    if (reset_seen && dut.run_rst_n === 1'b1) begin
      for (int b = 0; b < BANKS; b++) begin
        open_run[b] = (root_open[b] === 1'b1) ? open_run[b] + 1 : 0;
        if (dut.wr_en[b] === 1'b1) begin
          check(open_run[b] >= 3, $sformatf("bank %0d takes a write with its clock running for %0d edge(s)", b, open_run[b] - 1));
          if (open_run[b] == 3) begin
            first_writes++;
          end
        end
      end
    end
  end

  // A root gate must close only on drained banks
  always @(negedge clk) begin
    if (root_was_open[0] && root_open[0] === 1'b0) begin
      check(dut.u_bank0.read_pipe === '0 && dut.u_bank0.clear_pipe === '0 && dut.u_bank0.wr_en_q === 1'b0 &&
            dut.u_bank0.lane_busy === '0 && dut.u_bank0.obs_valid === '0 && dut.u_bank0.tap_out[27] === 1'b0,
            "bank 0 gated off before its pipelines drained");
    end
    if (root_was_open[5] && root_open[5] === 1'b0) begin
      check(dut.u_bank5.read_pipe === '0 && dut.u_bank5.clear_pipe === '0 && dut.u_bank5.wr_en_q === 1'b0 &&
            dut.u_bank5.lane_busy === '0 && dut.u_bank5.obs_valid === '0 && dut.u_bank5.tap_out[27] === 1'b0,
            "bank 5 gated off before its pipelines drained");
    end
    root_was_open = root_open;
  end

  always @(negedge clk) begin
    if (!reset_seen) begin
      reset_seen = dut.run_rst_n === 1'b0;
    end else if (coef_valid === 1'b1) begin
      check(coef_addr === 5'(write_index), $sformatf("set %0d: write %0d has address %0d", set_index, write_index, coef_addr));
      check(coef_last === (write_index == COEFS - 1), $sformatf("set %0d: coef_last %b on write %0d", set_index, coef_last, write_index));
      if (set_index < 4) begin
        check(coef_data === expected[set_index][write_index],
              $sformatf("set %0d: coefficient %0d is 0x%08x, expected 0x%08x", set_index, write_index, coef_data, expected[set_index][write_index]));
      end
      apply_writes++;
      last_set[write_index] = coef_data;
      if (write_index == COEFS - 1) begin
        $display("top_smoke_tb: set %0d sent at cycle %0d", set_index, cycle);
        last_cycle = cycle;
        write_index = 0;
        set_index++;
        seen_last = 1;
      end else begin
        write_index++;
      end
    end else begin
      check({coef_last, coef_addr, coef_data} === '0, "coefficient port not zero between writes");
    end
  end

  // Present word 0 in the cycle after coef_last, as the interface allows
  always @(posedge clk) begin
    #100;
    if (seen_last && restart_after_last) begin
      seen_last = 0;
      sending_vector = 1;
      vector_index = 0;
    end else begin
      seen_last = 0;
    end
    if (sending_vector && vector_index == 0) begin
      word0_cycle[captures_sent] = cycle;
      captures_sent++;
    end
    tx_valid = streams_on;
    obs_valid = streams_on && !drop_obs;
    if (sending_vector) begin
      tx_data = tx_words[vector_index];
      obs_data = obs_words[vector_index];
      vector_index++;
      if (vector_index == CAPTURE_WORDS) begin
        sending_vector = 0;
      end
    end else begin
      tx_data = {$urandom, $urandom};
      obs_data = {$urandom, $urandom};
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "top_smoke_tb: +vectors=DIR is required");
    end
    $readmemh({folder, "/tx.hex"}, tx_words);
    $readmemh({folder, "/obs.hex"}, obs_words);
    $readmemh({folder, "/thresh.hex"}, thresholds);
    $readmemh({folder, "/coef0.hex"}, coefs);
    $readmemh({folder, "/coef0.hex"}, expected[0]);
    $readmemh({folder, "/expect1.hex"}, expected[1]);
    $readmemh({folder, "/expect2.hex"}, expected[2]);
    $readmemh({folder, "/expect3.hex"}, expected[3]);
    $readmemh({folder, "/lag.hex"}, lag_values);
    $readmemh({folder, "/saturated.hex"}, saturated);
    if (tx_words[CAPTURE_WORDS-1] === 'x || expected[3][COEFS-1] === 'x) begin
      $fatal(1, "top_smoke_tb: vectors in %s are incomplete", folder);
    end

    $display("top_smoke_tb: %0d lane(s), vectors from %s", LANES, folder);
    power_up();

    $display("top_smoke_tb: programming thresholds, set, lag and steps");
    for (int k = 0; k < 7; k++) begin
      apb_write(12'h040 + 12'(4 * k), thresholds[k]);
    end
    for (int k = 0; k < COEFS; k++) begin
      apb_write(12'h080 + 12'(4 * k), coefs[k]);
    end
    apb_write(12'h014, 32'd5);
    apb_write(12'h020, 32'h0000_1C10);
    apb_write(12'h010, 32'h0000_0003);
    apb_write(12'h004, 32'h0000_0007);

    $display("top_smoke_tb: abandoning a first capture");
    @(posedge clk);
    streams_on = 1;
    repeat (50) @(posedge clk);
    drop_obs = 1;
    @(posedge clk);
    drop_obs = 0;
    streams_on = 0;
    repeat (10) @(posedge clk);
    check(dut.u_controller.state == 1, "engine not waiting for valids after the abandonment");

    $display("top_smoke_tb: APPLY while waiting for valids, with valids raised during the burst");
    restart_after_last = 1;
    fork
      apb_write(12'h004, 32'h0000_0107);
      begin
        wait (coef_valid === 1'b1);
        streams_on = 1;
      end
    join

    $display("top_smoke_tb: two iterations with automatic apply");
    wait (set_index == 3);
    apb_write(12'h004, 32'h0000_0005);
    apb_expect(12'h01C, lag_values[2]);
    apb_expect(12'h02C, lag_values[3]);

    $display("top_smoke_tb: third iteration held for APPLY");
    wait (captures_sent == 3 && !sending_vector);
    restart_after_last = 0;
    wait (dut.u_controller.apply_pending === 1'b1);
    repeat (400) @(posedge clk);
    check(set_index == 3, "a set was sent without APPLY");
    check(dut.u_gate_control.bank_enable === '0 && dut.u_gate_control.lag_enable === 1'b0 &&
          dut.u_gate_control.corr_enable === 1'b0, "clocks still enabled while the engine holds for APPLY");
    apb_expect(12'h008, 32'h0000_0002);
    apb_write(12'h004, 32'h0000_0105);
    wait (set_index == 4);
    repeat (20) @(posedge clk);
    apb_read(12'h008, rdata);
    check(rdata[2:1] === 2'b00, $sformatf("status 0x%08x after the APPLY burst", rdata));
    apb_write(12'h004, 32'h0000_0000);
    streams_on = 0;

    for (int k = 0; k < COEFS; k++) begin
      apb_expect(12'h080 + 12'(4 * k), expected[3][k]);
    end

    $display("top_smoke_tb: enable cleared in mid-correlation");
    streams_on = 1;
    apb_write(12'h004, 32'h0000_0003);
    wait (dut.u_controller.state == 4);
    repeat (100) @(posedge clk);
    apb_write(12'h004, 32'h0000_0000);
    repeat (300) @(posedge clk);
    check(set_index == 4 && dut.u_controller.state == 0, "an aborted iteration sent a set or did not stop");
    check(dut.u_gate_control.bank_enable === '0, "bank clocks still enabled after the abort");
    apb_expect(12'h024, 32'd3);

    $display("top_smoke_tb: enable cleared after the commit");
    apb_write(12'h004, 32'h0000_0003);
    wait (dut.u_controller.state == 6);
    repeat (18) @(posedge clk);
    fork
      apb_write(12'h004, 32'h0000_0000);
      begin
        wait (dut.commit === 1'b1);
        commit_cycle = cycle;
      end
    join
    wait (set_index == 5);
    $display("top_smoke_tb: commit at cycle %0d, enable cleared at %0d, last write at %0d", commit_cycle, clear_cycle, last_cycle);
    check(clear_cycle > commit_cycle && clear_cycle < last_cycle, "enable was not cleared during the burst");
    streams_on = 0;
    repeat (40) @(posedge clk);
    check(dut.u_controller.state == 0, "engine not idle after the last burst");
    apb_expect(12'h024, 32'd4);
    apb_write(12'h024, 32'd0);
    for (int k = 0; k < COEFS; k++) begin
      apb_expect(12'h080 + 12'(4 * k), last_set[k]);
    end

    $display("top_smoke_tb: counts, results and interrupt");
    apb_expect(12'h024, 32'd4);
    apb_expect(12'h028, 32'd1);
    apb_expect(12'h030, saturated[0]);
    apb_expect(12'h00C, saturated[0] != 0 ? 32'h0000_0007 : 32'h0000_0003);
    check(irq === 1'b1, "irq low with both status bits set and enabled");
    apb_write(12'h00C, 32'h0000_0007);
    apb_write(12'h030, 32'h0001_FFFF);
    apb_expect(12'h030, 32'd0);
    repeat (4) @(posedge pclk);
    check(irq === 1'b0, "irq still high four pclk cycles after the status was cleared");
    for (int k = 1; k < 3; k++) begin
      $display("top_smoke_tb: word 0 to word 0: %0d cycles, %0d beyond %0d + %0d (limit %0d)",
               word0_cycle[k] - word0_cycle[k-1], word0_cycle[k] - word0_cycle[k-1] - CAPTURE_WORDS - READ_CYCLES,
               CAPTURE_WORDS, READ_CYCLES, LIMIT);
    end
    check(word0_cycle[1] - word0_cycle[0] <= LIMIT, "iteration longer than the limit");

    repeat (40) @(posedge clk);
    check(dut.u_gate_control.bank_enable === '0, "bank clocks still enabled after the engine was disabled");
    $display("top_smoke_tb: %0d write(s) found their bank clock started exactly two edges before", first_writes);
    check(first_writes >= 2, "no write at a bank clock start was checked");

    if (errors == 0) begin
      $display("top_smoke_tb: PASS");
    end else begin
      $display("top_smoke_tb: FAIL, %0d error(s)", errors);
    end
    $finish;
  end

  initial begin
    #80us;
    $error("top_smoke_tb: time-out");
    $finish;
  end

endmodule
