// SRAM accesses and gate windows

`timescale 1ns / 1ps

module bank_monitor (
  input logic          clk,
  input logic          rst_n,
  input logic [2:0]    bank_id,
  input logic          wr_en,
  input logic [8:0]    wr_addr,
  input logic [63:0]   wr_ref,
  input logic [63:0]   wr_obs,
  input logic          rd_valid,
  input logic [8:0]    rd_ref_addr,
  input logic [9:0]    rd_obs_addr,
  input logic [3:0]    rd_rot,
  input logic          cfg_valid,
  input logic [4:0]    acc_sel,
  input logic          scan_en,
  input logic          test_mode,
  input logic          lanes_busy,
  input logic [3:0]    ram_clk,
  input logic [3:0]    ram_ce,
  input logic [3:0]    ram_we,
  input logic [31:0]   ram_addr,
  input logic [255:0]  ram_wdata,
  input logic [5:0]    gate_clk
);

  localparam int REF0 = 0;
  localparam int OBS0 = 2;
  localparam int LOOKAHEAD = 8;
  localparam int QUIET_MAX = 1000;

  // A read at pin edge E loads the xb_data pin register at E + 6, and the
  // read path is back at its idle values at E + 7. An enable registered from
  // the pipeline flags passes one edge more, and 10 leaves one beyond that.
  localparam int READ_QUIET = 10;

  localparam string RAM_NAMES [4] = '{"u_ref0", "u_ref1", "u_obs0", "u_obs1"};
  localparam string GATE_NAMES [6] = '{"lane", "SRAM", "configuration", "read", "write pin", "readout"};
  localparam int CONFIG_GATE = 2;
  localparam int READ_GATE = 3;
  localparam int WRITE_PIN_GATE = 4;
  localparam int READOUT_GATE = 5;

  // accesses that the specification places at coming edges, by SRAM
  bit planned [4][LOOKAHEAD];
  bit planned_write [4][LOOKAHEAD];
  logic [7:0] planned_addr [4][LOOKAHEAD];
  logic [63:0] planned_data [4][LOOKAHEAD];

  // what the last rising edge sampled
  logic pin_rst_n;
  logic pin_wr_en;
  logic [8:0] pin_wr_addr;
  logic [63:0] pin_wr_ref;
  logic [63:0] pin_wr_obs;
  logic pin_rd_valid;
  logic [8:0] pin_rd_ref_addr;
  logic [9:0] pin_rd_obs_addr;
  logic [3:0] pin_rd_rot;
  logic [2:0] pin_bank_id;
  logic pin_cfg_valid;
  logic [4:0] pin_acc_sel;
  logic pin_test;
  logic [3:0] sampled_ce;
  logic [3:0] sampled_we;
  logic [31:0] sampled_addr;
  logic [255:0] sampled_wdata;
  bit [3:0] ram_edge;
  bit [5:0] gate_edge;

  // bank state as the pins give it
  int edge_index = 0;
  bit armed = 1'b0;
  logic rst_q = 1'bx;
  bit reset_before = 1'b0;
  bit busy_before = 1'b0;
  int since_reset = 0;
  int since_cfg = QUIET_MAX;
  int since_read = QUIET_MAX;
  int since_write = QUIET_MAX;
  int since_select = QUIET_MAX;
  int since_drain = QUIET_MAX;

  // tallies for the tests and the report
  int gate_pulses [6];
  int judged_edges = 0;
  int reads_seen = 0;
  int writes_seen = 0;
  int judged_open = 0;
  int judged_closed = 0;

  function automatic int step(input int count, input bit event_seen);
    return event_seen ? 0 : (count < QUIET_MAX ? count + 1 : count);
  endfunction

  function automatic string edges(input int count);
    return (count < QUIET_MAX) ? $sformatf("%0d edges", count) : $sformatf("%0d edges or more", QUIET_MAX);
  endfunction

  // sample the pins and the SRAM ports as the edge takes them
  always @(posedge clk) begin
    edge_index++;
    pin_rst_n = rst_n;
    pin_wr_en = wr_en;
    pin_wr_addr = wr_addr;
    pin_wr_ref = wr_ref;
    pin_wr_obs = wr_obs;
    pin_rd_valid = rd_valid;
    pin_rd_ref_addr = rd_ref_addr;
    pin_rd_obs_addr = rd_obs_addr;
    pin_rd_rot = rd_rot;
    pin_bank_id = bank_id;
    pin_cfg_valid = cfg_valid;
    pin_acc_sel = acc_sel;
    pin_test = scan_en | test_mode;
    sampled_ce = ram_ce;
    sampled_we = ram_we;
    sampled_addr = ram_addr;
    sampled_wdata = ram_wdata;
  end

  // note which gated clocks passed the edge
  for (genvar r = 0; r < 4; r++) begin : g_ram_edge
    always @(posedge ram_clk[r])
      ram_edge[r] = 1'b1;
  end

  for (genvar g = 0; g < 6; g++) begin : g_gate_edge
    always @(posedge gate_clk[g])
      gate_edge[g] = 1'b1;
  end

  task automatic plan(input int ram, input int at, input bit write, input logic [7:0] addr,
                      input logic [63:0] data);
    int slot;
    slot = at % LOOKAHEAD;
    if (planned[ram][slot] && (planned_write[ram][slot] != write || planned_addr[ram][slot] !== addr))
      bank_tb.fail($sformatf("%s: two accesses planned for edge %0d", RAM_NAMES[ram], at), "sram");
    planned[ram][slot] = 1'b1;
    planned_write[ram][slot] = write;
    planned_addr[ram][slot] = addr;
    planned_data[ram][slot] = data;
  endtask

  // Word w of the bank lies in SRAM 0 or 1 of its stream by parity, at w / 2.
  task automatic plan_observation(input int at, input int half);
    int word;
    word = int'(pin_rd_obs_addr) + ((2 * int'(pin_bank_id) + half < int'(pin_rd_rot)) ? 1 : 0);
    if (word < 512)
      plan(OBS0 + word % 2, at, 1'b0, 8'(word / 2), '0);
  endtask

  task automatic judge_ram(input int ram, input int slot);
    string seen;
    seen = $sformatf("ce %b we %b addr %h", sampled_ce[ram], sampled_we[ram], sampled_addr[8*ram +: 8]);
    if (!planned[ram][slot]) begin
      if (sampled_ce[ram] !== 1'b0 || sampled_we[ram] !== 1'b0)
        bank_tb.fail($sformatf("%s: %s, expected no access", RAM_NAMES[ram], seen), "sram");
    end else if (planned_write[ram][slot]) begin
      writes_seen++;
      if (sampled_ce[ram] !== 1'b1 || sampled_we[ram] !== 1'b1 || sampled_addr[8*ram +: 8] !== planned_addr[ram][slot])
        bank_tb.fail($sformatf("%s: %s, expected a write at %h", RAM_NAMES[ram], seen, planned_addr[ram][slot]), "sram");
      else if (sampled_wdata[64*ram +: 64] !== planned_data[ram][slot])
        bank_tb.fail($sformatf("%s: writes %h at %h, expected %h", RAM_NAMES[ram], sampled_wdata[64*ram +: 64],
                               planned_addr[ram][slot], planned_data[ram][slot]), "sram");
    end else begin
      reads_seen++;
      if (sampled_ce[ram] !== 1'b1 || sampled_we[ram] !== 1'b0 || sampled_addr[8*ram +: 8] !== planned_addr[ram][slot])
        bank_tb.fail($sformatf("%s: %s, expected a read at %h", RAM_NAMES[ram], seen, planned_addr[ram][slot]), "sram");
    end
    if (planned[ram][slot] && !ram_edge[ram])
      bank_tb.fail($sformatf("%s: no clock edge at its access", RAM_NAMES[ram]), "sram");
  endtask

  task automatic judge_closed(input int gate, input bit quiet, input string why, input string check);
    if (!quiet)
      return;
    judged_closed++;
    if (gate_edge[gate])
      bank_tb.fail($sformatf("%s gate open %s", GATE_NAMES[gate], why), check);
  endtask

  always @(negedge clk) begin
    int slot;
    bit reset_edge;
    bit busy_now;

    // The bank registers its reset pin, so the registers reset at the edges
    // after one at which the pin was low.
    reset_edge = (rst_q === 1'b0);
    busy_now = (lanes_busy === 1'b1);

    // count the edges since each pin event, this edge included
    since_reset = step(since_reset, reset_edge);
    since_cfg = step(since_cfg, pin_cfg_valid === 1'b1);
    since_read = step(since_read, pin_rd_valid === 1'b1);
    since_write = step(since_write, pin_wr_en === 1'b1);
    since_select = step(since_select, pin_acc_sel !== 5'd0);
    since_drain = step(since_drain, busy_before && !busy_now);

    // judge every SRAM at this edge
    slot = edge_index % LOOKAHEAD;
    if (armed) begin
      judged_edges++;
      for (int r = 0; r < 4; r++)
        judge_ram(r, slot);
    end
    for (int r = 0; r < 4; r++)
      planned[r][slot] = 1'b0;

    // every gate passes the edges of the reset from its second one on
    if (armed && reset_edge && reset_before) begin
      judged_open++;
      for (int g = 0; g < 6; g++) begin
        if (!gate_edge[g])
          bank_tb.fail($sformatf("%s gate closed in the bank's reset", GATE_NAMES[g]), "gate_reset");
      end
    end

    // each new gate is shut outside its working window
    if (armed && since_reset > 2 && !pin_test) begin
      judge_closed(CONFIG_GATE, since_cfg > 2,
                   {edges(since_cfg), " after a configuration word"}, "config_gate");
      judge_closed(READ_GATE, since_read >= READ_QUIET,
                   {edges(since_read), " after the last read"}, "read_gate");
      judge_closed(WRITE_PIN_GATE, since_write > 1,
                   {edges(since_write), " after the last write"}, "write_pin_gate");
      judge_closed(READOUT_GATE, since_select > 2 && (since_drain < 1 || since_drain > 2),
                   {edges(since_drain), " after the lanes drained and ", edges(since_select), " after acc_sel"},
                   "readout_gate");
    end

    // Plan the accesses of the pins that this edge took: a write at E + 1,
    // the observation read at E + 2 and the reference read four cycles
    // later. A reset at the registers drops everything in flight.
    if (reset_edge) begin
      armed = 1'b1;
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < LOOKAHEAD; k++)
          planned[r][k] = 1'b0;
    end else if (armed) begin
      if (pin_wr_en === 1'b1) begin
        plan(REF0 + pin_wr_addr[0], edge_index + 1, 1'b1, pin_wr_addr[8:1], pin_wr_ref);
        plan(OBS0 + pin_wr_addr[0], edge_index + 1, 1'b1, pin_wr_addr[8:1], pin_wr_obs);
      end
      if (pin_rd_valid === 1'b1) begin
        plan_observation(edge_index + 2, 0);
        plan_observation(edge_index + 2, 1);
        plan(REF0 + pin_rd_ref_addr[0], edge_index + 6, 1'b0, pin_rd_ref_addr[8:1], '0);
      end
    end

    // move on to the next edge
    for (int g = 0; g < 6; g++)
      gate_pulses[g] += gate_edge[g];
    rst_q = pin_rst_n;
    reset_before = reset_edge;
    busy_before = busy_now;
    ram_edge = '0;
    gate_edge = '0;
  end

  // Fail when nothing was judged, since the checks above then never ran.
  task automatic report();
    $display("bank_monitor: %0d edges judged, %0d SRAM reads and %0d writes, gate windows %0d open and %0d closed",
             judged_edges, reads_seen, writes_seen, judged_open, judged_closed);
    if (judged_edges == 0 || reads_seen == 0 || writes_seen == 0 || judged_open == 0 || judged_closed == 0)
      bank_tb.fail("the monitor judged no SRAM access or gate window", "monitor");
  endtask

endmodule
