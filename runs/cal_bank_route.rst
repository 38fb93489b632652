Bank clock tree, routing and final views
========================================

These runs took the placed bank through scan stitching, the clock tree,
routing, an ECO stage, the final database, the merged GDS and the timing
views. The figures of the final bank are from ``make bank-handoff
bank-final`` at 4 threads, which took 2 minutes from floorplan to views,
and from the partial sign-off run::

   signoff run signoff/cal_bank.toml --only slack,electrical,clocks,placement,routing,grid,macros \
       --out build/signoff/cal_bank-partial -j 4

The flow's own figures come from its stage notes (``stage:`` lines of each
stage log) and from ``final_summary.rpt``, ``final_timing.rpt`` and
``cts_skew.rpt`` in ``build/cal_bank``. Lines of the layout tool's own logs
are kept in the tools folder. A build from synthesis to hand-off in an
empty build folder took 2 minutes 4 seconds and gave the same final DEF and
netlist, byte for byte. The routed bank is pictured in
``runs/cal_bank_routed.png``.

Final bank
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Partial sign-off
   * - Setup slack, func, SS
     - +16.0 ps
     - +19.6 ps
   * - Setup slack, func, TT and FF
     - +107.6 ps, +146.4 ps
     - +109.1 ps, +146.7 ps
   * - Hold slack, both modes, SS, TT and FF
     - +25.1 ps, +15.3 ps, +7.5 ps
     - +25.3 ps, +15.4 ps, +7.7 ps
   * - Worst hold slack at an SRAM pin (over its 50 ps check), SS, TT, FF
     - +125.0 ps, +66.0 ps, +28.7 ps
     -
   * - Mean clock arrival at the flops, SS
     - 227.4 ps
     - 226.9 ps
   * - Worst port register off the mean (limit 30 ps)
     - 5.8 ps
     - 6.0 ps
   * - Worst clock slew at a register at TT (limit 60 ps)
     - 27.0 ps
     - 25.8 ps
   * - Router markers, opens, shorts
     - 0
     - 0, 0, 0
   * - Standard cells (fillers and taps aside)
     - 43,785
     - 43,785
   * - RVT and LVT shares
     - 51.4% and 48.6%
     -
   * - Utilization (cells, taps and macros over the core)
     -
     - 64.9%

Every group of the partial run passed: placement, grid, macros,
electrical, slack, routing and clocks. The SRAM figures are estimates,
since the SRAM has a typical view only. The 6 ps of hold kept for flat
timing is met at every corner.

Decisions
---------

**Clock buffers.** The tree is built from BUFx12-class LVT buffers with
the clock wires priced on M5, a skew bound of 20 ps and a slew aim of
50 ps. On the placed bank, before stitching, a trial with RVT buffers of
the same sizes gave an insertion delay of 309 to 313 ps and a setup slack
of −33.4 ps at SS under the propagated tree; LVT buffers gave 247 to
252 ps and −17.8 ps. The derates cost about a tenth of the insertion delay
on every path between the ungated and the lane branch, whose common part
ends at the root buffer, so the shorter tree was kept.

**SRAM clocks.** The four SRAMs are the only sinks of the write gate, so
there is no register tree on their branch to hang them on. The tree builder
balances that branch like the lane branch, and the SRAMs' clock pins
arrive within 3.5 ps of the flops' mean at SS (``cts_skew.rpt``, after
the tree: mean 241.0 ps, SRAMs at 242.2 to 244.4 ps). Their clock pins
were therefore left connected through the tree build.

**Scan chain ends.** The chains are stitched by location after the first
global placement. The last flop of a chain could then lie anywhere in the
bank, and its ``scan_out`` path, which the functional mode times against
the 407 ps output delay, missed. With the chains as stitched, the tree
stage's repair left ``scan_out[6]`` at −4.2 ps, and a fresh timing session
on its database found 4 of the 8 outputs missing, the worst
(``scan_out[7]``) by 18.6 ps. The place stage now moves to the end of each
chain the free flop nearest its output, all eight from chain 0, which then
holds 812 flops against 820 or 821 for the others. The ends lie 4.6 to
5.6 um from their outputs, and the worst ``scan_out`` path of the final
bank has +62.9 ps at SS.

