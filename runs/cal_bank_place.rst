Bank floorplan and placement
============================

This run took the bank from synthesis through the floorplan, the scan flop
swap and timing-driven placement to the first views for the top. It was
made by ``make bank-place bank-views`` on the bank RTL as it then stood, with
``BANK_VT`` at RVT and LVT (see the synthesis record).

Floorplan
---------

The core is sized from the netlist with every plain flop counted as its
scan twin. The SRAMs stand in the corners, the west pair mirrored so that
all pin edges face the lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis
     - 40,344 (6,558 flops, 2 clock gates)
   * - Cell area, scan flops included
     - 6,043.3 um2
   * - SRAM area
     - 2,809.0 um2
   * - Core
     - 127.116 x 112.590 um
   * - Die
     - 129.276 x 114.750 um, 14.526 um wider than tall
   * - Utilization at the floorplan
     - 61.9%
   * - Scan flops swapped in
     - 6,558
   * - Taps
     - 1,557

Placement
---------

Timing is at SS with the functional constraints, ideal clocks, 5% derates
and 20 ps setup uncertainty, from ``build/cal_bank/place_timing.rpt`` and
the stage log.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
   * - Timing-driven global placement
     - +4.7
     - 0
   * - ``repair_design``
     - +4.7
     - 0
   * - ``repair_timing``, legalized
     - +9.7
     - 0

The target of a placed WNS no worse than −34 ps is met. Hold reads −5.6 ps
with ideal clocks and is not repaired before the clock tree.

After placement the bank holds 41,778 standard cells besides taps, 45.5%
RVT and 54.5% LVT. The repair moved cells from RVT to LVT (41.6% LVT after
synthesis), which costs leakage. The share is to come down by recovery on
slack after routing, and the idle power ratio has not been measured.

The worst path runs in lane 0 from ``u_lane.x1_q[10]`` to
``u_lane.gain_hi_qq[21]``, the upper partial product of the gain times the
rounded sample: 16 cells, 11 of them full adders, 607.7 ps of arrival
against 617.4 ps required::

   Startpoint: g_lane[0].u_lane.x1_q[10]$_DFF_P_
   Endpoint: g_lane[0].u_lane.gain_hi_qq[21]$_DFF_P_
                                  9.7   slack (MET)

The next ones are its neighbours in the same product, a threshold compare
into ``seg4`` (+13.0 ps) and the other gain products. No path misses, so
none is handed back to the RTL.

Congestion
----------

A global route on M2 to M6 after placement used 17% of the tracks, with
no overflow left::

   [INFO GRT-9038] Overflow of the first routes: 3 tracks on 3 gcell edges, 3 edges short of tracks.
   [INFO GRT-9011] Tightest area (50.2, 42.2) (52.4, 44.5) um: 88% of what detailed routing can fill;
   0.0% of the die is above 100%.

The picture ``runs/cal_bank_placed.png`` is written by ``make bank-place``
(``flow/cal_bank/picture.tcl``, then ``flow/common/png_palette.py``). It
shows the cells spread over the middle and into the channels between the
SRAM pairs, with free room beside the SRAMs' pin edges, where the halos
and placement blockages keep cells off.

Early sign-off
--------------

``signoff run signoff/cal_bank.toml --early build/cal_bank/3_place.def``
passed lock, placement (taps), exceptions and constrained. Its sdc check
failed on every signal port, because the locked limits of the bank give no
``[[timing.port]]`` entry for the port delays, driving cell and load::

   fail input_delay/func: acc_sel[0], acc_sel[1], acc_sel[2] and 287 more: no [[timing.port]]
   gives input_ns (the SDC has [0, 0.407] ns as written at SS)

The constraints use the top's locked port driver (BUFx2, BUFx4 on the
clock) and load (10 fF). A first run also refused an early derate on the
SRAM's checks, which was then taken out.

Open
----

- The grid leaves 110 spots without an M4 to M5 via where an M5 strap
  straddles the east edge of a mirrored SRAM's supply pins (PDN-0110). The
  other straps over each SRAM connect. Static drop was not analysed.
- The scan inputs of the 6,558 scan flops stay open until the chains are
  stitched, and ``scan_en`` has only the buffers that repair gave it.
- No clock tree, routing or hold repair was run, and the views are those of
  the placed bank with ideal clocks.
