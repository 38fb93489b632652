Release 1.1 hand-off views
==========================

The ECO top of release 1.1 is handed off with the same views as the
released top. This record covers the first build of its abstract and timing
views, their comparison with release 1.0.1 and the picture of the new cells
in the spine. Everything below was run on the sources of commit
``778b0fc`` together with the view rules, the comparison script and the
picture script that this record comes with, on the ECO layout of the
closing run (``final.def`` 5b7543c380aa) and the released top of release
1.0.1 (``final.def`` 82a0af283274). The ECO rules were not yet included
from the ECO's make file then, so they were given to make on its command
line (they are now, and ``make eco-handoff`` builds the views)::

   make -f Makefile -f flow/imd3cal_eco/views.mk eco-views PNR_THREADS=4
   make -f Makefile -f flow/imd3cal_eco/views.mk eco-views-compare PNR_THREADS=4
   make -f Makefile -f flow/imd3cal_eco/views.mk eco-picture PNR_THREADS=4

Views
-----

``eco-views`` wrote the abstract and the three timing views, one corner a
session, from ``flow/imd3cal/views.tcl`` unchanged, in 15 s in all. The
ECO layout was not rebuilt, because the views' stamp takes the layout's
files by checksum and never asks its rules to run. A second call did
nothing. Each session reports the block's own slack before it writes the
view, with the functional constraints less their driving cells:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 1.0.1 (ps)
     - Setup, 1.1 (ps)
     - Hold, 1.0.1 (ps)
     - Hold, 1.1 (ps)
   * - SS
     - 8.4
     - 4.7
     - 7.7
     - 7.6
   * - TT
     - 117.9
     - 117.2
     - 2.4
     - 2.2
   * - FF
     - 160.5
     - 160.1
     - −0.9
     - −0.8

Comparison
----------

``eco-views-compare`` wrote ``build/imd3cal_eco/views/compare.rpt``. The
abstract, the mode constraints and the bank views that both view sets read
are identical. Every Liberty view keeps its pins, their loads and limits,
and its 541 arcs, and every arc moves. From the report::

   LEF imd3cal.lef
     size            411.804 x 274.59 um
     pins            284, 997 shapes on M1 M2 M4 M5 M6 M8 M9
     obstructions    13 shapes on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP
     result          identical: size, every pin's direction, use, layer and shapes, obstructions

   Liberty imd3cal_SS.lib
     cell area       62711.141 um2 released, 62747.518 um2 ECO (+36.377)
     pins            282 (199 input, 83 output); direction, capacitance and limits: identical
     timing arcs     541 in both, 0 only released, 0 only ECO
     arcs changed    12 by at most 0.1 ps, 156 up to 1.0 ps, 369 up to 5.0 ps, 4 more; 11 with new table axes
       coef     rising_edge +2.16 (coef_data[26]), rising_edge early +1.64 (coef_data[13])
       obs      hold_rising +1.60 (obs_data[15]), setup_rising -1.32 (obs_data[12])
       tx       hold_rising +1.86 (tx_data[12]), setup_rising -1.56 (tx_data[10])

   Files by checksum (sha256, first 12 digits)
     final.gds                9e88a9e632e8 49f317c42456  changed
     final.def                82a0af283274 5b7543c380aa  changed
     final.v                  f0547ea4048b 0b930c933eae  changed
     final.spef               13aa5fffb6df 2ba2fabafbb9  changed
     views/imd3cal_SS.spef    7d41e4ac934e ad066aa82c4f  changed
     views/imd3cal_func.sdc   3b58f9ddbfdf 3b58f9ddbfdf  identical
     views/imd3cal_shift.sdc  b8eae87efd13 b8eae87efd13  identical

   Largest arc change per corner
     SS  scan_out[1] from clk rising_edge: worst value +13.83 ps, largest entry +13.89 ps
     TT  clk from clk min_pulse_width: worst value +11.70 ps, largest entry +11.70 ps
     FF  clk from clk min_pulse_width: worst value +12.27 ps, largest entry +12.31 ps

The ``clk`` tree's insertion in the views grows by 1.15 to 1.33 ps at SS,
and the functional ports follow it. The ``scan_out[1]`` change was traced
by hand in a timing session with the views' own set-up at SS and two
reports added, on both final databases (not a make target). The chain's
last flop, ``u_writer.wr_addr[6]``, sits on the clock leaf net
``clknet_leaf_86_clk_free_net``, to which the ECO joined ten of the
``u_registers.saturated`` flops:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - Loads of ``clknet_leaf_86_clk_free_net``
     - 10
     - 20
   * - Clock slew at ``u_writer.wr_addr[6]/CLK`` (ps)
     - 29.16
     - 50.34
   * - Clock arrival at that pin, capture side of setup (ps)
     - 470.26
     - 478.54
   * - Clock to ``QN`` (ps)
     - 76.42
     - 80.67