**Pin width.** With the placed bank's pins, 0.048 um wide on M5, the
router left 1,005 markers, all on M5 at the pins: a width-table marker on
each of the 488 signal pins, 491 minimum-area markers and 26 others where
the pins crowd the tracks. The M5 width table allows 0.024 um and then
0.12 um. With pins one track wide (0.024 by 0.5 um) the same route leaves
none.

**Port buffers.** The first partial sign-off failed electrical, because 6
inputs (``cfg_valid``, ``rd_clear``, ``rd_valid``, ``tap_in[27]``,
``xb_valid[0]`` and ``xb_valid[1]``) reached the reset gate in front of
their pin register with no buffer between. The place stage now buffers
every switching port (472 buffers), and the check passes.

**Scan flop sizes.** The synthesis bar on scan flops also held them in
layout, so no repair could size a swapped flop or change its flavour.
With that bar, the routed bank missed setup at SS by 2.8 ps on a
threshold compare (``u_config.thresholds[0]`` to ``g_lane[0].u_lane.seg4[1]``,
launched from an RVT SDFHx1 at 101.5 ps from clock to output), and the
ECO stage could not close it. With the scan flops free from the place
stage on, the routed bank has +16.0 ps.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Chain ends beside the outputs (SS)
     - −18.6 ps at ``scan_out[7]``, after the tree
     - +62.9 ps at ``scan_out[2]``, final
   * - Pins one M5 track wide
     - 1,005 router markers
     - 0
   * - Buffer on every switching port
     - 6 ports fail ``port_buffers``
     - 0
   * - Scan flops free for repair (final, SS)
     - −2.8 ps
     - +16.0 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func SS
     - Hold, FF
     - Cells added
   * - Placed (ideal clocks, SS only)
     - +20.0 ps
     - +19.5 ps at SS
     - 472 port buffers
   * - Clock tree, before repair
     - −11.4 ps
     - −19.5 ps
     - 365 clock buffers
   * - Clock tree, repaired
     - +16.7 ps
     - +7.9 ps
     - 798
   * - Global route, repaired
     - +12.6 ps
     - +7.9 ps
     - 847
   * - Detailed route, extracted
     - +16.0 ps
     - +7.5 ps
     -
   * - ECO
     - +16.0 ps
     - +7.5 ps
     - 0

The global route ended without overflow and used 18.5% of the tracks on
M2 to M6. The ECO stage found nothing to repair on this run. No metal
fill was added: sign-off's drc runs the density rules only when the
configuration asks for them, which it does not.

The views are written one corner a session from the final database and
its extracted parasitics, with the functional constraints less their
driving cells. The fast view's clock-to-output of ``acc_out[0]`` starts at
172 ps, against 301 ps in the slow view.

A trial recovery of threshold flavour on the routed bank, at a 5 ps setup
margin and with no cell made smaller, turned 145 of the 21,267 LVT cells
to RVT and cost 5.5 ps of setup at SS. It was not kept.

The decks were run on their own on the merged GDS, in which the SRAM is an
empty cell that sign-off takes as a black box::

   signoff run signoff/cal_bank.toml --only drc,lvs --out build/signoff/cal_bank-decks -j 4

Both passed. drc found the GDS equal to the database and no marker in a
judged rule, on 36 of the die's 156 windows, with 16,791 markers in the
rules that stock blocks break too. lvs traced every port label, no short
and no open among 47,464 nets, and every n-well to a tap.

Not checked
-----------

- The full sign-off (power, ir, sdc, exceptions, equivalence and the rest)
  was not run on this bank.
- The final netlist was not proved equal to the RTL.
- The chains were not shifted in simulation after the end moves of this
  run.
- Static drop and idle power were not measured.
