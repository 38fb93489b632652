// Bank unit testbench

`timescale 1ns / 1ps

module bank_tb;
  import imd3cal_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic [2:0] bank_id;
  logic wr_en;
  logic [8:0] wr_addr;
  logic [63:0] wr_ref;
  logic [63:0] wr_obs;
  logic rd_valid;
  logic rd_clear;
  logic [8:0] rd_ref_addr;
  logic [9:0] rd_obs_addr;
  logic [3:0] rd_rot;
  logic rd_half;
  logic [63:0] obs_data;
  logic [1:0] obs_valid;
  logic [63:0] xb_data;
  logic [1:0] xb_valid;
  logic [TAP_W-1:0] tap_in;
  logic [TAP_W-1:0] tap_out;
  logic [4:0] acc_sel;
  logic [71:0] acc_out;
  logic cfg_valid;
  logic [2:0] cfg_addr;
  logic [31:0] cfg_data;
  logic scan_en;
  logic test_mode;
  logic [BANK_CHAINS-1:0] scan_in;
  logic [BANK_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  cal_bank dut (.*);

  // SRAM accesses and gate windows at every edge
  bank_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .bank_id     (bank_id),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_ref      (wr_ref),
    .wr_obs      (wr_obs),
    .rd_valid    (rd_valid),
    .rd_ref_addr (rd_ref_addr),
    .rd_obs_addr (rd_obs_addr),
    .rd_rot      (rd_rot),
    .cfg_valid   (cfg_valid),
    .acc_sel     (acc_sel),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .lanes_busy  (|dut.lane_busy),
    .ram_clk     ({dut.u_obs1.clk, dut.u_obs0.clk, dut.u_ref1.clk, dut.u_ref0.clk}),
    .ram_ce      ({dut.u_obs1.ce, dut.u_obs0.ce, dut.u_ref1.ce, dut.u_ref0.ce}),
    .ram_we      ({dut.u_obs1.we, dut.u_obs0.we, dut.u_ref1.we, dut.u_ref0.we}),
    .ram_addr    ({dut.u_obs1.addr, dut.u_obs0.addr, dut.u_ref1.addr, dut.u_ref0.addr}),
    .ram_wdata   ({dut.u_obs1.wdata, dut.u_obs0.wdata, dut.u_ref1.wdata, dut.u_ref0.wdata}),
    .gate_clk    ({dut.u_readout_gate.gclk, dut.u_write_pin_gate.gclk, dut.u_read_gate.gclk,
                   dut.u_config_gate.gclk, dut.u_write_gate.gclk, dut.u_lane_gate.gclk})
  );

  // vectors from bank_vectors.py
  logic [63:0] ref_words [512];
  logic [63:0] obs_words [512];
  logic [31:0] cfg_words [8];
  logic [31:0] params [4];
  logic [31:0] reads [1024];
  logic [65:0] obs_expected [1024];
  logic [65:0] xb_words [1024];
  logic [27:0] tap_expected [1024];
  logic [27:0] tap_words [1024];
  logic [71:0] acc_expected [17];

  int bank;
  int cycles;
  int ring_stages;
  int errors = 0;
  int edge_count = 0;
  int start_edge = -1000000;
  int read_stop = 0;
  int taps_seen = 0;
  bit checking = 1'b0;
  logic [27:0] ring [4];

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Count failures by check, and show the first of each check even after
  // the first 20, so that every failing check is named in the log.
  int failures [string];

  task automatic fail(input string what, input string check = "data");
    errors++;
    if (failures.exists(check))
      failures[check]++;
    else
      failures[check] = 1;
    if (errors <= 20 || failures[check] == 1)
      $display("bank_tb: MISMATCH at edge %0d (%s): %s", edge_count, check, what);
  endtask

  // drive xb_data, follow tap_out and check obs_data between edges
  always @(negedge clk) begin
    int c;
    logic [27:0] model_tap;

    // the xb_data pin register loads read cycle c at edge E + 6
    c = edge_count + 1 - 6 - start_edge;
    if (c >= 0 && c < read_stop) begin
      xb_data <= xb_words[c][63:0];
      xb_valid <= xb_words[c][65:64];
    end else begin
      xb_data <= '0;
      xb_valid <= '0;
    end

    // obs_data holds read cycle c from edge E + 3
    c = edge_count - 3 - start_edge;
    if (c >= 0 && c < read_stop) begin
      if ({obs_valid, obs_data} !== obs_expected[c])
        fail($sformatf("obs cycle %0d: %h %h, expected %h", c, obs_valid, obs_data, obs_expected[c]));
    end else if (checking && obs_valid !== 2'b00) begin
      fail($sformatf("obs_valid %b outside a read", obs_valid));
    end

    // The neighbour's tap_out changes in step with ours, so tap_in follows
    // our own tap_out, through the ring registers for bank 0.
    model_tap = '0;
    if (checking && tap_out[27] === 1'b1) begin
      if (taps_seen < cycles) begin
        if (tap_out !== tap_expected[taps_seen])
          fail($sformatf("tap_out %0d: %h, expected %h", taps_seen, tap_out, tap_expected[taps_seen]));
        model_tap = tap_words[taps_seen];
      end
      taps_seen++;
    end else if (checking && tap_out !== '0) begin
      fail($sformatf("tap_out %h without valid", tap_out));
    end
    for (int k = 3; k > 0; k--)
      ring[k] <= ring[k-1];
    ring[0] <= model_tap;
    if (bank == 0 && ring_stages > 0)
      tap_in <= ring[ring_stages - 1];
    else
      tap_in <= model_tap;
  end

  // Drive changing words on the configuration bus whenever cfg_valid is low,
  // which the bank must ignore.
  always @(negedge clk) begin
    if (cfg_valid !== 1'b1) begin
      cfg_addr <= 3'(edge_count * 5 + 3);
      cfg_data <= 32'(edge_count) * 32'h9E37_79B9 ^ 32'h5A5A_C3C3;
    end
  end

  task automatic check_idle_outputs(input string when);
    if (obs_data !== '0 || obs_valid !== '0 || tap_out !== '0 || acc_out !== '0 || scan_out !== '0)
      fail($sformatf("outputs not zero %s: %h %b %h %h %h", when, obs_data, obs_valid, tap_out, acc_out, scan_out));
  endtask

  // clear, then issue the first count read cycles of the schedule
  task automatic issue_reads(input int count);
    @(negedge clk);
    rd_clear = 1'b1;
    @(negedge clk);
    rd_clear = 1'b0;
    taps_seen = 0;
    start_edge = edge_count + 1;
    read_stop = count;
    for (int c = 0; c < count; c++) begin
      rd_valid = 1'b1;
      rd_ref_addr = reads[c][8:0];
      rd_obs_addr = reads[c][19:10];
      rd_half = reads[c][20];
      @(negedge clk);
    end
    rd_valid = 1'b0;
    rd_ref_addr = '0;
    rd_obs_addr = '0;
    rd_half = 1'b0;
  endtask

  // After the drain every gate stays shut, the outputs stay idle and
  // acc_out holds what the readout took at the end of the lanes' work.
  task automatic check_drained(input string when, input int edges);
    int pulses_before [6];
    logic [71:0] held;
    pulses_before = u_monitor.gate_pulses;
    held = acc_out;
    repeat (edges) begin
      @(negedge clk);
      if (obs_data !== '0 || obs_valid !== '0 || tap_out !== '0 || scan_out !== '0)
        fail($sformatf("outputs not idle %s: %h %b %h %h", when, obs_data, obs_valid, tap_out, scan_out), "drain");
      if (acc_out !== held)
        fail($sformatf("acc_out moves %s: %h, held %h", when, acc_out, held), "drain");
    end
    for (int g = 0; g < 6; g++) begin
      if (u_monitor.gate_pulses[g] != pulses_before[g])
        fail($sformatf("%s gate passed %0d edges %s", u_monitor.GATE_NAMES[g],
                       u_monitor.gate_pulses[g] - pulses_before[g], when), "drain");
    end
  endtask

  // Step acc_sel from 0 to last_index and back to 0 as the update does, one
  // index a cycle. acc_sel has rested at 0 since the drain, so acc_out holds
  // R0 from the start, and each sum follows two edges after its index.
  task automatic read_out(input int pass, input int last_index);
    for (int k = 0; k <= last_index + 2; k++) begin
      int index;
      acc_sel = (k <= last_index) ? 5'(k) : 5'd0;
      @(negedge clk);
      index = (k < 2) ? 0 : k - 2;
      if (index < 17) begin
        if (acc_out !== acc_expected[index])
          fail($sformatf("R%0d: %h, expected %h%s", index, acc_out, acc_expected[index],
                         (k < 2) ? ", with acc_sel at rest" : ""), "readout");
      end else if (acc_out !== '0) begin
        fail($sformatf("acc_sel %0d gives %h", index, acc_out), "readout");
      end
    end
    $display("bank_tb: correlation %0d read out to index %0d, %0d mismatches so far", pass, last_index, errors);
  endtask

  task automatic correlate(input int pass, input int last_index);
    $display("bank_tb: correlation %0d, %0d read cycles", pass, cycles);
    issue_reads(cycles);

    // drain the read path and the lanes
    repeat (40) @(negedge clk);
    if (taps_seen != cycles)
      fail($sformatf("%0d tap_out samples, expected %0d", taps_seen, cycles));

    // check that both inner gates have closed
    if (dut.lane_gate_en !== 1'b0 || dut.write_gate_en !== 1'b0)
      fail($sformatf("gates still open after the drain: lane %b, write %b", dut.lane_gate_en, dut.write_gate_en));
    check_drained("after the drain", 8);

    read_out(pass, last_index);
  endtask

  // A correlation in scan capture mode, where test_mode forces every gate
  // open. The configuration bus keeps changing with cfg_valid low, so a
  // register that loads without its valid is seen here, where its gate no
  // longer hides it.
  task automatic correlate_test_mode(input int pass);
    $display("bank_tb: correlation %0d with test_mode high", pass);
    test_mode = 1'b1;
    issue_reads(cycles);
    repeat (40) @(negedge clk);
    if (taps_seen != cycles)
      fail($sformatf("%0d tap_out samples, expected %0d", taps_seen, cycles));
    read_out(pass, 16);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Stop a correlation part-way as the read sequencer does at an abort: the
  // reads stop, with no reset and no clear, and the pipelines drain alone.
  task automatic stop_correlation(input int count);
    $display("bank_tb: correlation stopped after %0d of %0d read cycles", count, cycles);
    issue_reads(count);
    repeat (40) @(negedge clk);
    if (taps_seen != count)
      fail($sformatf("%0d tap_out samples, expected %0d", taps_seen, count));
    check_drained("after a stopped correlation", 16);
  endtask

  // The words may come in any order, so a reload sends the gain first.
  task automatic load_config(input bit gain_first);
    for (int k = 0; k < 8; k++) begin
      int address;
      address = gain_first ? (k + 7) % 8 : k;
      cfg_valid = 1'b1;
      cfg_addr = 3'(address);
      cfg_data = cfg_words[address];
      @(negedge clk);
    end
    cfg_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Stop a correlation with a short bank reset. The specification needs
  // both inner gates open for two edges with the reset at the bank's
  // registers, which a pin low for 3 cycles gives, and 4 keeps one to spare.
  localparam int SHORT_RESET = 4;

  task automatic reset_in_correlation(input int count);
    $display("bank_tb: %0d-cycle reset after %0d read cycles", SHORT_RESET, count);
    issue_reads(count);

    // drop the reads still in flight, which the reset loses
    checking = 1'b0;
    read_stop = 0;
    rst_n = 1'b0;
    repeat (SHORT_RESET) @(negedge clk);
    rst_n = 1'b1;

    // every output idle from the release on, with no tap left in a lane
    @(negedge clk);
    checking = 1'b1;
    repeat (40) begin
      check_idle_outputs("after a reset in a correlation");
      @(negedge clk);
    end
    load_config(1'b1);
  endtask

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $display("BENCH FAIL: no +vectors=DIR");
      $fatal(1);
    end
    $readmemh({dir, "/ref.hex"}, ref_words);
    $readmemh({dir, "/obs.hex"}, obs_words);
    $readmemh({dir, "/cfg.hex"}, cfg_words);
    $readmemh({dir, "/params.hex"}, params);
    bank = params[0];
    cycles = params[2];
    ring_stages = params[3];
    $readmemh({dir, "/reads.hex"}, reads, 0, cycles - 1);
    $readmemh({dir, "/obs_out.hex"}, obs_expected, 0, cycles - 1);
    $readmemh({dir, "/xb_in.hex"}, xb_words, 0, cycles - 1);
    $readmemh({dir, "/tap_out.hex"}, tap_expected, 0, cycles - 1);
    $readmemh({dir, "/tap_in.hex"}, tap_words, 0, cycles - 1);
    $readmemh({dir, "/acc.hex"}, acc_expected);
    $display("bank_tb: bank %0d, rotation %0d, %0d lane(s), vectors from %s", bank, params[1], LANES, dir);

    // reset
    rst_n = 1'b0;
    bank_id = 3'(bank);
    wr_en = 1'b0;
    wr_addr = '0;
    wr_ref = '0;
    wr_obs = '0;
    rd_valid = 1'b0;
    rd_clear = 1'b0;
    rd_ref_addr = '0;
    rd_obs_addr = '0;
    rd_rot = 4'(params[1]);
    rd_half = 1'b0;
    acc_sel = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (8) @(negedge clk);
    if (dut.lane_gate_en !== 1'b1 || dut.write_gate_en !== 1'b1)
      fail("gates not forced open in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    check_idle_outputs("after reset");

    // capture writes, in a shuffled order with gaps
    $display("bank_tb: writing 512 words of each stream");
    for (int w = 0; w < 512; w++) begin
      int a;
      a = (w * 197) % 512;
      wr_en = 1'b1;
      wr_addr = 9'(a);
      wr_ref = ref_words[a];
      wr_obs = obs_words[a];
      @(negedge clk);
      if (w % 5 == 0) begin
        wr_en = 1'b0;
        wr_ref = '1;
        @(negedge clk);
      end
    end
    wr_en = 1'b0;
    check_idle_outputs("after the writes");
    @(negedge clk);
    if (dut.lane_gate_en !== 1'b0 || dut.write_gate_en !== 1'b0)
      fail("gates open after the writes");

    // thresholds and gain
    load_config(1'b0);

    // The update steps acc_sel to 16 only. The last run goes on to 18, where
    // indices beyond the accumulators read as 0.
    correlate(1, 16);
    correlate(2, 16);

    // a correlation stopped part-way, then a whole one
    stop_correlation(cycles * 2 / 5);
    correlate(3, 16);

    // a correlation cut short by a bank reset, then a whole one
    reset_in_correlation(cycles / 3);
    correlate(4, 18);

    // every gate forced open by test_mode
    correlate_test_mode(5);

    // name every check that failed
    u_monitor.report();
    foreach (failures[check])
      $display("bank_tb: check %s failed %0d times", check, failures[check]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