The later and slower clock also reaches the released flops on that leaf
(``u_registers.ack_rdata[23]``, ``u_registers.apply_write`` and eight bits
of ``u_writer.wr_addr``). The ECO's own timing of the routed top includes
it, and its setup and hold closed. The other ``scan_out`` changes, up to
5.81 ps at SS (``scan_out[3]``), were not traced.

The comparison was made to fail once on each of these bad inputs, given a
folder under ``/tmp`` that links the ECO's files and replaces one of them. Each ended with exit 1 and wrote no
report::

   compare_views: FAIL /tmp/eco_bad/views/imd3cal_FF.lib: unreadable text at offset 399990
   compare_views: FAIL /tmp/eco_bad/views/imd3cal_FF.lib: expected '}', found 'end of file' at token 39588
   compare_views: FAIL /tmp/eco_bad/views/imd3cal_FF.lib: missing
   compare_views: FAIL /tmp/eco_bad/views/imd3cal.lef: line 38: unexpected 'SHAPE_WRONG ABUTMENT' in PIN apb_paddr[1]

The first two are the FF view cut after 400,000 bytes and after 12,000
lines, the third has it removed, and the fourth has a statement that LEF
does not know put into a pin. Two changed copies were also read, to see
that a difference is reported rather than passed. One pin shape of
``apb_paddr[0]`` moved by 0.1 um gave ``result DIFFERS in 1 items``, and
a pin capacitance changed from 0.0147 to 0.0247 fF gave ``1 differences``
with the pin named, both with exit 0.

Picture
-------

.. image:: imd3cal_eco_spine.png
   :width: 640
   :alt: Spine of the ECO top with the new cells in yellow

``eco-picture`` read ``final.def`` into OpenROAD on the offscreen platform,
selected the 279 new cells of ``3_route_cells.txt`` and drew the box around
them with 4 um of margin, x 43.5 to 299.6 um and y 120.2 to 172.2 um, at
0.15 um a pixel. The selection is drawn only in the GUI, so the session
runs with ``-gui``. The palette step gave 1,707 x 346 pixels in 89 colours
and 164,455 bytes.

The new cells are yellow, and the released cells are grey outlines, with
fillers, pins and wires left out. Along the top run the south edges of
``u_bank0``, ``u_bank1`` and ``u_bank2`` with the two channels between
them, and the dark box right of centre is the clock root's region. The
17 ``u_update.sat_mask`` flops and their logic form the dense group at
x 87 to 96 um, and the 17 ``u_registers.saturated`` flops lie at x 122 to
147 um. Single cells reach east past the root region to x 295 um, where
the new read terms feed ``u_registers.ack_rdata``, and buffers lie between
the groups. Black areas hold fillers alone.

What was not checked
--------------------

- The release 1.1 views were not read back into a wrapper, as release
  1.0.1's were, so the port margins that they give were not compared with
  the routed ECO top.
- The comparison reads the Liberty pins, their loads and limits, and every
  arc's delay, transition and constraint tables. It does not read power or
  leakage. The GDS, DEF, netlist and SPEF are compared by checksum alone.
- The −0.8 ps of hold at FF in the view session is that of the released
  top's session too (−0.9 ps), with ideal edges at the inputs. Its path was
  not traced.
- The picture marks the 279 new cells only. The 13 released cells that the
  ECO resized are drawn as released cells.
- Release 1.1 is not signed off, and nothing here changes that.

Read-back
---------

``make handoff-readback HANDOFF_TOP=build/imd3cal_eco
HANDOFF_BUILD=build/handoff_eco`` at commit ``3e6d8f3``, which ``make
eco-readback`` now runs, read the 1.1 views back into a wrapper and timed each port group
at its budget at SS and FF, as ``make handoff-readback`` does for release
1.0.1 (``runs/handoff_readback.rst``). All 20 comparisons passed, and the
largest difference from the routed ECO top was 2.47 ps (``apb_in`` setup
at FF), as in release 1.0.1. From ``build/handoff_eco/results/readback.txt``::

   group     corner  check  views    routed   credit  difference  verdict
   tx        FF      hold   7.44     8.31     0.00    -0.87       pass
   obs       SS      setup  11.78    11.08    0.00    0.70        pass
   obs       FF      hold   5.92     6.84     0.00    -0.92       pass
   coef      SS      setup  82.27    102.05   17.85   -1.93       pass
   apb_in    FF      setup  2362.09  2364.56  0.00    -2.47       pass
   readback: 20 passed, 0 failed

The release run at ``ccbe57e`` rebuilt the views with the same checksums,
and its ``eco-views-compare`` wrote the same report.
