--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,9 +12,10 @@
 output, the APB protocol, the register reads and ``irq`` against that result.
 The expected set comes with its clip mask, which the bench ORs into its own
 copy of ``SATURATED`` at every commit. The register reads expect the release
-1.1 map (``ID`` revision 1, ``SATURATED`` at 0x030, bit 2 of ``IRQ_STATUS``
-and ``IRQ_ENABLE``), so every run fails on release 1.0 at its first ``ID``
-read.
+1.4 map (``ID`` revision 2, ``SATURATED`` at 0x030, bit 2 of ``IRQ_STATUS``
+and ``IRQ_ENABLE``), so every run fails on release 1.3 and earlier at its
+first ``ID`` read. The bench's own count of ``ABANDONS`` holds at 65,535, as
+the count of release 1.4 does.
 A mismatch prints what was expected and seen, raises ``$error`` and ends the
 run with ``BENCH FAIL``.
 
@@ -30,6 +31,15 @@
 interrupt edge and abandoned capture, and ``+max_errors=N`` to go on past the
 first mismatch.
 
+This is release 1.4's bench, which ``make eco-src`` writes into the patched
+copy of the sources. ``make eco-sim`` builds it from the copy with the
+checkers, runs every run of ``make sim`` and then ``abandon_saturation``,
+and keeps the logs in ``build/eco/sim/``. ``make eco-netlist-sim`` runs
+``abandon_saturation`` on a netlist of the top (``ECO_SIM_NETLIST``, by
+default the metal-only change's final netlist) with the routed bank in all
+six places, and ``make eco-netlist-sim-selftest`` runs it on release 1.3's
+final netlist, where it must fail both on ``ID`` and on the wrapped count.
+
 .. list-table::
    :header-rows: 1
 
@@ -62,6 +72,16 @@
    * - ``capture_abandon``
      - abandoned captures at word 1, word 1000 and word 3071, a drop just
        after the last word, single-cycle gaps, ``ABANDONS`` and its interrupt
+   * - ``abandon_saturation``
+     - 65,547 abandoned captures, two cycles each, with ``ABANDONS`` read
+       after the 65,534th, the 65,535th and each of the 12 after it, where
+       it must hold at 65,535, and ``IRQ_STATUS.ABANDON`` cleared before
+       each of those 12 and read set after it, with ``irq``
+       (``IRQ_ENABLE`` = 0x2). Then a core reset in the saturated state, an
+       access in the first ``pclk`` cycle after the release, which must be
+       refused at once with data 0, the first read of ``ABANDONS`` that the
+       bridge carries out, which must give 0, and one more abandon, which
+       must read 1 (1.4, see Abandon count at its top)
    * - ``segments_fullscale_saturation``
      - runs of one segment, full-scale corners in segment 7, thresholds out
        of order and at their extremes, the linear estimate at its rounding
@@ -119,6 +139,61 @@
        to the read that settles it. The two parts are one run so that the
        sign-off bench keeps to its 12 runs.
 
+Abandon count at its top (1.4)
+------------------------------
+
+A capture is abandoned in the cycle after its word 0 when either valid is
+low, so ``abandon_saturation`` alternates a cycle with both valids high and
+one with both low, and makes one abandon every two cycles. Between groups
+of abandons the valids stay low, so the count stands still while it is
+read. Each read starts 20 cycles after the last abandon, so that the read
+must give the new count and not the one before it. Besides the bench's
+model, the run compares every read of ``ABANDONS``, ``IRQ_STATUS``, ``ID``
+and ``CTRL`` with a fixed value: ``ID`` reads 0x1D3C_0226 at two lanes, and
+``CTRL`` with every field clear reads 0, before the first write and after
+the core reset.
+
+An access whose SETUP is in the first ``pclk`` cycle after ``rst_n``
+rises meets the core still in reset, because the stretch lasts at least 48
+``clk`` cycles and the bridge learns of its end only through a
+synchronizer. The bridge must answer that access at once, so it must end
+with ``apb_pslverr`` and data 0 after three ``pclk`` cycles, the shortest
+access. The reads that follow are repeated until the bridge carries one
+out, within the bound of Tolerances, and that first read must give 0.
+
+The run takes about 136,000 ``clk`` cycles (92.7 us at 0.678 ns). The
+times below were measured on the patched copy. Of the gate-level runs,
+``abandon_saturation`` and ``capture_abandon`` ran alone and the other ten
+three at a time.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Build and design
+     - ``abandon_saturation``
+     - The other 11 runs of the sign-off list
+   * - the sign-off bench's Verilator build, RTL
+     - 1.2 s
+     - 7.8 s
+   * - the same build on the patched top's synthesized netlist with the
+       routed bank
+     - 74 s
+     - 456 s, ``lag_sweep_apply`` 190 s of them
+   * - the simulator's netlist run of ``make eco-netlist-sim``, on the
+       metal-only change's final netlist
+     - 9 s
+     -
+
+The run is therefore the twelfth of the sign-off list, beside release 1.3's
+eleven, and needs no bench of its own. That fills the list's 12 places, so
+``saturation`` and ``scan_shift`` stay with ``make sim`` and ``make
+eco-sim``, as at release 1.3.
+
+On release 1.3's RTL the run fails at its first ``ID`` read. With
+``+verilator+error+limit+100 +max_errors=50`` it goes on, and then also
+fails every read of ``ABANDONS`` from the 65,536th abandon on, which gives
+0, 1, 2 and so on.
+
 Word 0 of a capture
 -------------------
 
@@ -479,7 +554,10 @@
 within 10 cycles of the access may show either value, and so may the results
 of a commit whose cycle the ports do not show. An access is judged as refused
 in core reset when it ends at least 12 ns after ``rst_n`` falls, and must be
-carried out again within 66 clk cycles and 45 ns of the release. ``irq`` must
+carried out again within 66 clk cycles and 45 ns of the release. Other
+accesses near the release may end either way, except in
+``abandon_saturation``, where the access in the first pclk cycle after the
+release must be refused. ``irq`` must
 follow a change of status within four pclk cycles, and both ``irq`` and
 ``apb_pready`` must be low from the third rising pclk edge of a ``presetn``
 assertion.
@@ -496,8 +574,9 @@
 last two across the commit (see above). An ``CTRL.APPLY`` whose access
 spans the end of an iteration may be refused, or taken before the next word
 0, in which case its set must follow the iteration's burst at once and the
-capture must wait for it. The wrap of ``ABANDONS`` and
-``ITERATIONS`` is not reached. The bound of 8 cycles from a commit to its
+capture must wait for it. The wrap of ``ITERATIONS`` is not reached.
+``ABANDONS`` reaches its top only in ``abandon_saturation``, and no abandon
+there meets a clear of ``IRQ_STATUS`` in the same cycle. The bound of 8 cycles from a commit to its
 first write is not checked, because the commit is not seen at the ports. The
 bound from an ``CTRL.APPLY`` access to its first write is checked.
 
@@ -771,6 +850,66 @@
 of its self test (``make -C tests/bank selftest``) shows. The top's mutant 7 of this run is
 not named in the check's report, so which change it is was not seen.
 
+Mutants of release 1.4
+~~~~~~~~~~~~~~~~~~~~~~
+
+Release 1.4 changes two lines of ``cal_registers.sv``: the count's enable
+``abandon && abandons != 16'hFFFF`` and the revision word ``ID_REVISION``.
+``tests/mutants/apply.py`` holds these changes of them and of the lines
+around them, and ``make eco-mutants`` runs each against every run of the
+patched bench, after the patched RTL has passed every run. Each is killed
+by the run below, and the message is the first mismatch of that run.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 40 30
+
+   * - Mutant
+     - Change
+     - Killed by
+   * - ``eco_abandons_wrap``
+     - the enable without its all-ones term, so the count wraps as in
+       release 1.3
+     - ``abandon_saturation``: ``ABANDONS`` reads 0 after 65,536 abandons
+   * - ``eco_abandons_top_bit0``
+     - bit 0 of the all-ones term inverted (0xFFFE)
+     - ``abandon_saturation``: 0xFFFE after 65,535
+   * - ``eco_abandons_top_bit15``
+     - bit 15 of the all-ones term inverted (0x7FFF)
+     - ``abandon_saturation``: 0x7FFF after 65,534
+   * - ``eco_abandons_reset_lost``
+     - the count keeps its value through the core reset
+     - ``abandon_saturation``: the first read after the reset gives 0xFFFF
+   * - ``eco_abandon_irq_at_top``
+     - ``IRQ_STATUS.ABANDON`` set only while the count is below its top
+     - ``abandon_saturation``: ``irq`` low after the 65,536th abandon
+   * - ``eco_revision_1``, ``eco_revision_3``
+     - the revision word 0x10 and 0x30
+     - every run, at the first ``ID`` read
+   * - ``eco_revision_in_ctrl``
+     - the revision word read in ``CTRL`` as well as in ``ID``
+     - ``abandon_saturation`` and six more runs: ``CTRL`` reads 0x20
+   * - ``eco_bridge_refusal_late``
+     - an access in core reset refused from the bridge's request state, a
+       cycle late
+     - ``abandon_saturation``: the access in the first ``pclk`` cycle after
+       the release ends after four cycles
+
+The first three and the fifth are caught by ``abandon_saturation`` alone,
+since no other run reaches the top of the count. The last is a fault of
+the bridge, not of the change, and shows that the run's judgement of the
+first access after the reset fails where the refusal is not at once.
+
+The rules of ``tests/bench/mutants.py`` were also applied from the copy to
+the enable's line, the increment below it and the line that sets
+``ABANDON`` (``--site`` 356, 357 and 230 of ``cal_registers.sv``). All 7
+faults were caught: the inverted comparison, the lost increment, the
+decrement and the stuck count by ``capture_abandon``, the enable's terms
+joined by an OR and its inverted condition by ``core_reset_traffic``, and
+the inverted ``ABANDON`` condition by ``workload``. The script skips
+``localparam`` lines, so the revision word is covered by the mutants of the
+table alone.
+
 Fault injection
 ---------------
 
--- a/tb/imd3cal_tb.sv
+++ b/tb/imd3cal_tb.sv
@@ -1133,7 +1133,8 @@ module imd3cal_tb;
     if (trace)
       note($sformatf("abandon at cycle %0d, word %0d", cyc, word_count + 1));
     prev_abandons = m_abandons;
-    m_abandons = m_abandons + 1;
+    if (m_abandons != 16'hFFFF)
+      m_abandons = m_abandons + 1;
     abandon_cycle = cyc;
     abandons_seen++;
     if (!m_irq_status[ABANDON])
@@ -1475,7 +1476,7 @@ module imd3cal_tb;
     mask = 32'hFFFF_FFFF;
     near_commit = (tstate == T_POST) || (start <= commit_cycle + 10);
     case (word)
-      10'h000: want = {16'h1D3C, 4'h0, 4'(lanes), 4'h1, 4'h6};
+      10'h000: want = {16'h1D3C, 4'h0, 4'(lanes), 4'h2, 4'h6};
       10'h001: want = {29'h0, m_ctrl};
       10'h002: begin
         want = {28'h0, status_now()};
@@ -1630,6 +1631,8 @@ module imd3cal_tb;
     irq_write_inflight = 0;
   endtask
 
+  bit read_refused = 0;
+
   task automatic do_read(input logic [11:0] addr, output logic [31:0] data, input int outcome,
                          input bit keep_sel, input bit check, input bit early_enable);
     bit err;
@@ -1640,6 +1643,7 @@ module imd3cal_tb;
     longint start;
     longint stop;
     apb_transfer(0, addr, 32'h0, 4'h0, keep_sel, early_enable, data, err, aborted);
+    read_refused = err || aborted;
     start = xfer_start;
     stop = xfer_end;
     if (aborted)
@@ -1804,7 +1808,7 @@ module imd3cal_tb;
     limit = rst_release_ns + 66.0 * clk_period + 25.0 + 20.0;
     do begin
       apb_transfer(0, ADDR_ID, 32'h0, 4'h0, 0, 0, data, err, aborted);
-      if (!err && (data[31:12] != 20'h1D3C0 || data[7:0] != 8'h16 || (data[11:8] != 4'd1 && data[11:8] != 4'd2)))
+      if (!err && (data[31:12] != 20'h1D3C0 || data[7:0] != 8'h26 || (data[11:8] != 4'd1 && data[11:8] != 4'd2)))
         fail($sformatf("ID read %h after the core reset", data));
       if (!err)
         id_lanes = int'(data[11:8]);
@@ -2493,6 +2497,99 @@ module imd3cal_tb;
     note($sformatf("%0d abandons checked", abandons_seen));
   endtask
 
+  // make abandons back to back, two cycles each: word 0, then both valids low
+  task automatic make_abandons(input int count);
+    longint c;
+    int planned;
+    planned = abandons_seen + count;
+    c = cyc + 2;
+    for (int k = 0; k < count; k++) begin
+      valids_at(c + 2 * k, 1, 1);
+      valids_at(c + 2 * k + 1, 0, 0);
+    end
+
+    // let the last abandon reach the register before any read
+    wait_clk(20);
+    if (abandons_seen != planned)
+      fail($sformatf("bench: %0d abandons made, %0d planned", abandons_seen, planned));
+  endtask
+
+  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    reg_read(addr, data);
+    if (read_refused)
+      fail($sformatf("%s read refused %s, expected %h", reg_name(addr), what, value));
+    else if (data != value)
+      fail($sformatf("%s read %h %s, expected %h", reg_name(addr), data, what, value));
+  endtask
+
+  // drive ABANDONS to its top and past it, then clear it by the core reset (1.4)
+  task automatic test_abandon_saturation();
+    logic [31:0] data;
+    real limit;
+    int tries;
+    expect_read(ADDR_ID, {16'h1D3C, 4'h0, 4'(lanes), 4'h2, 4'h6}, "after reset");
+    expect_read(ADDR_CTRL, 32'h0, "with every field clear");
+    reg_write(ADDR_IRQ_ENABLE, 32'h2);
+    streams(0);
+    enable(0);
+    wait_clk(10);
+
+    // count up to one below the top, then the 65,535th
+    make_abandons(65534);
+    expect_read(ADDR_ABANDONS, 32'd65534, "after 65,534 abandons");
+    make_abandons(1);
+    expect_read(ADDR_ABANDONS, 32'd65535, "after 65,535 abandons");
+    note("ABANDONS reached 65,535");
+
+    // clear ABANDON before each later abandon, which must set it again and leave the count
+    for (int k = 0; k < 12; k++) begin
+      reg_write(ADDR_IRQ_STATUS, 32'h2);
+      expect_read(ADDR_IRQ_STATUS, 32'h0, $sformatf("after its clear, before abandon %0d", 65536 + k));
+      expect_irq(0, "with ABANDON cleared");
+      make_abandons(1);
+      expect_read(ADDR_ABANDONS, 32'd65535, $sformatf("after %0d abandons", 65536 + k));
+      expect_read(ADDR_IRQ_STATUS, 32'h2, $sformatf("after abandon %0d", 65536 + k));
+      expect_irq(1, "with ABANDON set by a saturated abandon");
+    end
+    note($sformatf("ABANDONS held at 65,535 over %0d more abandons, ABANDON set by each", 12));
+
+    // reset the core at the top and access it in the first pclk cycle after the release
+    core_reset_assert();
+    wait_clk(20);
+    apb_edge();
+    core_reset_release();
+    reg_read(ADDR_ABANDONS, data, ERR);
+    if (!read_refused || xfer_cycles != 3)
+      fail($sformatf("access in the first pclk cycle after the core reset: refused %b after %0d pclk cycles, expected at once in 3",
+                     read_refused, xfer_cycles));
+
+    // repeat the read until the bridge carries one out
+    limit = rst_release_ns + 66.0 * clk_period + 45.0;
+    tries = 0;
+    do begin
+      reg_read(ADDR_ABANDONS, data, EITHER, 0, 0);
+      tries++;
+      if (read_refused && xfer_start_ns > limit) begin
+        fail($sformatf("accesses still refused %0.1f ns after rst_n was released", xfer_start_ns - rst_release_ns));
+        break;
+      end
+    end while (read_refused);
+    if (data != 0)
+      fail($sformatf("first ABANDONS read after the core reset gave %h after %0d refused, expected 0", data, tries - 1));
+    note($sformatf("first ABANDONS read after the core reset gave 0 after %0d refused", tries - 1));
+    expect_read(ADDR_CTRL, 32'h0, "after the core reset");
+    check_reg(ADDR_IRQ_STATUS);
+
+    // count again from 0
+    reg_write(ADDR_IRQ_ENABLE, 32'h2);
+    enable(0);
+    wait_clk(10);
+    make_abandons(1);
+    expect_read(ADDR_ABANDONS, 32'd1, "after the first abandon since the core reset");
+    expect_read(ADDR_IRQ_STATUS, 32'h2, "after the first abandon since the core reset");
+  endtask
+
   // segments back to back, full-scale peaks, thresholds and saturation
   task automatic test_segments();
     int saturations;
@@ -3555,6 +3652,7 @@ module imd3cal_tb;
       "core_reset_pulse": test_core_pulse();
       "apb_reset_traffic": test_apb_reset();
       "capture_abandon": test_abandon();
+      "abandon_saturation": test_abandon_saturation();
       "segments_fullscale_saturation": test_segments();
       "abort_enable": test_abort();
       "apb_registers_irq": test_apb();
