// Bank partition

module cal_bank
  import imd3cal_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              bank_id,
  input  logic                    wr_en,
  input  logic [8:0]              wr_addr,
  input  logic [63:0]             wr_ref,
  input  logic [63:0]             wr_obs,
  input  logic                    rd_valid,
  input  logic                    rd_clear,
  input  logic [8:0]              rd_ref_addr,
  input  logic [9:0]              rd_obs_addr,
  input  logic [3:0]              rd_rot,
  input  logic                    rd_half,
  output logic [63:0]             obs_data,
  output logic [1:0]              obs_valid,
  input  logic [63:0]             xb_data,
  input  logic [1:0]              xb_valid,
  input  logic [TAP_W-1:0]        tap_in,
  output logic [TAP_W-1:0]        tap_out,
  input  logic [4:0]              acc_sel,
  output logic [71:0]             acc_out,
  input  logic                    cfg_valid,
  input  logic [2:0]              cfg_addr,
  input  logic [31:0]             cfg_data,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out
);

  // register control inputs
  logic rst_q;
  logic wr_en_q;
  logic rd_valid_q;
  logic rd_clear_q;
  logic [1:0] xb_valid_q;
  logic tap_valid_q;
  logic cfg_valid_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rd_valid_q <= 1'b0;
      rd_clear_q <= 1'b0;
      tap_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      rd_clear_q <= rd_clear;
      tap_valid_q <= tap_in[27];
      cfg_valid_q <= cfg_valid;
    end
  end

  // register data inputs
  logic [2:0] bank_id_q;
  logic [8:0] wr_addr_q;
  logic [63:0] wr_ref_q;
  logic [63:0] wr_obs_q;
  logic [8:0] rd_ref_addr_q;
  logic [9:0] rd_obs_addr_q;
  logic [3:0] rd_rot_q;
  logic rd_half_q;
  logic [63:0] xb_data_q;
  logic [26:0] tap_data_q;
  logic [4:0] acc_sel_q;
  logic [2:0] cfg_addr_q;
  logic [31:0] cfg_data_q;

  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
    rd_ref_addr_q <= rd_ref_addr;
    rd_obs_addr_q <= rd_obs_addr;
    rd_rot_q <= rd_rot;
    rd_half_q <= rd_half;
    tap_data_q <= tap_in[26:0];
    acc_sel_q <= acc_sel;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // gate the register groups that hold for most of an iteration
  logic test_enable;
  logic write_pin_en;
  logic write_pin_clk;
  logic read_gate_en;
  logic read_clk;
  logic config_gate_en;
  logic config_clk;
  logic readout_gate_en;
  logic readout_clk;
  logic lanes_ending;
  logic lanes_ending_q;

  assign test_enable = scan_en | test_mode;

  // The write pin registers load at the edge that takes a write from the
  // pins, and clear wr_en_q at the edge after it. No earlier flop knows of
  // the write, so the gate's enable comes from the pin itself and from
  // wr_en_q, and is timed within the input budget.
  assign write_pin_en = ~rst_q | wr_en | wr_en_q;

  clock_gate u_write_pin_gate (
    .clk         (clk),
    .enable      (write_pin_en),
    .test_enable (test_enable),
    .gclk        (write_pin_clk)
  );

  always_ff @(posedge write_pin_clk) begin
    if (!rst_q)
      wr_en_q <= 1'b0;
    else
      wr_en_q <= wr_en;
  end

  always_ff @(posedge write_pin_clk) begin
    wr_addr_q <= wr_addr;
    wr_ref_q <= wr_ref;
    wr_obs_q <= wr_obs;
  end

  // hold the configuration
  logic [7*24-1:0] thresholds;
  logic [15:0] gain_i;
  logic [15:0] gain_q;

  bank_config u_config (
    .clk        (config_clk),
    .rst_n      (rst_q),
    .cfg_valid  (cfg_valid_q),
    .cfg_addr   (cfg_addr_q),
    .cfg_data   (cfg_data_q),
    .thresholds (thresholds),
    .gain_i     (gain_i),
    .gain_q     (gain_q)
  );

  // Carry the read flags to the lane input register. Bit k is loaded k
  // edges after the pin register.
  logic [6:1] read_pipe;
  logic [6:1] clear_pipe;
  logic [6:1] half_pipe;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_pipe <= '0;
      clear_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[5:1], rd_valid_q};
      clear_pipe <= {clear_pipe[5:1], rd_clear_q};
    end
  end

  if (LANES == 1) begin : g_half
    always_ff @(posedge clk) begin
      half_pipe <= {half_pipe[5:1], rd_half_q};
    end
  end else begin : g_no_half
    assign half_pipe = '0;
  end

  // The read path and the crossbar pin registers work from the edge after a
  // read at the pins until the read and clear pipelines have drained: the
  // enable flop samples the rd_valid pin, so the gate passes the edge after
  // the pin register takes a read, and then every pipeline stage holding
  // one. An abort only stops the reads, and the pipelines drain the same way.
  always_ff @(posedge clk) begin
    read_gate_en <= ~rst_q | rd_valid | rd_valid_q | (|read_pipe);
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_gate_en),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_q)
      xb_valid_q <= '0;
    else
      xb_valid_q <= xb_valid;
  end

  always_ff @(posedge read_clk) begin
    xb_data_q <= xb_data;
  end

  // The configuration registers load from cfg_valid_q, one edge after the
  // pin, so the enable flop samples the cfg_valid pin.
  always_ff @(posedge clk) begin
    config_gate_en <= ~rst_q | cfg_valid;
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_gate_en),
    .test_enable (test_enable),
    .gclk        (config_clk)
  );

  // gate the lane and SRAM clocks
  logic lane_gate_en;
  logic write_gate_en;
  logic lane_clk;
  logic mem_clk;
  logic read_next;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_busy_next;

  // Open the lane gate one edge before the lane input register loads, and
  // keep it open until every lane has drained.
  always_ff @(posedge clk) begin
    lane_gate_en <= ~rst_q | read_pipe[5] | clear_pipe[5] | read_pipe[6] | clear_pipe[6] | (|lane_busy);
  end

  // The write gate clocks the SRAMs. A write reaches them one edge after
  // its pin register, so the enable flop samples the wr_en pin itself.
  always_ff @(posedge clk) begin
    write_gate_en <= ~rst_q | wr_en | read_next;
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_gate_en),
    .test_enable (test_enable),
    .gclk        (lane_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_en),
    .test_enable (test_enable),
    .gclk        (mem_clk)
  );

  // address the reads
  logic [63:0] ref0_rdata;
  logic [63:0] ref1_rdata;
  logic [63:0] obs0_rdata;
  logic [63:0] obs1_rdata;
  logic [7:0] ref_addr;
  logic ref_read0;
  logic ref_read1;
  logic [7:0] obs_addr0;
  logic [7:0] obs_addr1;
  logic obs_read0;
  logic obs_read1;
  logic [63:0] ref_data;

  bank_read u_read (
    .clk         (read_clk),
    .rst_n       (rst_q),
    .bank_id     (bank_id_q),
    .rd_valid    (rd_valid_q),
    .rd_ref_addr (rd_ref_addr_q),
    .rd_obs_addr (rd_obs_addr_q),
    .rd_rot      (rd_rot_q),
    .ref0_rdata  (ref0_rdata),
    .ref1_rdata  (ref1_rdata),
    .obs0_rdata  (obs0_rdata),
    .obs1_rdata  (obs1_rdata),
    .ref_addr    (ref_addr),
    .ref_read0   (ref_read0),
    .ref_read1   (ref_read1),
    .obs_addr0   (obs_addr0),
    .obs_addr1   (obs_addr1),
    .obs_read0   (obs_read0),
    .obs_read1   (obs_read1),
    .obs_data    (obs_data),
    .obs_valid   (obs_valid),
    .ref_data    (ref_data),
    .read_next   (read_next)
  );

  // write even words to ram 0, odd to ram 1
  logic write0;
  logic write1;
  logic [7:0] write_addr;

  assign write0 = wr_en_q & ~wr_addr_q[0];
  assign write1 = wr_en_q & wr_addr_q[0];
  assign write_addr = wr_addr_q[8:1];

  sram_256x64 u_ref0 (
    .clk   (mem_clk),
    .ce    (write0 | ref_read0),
    .we    (write0),
    .addr  (wr_en_q ? write_addr : ref_addr),
    .wdata (wr_ref_q),
    .rdata (ref0_rdata)
  );

  sram_256x64 u_ref1 (
    .clk   (mem_clk),
    .ce    (write1 | ref_read1),
    .we    (write1),
    .addr  (wr_en_q ? write_addr : ref_addr),
    .wdata (wr_ref_q),
    .rdata (ref1_rdata)
  );

  sram_256x64 u_obs0 (
    .clk   (mem_clk),
    .ce    (write0 | obs_read0),
    .we    (write0),
    .addr  (wr_en_q ? write_addr : obs_addr0),
    .wdata (wr_obs_q),
    .rdata (obs0_rdata)
  );

  sram_256x64 u_obs1 (
    .clk   (mem_clk),
    .ce    (write1 | obs_read1),
    .we    (write1),
    .addr  (wr_en_q ? write_addr : obs_addr1),
    .wdata (wr_obs_q),
    .rdata (obs1_rdata)
  );

  // build the lanes
  logic [11:0] tap_phi_i [LANES];
  logic [11:0] tap_phi_q [LANES];
  logic [2:0] tap_seg [LANES];
  logic [LANES-1:0] tap_valid;
  logic [11:0] align_phi_i [LANES];
  logic [11:0] align_phi_q [LANES];
  logic [2:0] align_seg [LANES];
  logic [LANES-1:0] align_valid;
  logic [LANES*17*72-1:0] lane_acc;
  logic [LANES-1:0] lane_clear_done;

  for (genvar h = 0; h < LANES; h++) begin : g_lane
    logic slot;
    logic [11:0] pred_phi_i;
    logic [11:0] pred_phi_q;
    logic [2:0] pred_seg;
    logic pred_valid;

    // With one lane the read half picks the slot, with two the lane index.
    assign slot = (LANES == 1) ? half_pipe[6] : 1'(h);

    // Lane 0 takes its predecessor from tap_in, each later lane from the
    // lane before it at the same stage.
    if (h == 0) begin : g_ring
      assign pred_phi_i = tap_data_q[11:0];
      assign pred_phi_q = tap_data_q[23:12];
      assign pred_seg = tap_data_q[26:24];
      assign pred_valid = tap_valid_q;
    end else begin : g_chain
      assign pred_phi_i = align_phi_i[h-1];
      assign pred_phi_q = align_phi_q[h-1];
      assign pred_seg = align_seg[h-1];
      assign pred_valid = align_valid[h-1];
    end

    cal_lane #(
      .OWN_PREDECESSOR (LANES == 1)
    ) u_lane (
      .clk         (clk),
      .gclk        (lane_clk),
      .rst_n       (rst_q),
      .in_valid    (read_pipe[6]),
      .in_partner  (read_pipe[6] & xb_valid_q[slot]),
      .in_clear    (clear_pipe[6]),
      .in_upper    (read_pipe[6] & half_pipe[6]),
      .in_ref      (ref_data[32*slot +: 32]),
      .in_obs      (xb_data_q[32*slot +: 32]),
      .thresholds  (thresholds),
      .gain_i      (gain_i),
      .gain_q      (gain_q),
      .pred_phi_i  (pred_phi_i),
      .pred_phi_q  (pred_phi_q),
      .pred_seg    (pred_seg),
      .pred_valid  (pred_valid),
      .tap_phi_i   (tap_phi_i[h]),
      .tap_phi_q   (tap_phi_q[h]),
      .tap_seg     (tap_seg[h]),
      .tap_valid   (tap_valid[h]),
      .align_phi_i (align_phi_i[h]),
      .align_phi_q (align_phi_q[h]),
      .align_seg   (align_seg[h]),
      .align_valid (align_valid[h]),
      .acc         (lane_acc[h*17*72 +: 17*72]),
      .busy        (lane_busy[h]),
      .busy_next   (lane_busy_next[h]),
      .clear_done  (lane_clear_done[h])
    );
  end

  // send the last lane's phi
  always_ff @(posedge clk) begin
    if (!rst_q)
      tap_out <= '0;
    else if (tap_valid[LANES-1])
      tap_out <= {1'b1, tap_seg[LANES-1], tap_phi_q[LANES-1], tap_phi_i[LANES-1]};
    else
      tap_out <= '0;
  end

  // read out the accumulators
  logic acc_ready;

  always_ff @(posedge clk) begin
    if (!rst_q)
      acc_ready <= 1'b0;
    else if (lane_clear_done[0])
      acc_ready <= 1'b1;
  end

  // The readout takes index 0 at the two edges after the lanes' busy falls,
  // and then follows acc_sel. Its pick register takes acc_sel_q one edge
  // after the pin register and acc_out takes the sum one edge later, so the
  // enable flop samples both the acc_sel pin and acc_sel_q. acc_sel_q and
  // acc_ready stay on the bank clock, as they load from the pins.
  assign lanes_ending = (|lane_busy) & ~(|lane_busy_next);

  always_ff @(posedge clk) begin
    lanes_ending_q <= lanes_ending;
    readout_gate_en <= ~rst_q | lanes_ending | lanes_ending_q | (|acc_sel) | (|acc_sel_q);
  end

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_gate_en),
    .test_enable (test_enable),
    .gclk        (readout_clk)
  );

  bank_readout u_readout (
    .clk      (readout_clk),
    .rst_n    (rst_q),
    .acc_sel  (acc_sel_q),
    .ready    (acc_ready),
    .lane_acc (lane_acc),
    .acc_out  (acc_out)
  );

  // tie off the scan chains
  assign scan_out = '0;

endmodule
