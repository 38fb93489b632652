Idle-to-full power ratio
========================

Standard-cell power while idle must be at most 15% of that during sustained
iterations, measured on the final netlist from the testbench's two windows at
SS 0.63 V 100 C, with TT recorded too (specification, Clock gating and idle
power). The figures below come from ``make power`` with ``CHECKS_BANK_DEF``
and ``CHECKS_TOP_DEF`` pointing at copies of both levels' routed
``final.def``, the bank's (7096256ed14a) and the top's (d7f86c9cf49d), taken
together.

How it is measured
------------------

The activity is that of a gate-level run, not RTL activity mapped onto the
netlist. The bench ``tb/imd3cal_tb.sv`` runs ``+test=workload`` on the top's
netlist with six copies of the bank's netlist, cells modelled from their
Liberty functions and the own SRAM and clock gate models of ``tb/models/``.
It passed on the netlists (``BENCH PASS``, four captures, commits and bursts)
and printed its windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Start (ns)
     - End (ns)
     - Cycles
   * - Idle, engine disabled, streams running
     - 734.813
     - 3,785.813
     - 4,500
   * - Sustained, back-to-back iterations
     - 6,357.467
     - 13,814.111
     - 10,998

A second run with the same seed dumps the nets of the top and of each bank,
not the cells' insides, during both windows (``tests/power/power_dump.sv``),
and must print the same window figures as the first. The dump holds 1.13 GB.

Each window is then reported at each corner in a session of its own
(``tests/power/power.tcl``): the corner's cell Liberty, the bank linked as a
netlist into all six instances, each level's parasitics extracted from its
routed wires (the bank's read once for each instance), the functional
constraints and the window's part of the dump, read with its nets. Every one
of the 1,247,734 pins took its activity from the dump. The standard-cell
power is the sum of the sequential, combinational and clock groups, so the
24 SRAMs (macro group) are left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Window
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Cells (mW)
     - Cell leakage (mW)
   * - SS
     - idle
     - 4.054
     - 4.097
     - 2.022
     - 10.172
     - 3.843
   * - SS
     - sustained
     - 33.370
     - 26.121
     - 13.948
     - 73.439
     - 3.563
   * - TT
     - idle
     - 4.328
     - 1.614
     - 2.415
     - 8.357
     - 0.482
   * - TT
     - sustained
     - 40.900
     - 28.784
     - 17.639
     - 87.323
     - 0.451

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle over sustained
     - Limit
   * - SS 0.63 V 100 C
     - 13.85%
     - 15%
   * - TT
     - 9.57%
     - none, recorded

The limit is met at SS, with 1.15 points to spare. The margin shrank when
the top was routed: on the same bank with the top's placement
(``3_place.def`` 96d6e997ad5e, no top tree, estimated wires) the ratio was
8.53% at SS and 5.29% at TT, with 5.58 mW of idle cell power at SS. The
routed top adds 4.59 mW to the idle window at SS and 8.06 mW to the
sustained one. Two parts of it weigh on the idle window:

- The clock group rose from 0.12 to 2.02 mW. It is the top's new clock
  tree, whose root and trunk run while the engine idles.
- Combinational leakage rose from 1.90 to 3.08 mW, with the top's SLVT cells
  up from 4,268 to 14,425 (see the threshold flavour record).

Recovering Vt on the routed top would lower the leakage and widen the
margin. The rest of the idle power is mostly the flops' own internal power,
3.32 mW at SS, from the registers that stay clocked while idle.

.. list-table::
   :header-rows: 1

   * - Layouts
     - SS ratio
     - TT ratio
   * - First routed bank, older placed top
     - 8.14%
     - 5.14%
   * - Second routed bank, older placed top
     - 8.92%
     - 6.15%
   * - This bank, the top's previous placement
     - 8.52%
     - 5.48%
   * - This bank, the top's last placement
     - 8.53%
     - 5.29%
   * - This bank, the routed top
     - 13.85%
     - 9.57%

Self test
---------

``make power-selftest`` reports the sustained window's activity as the idle
window. The summary failed on it as it must::

   power summary: FAIL, idle power is 100.00% of sustained power at SS, above the limit of 15%

Not checked
-----------

The SRAM views are typical only and are left out of the ratio as the
specification asks. Glitches are not counted, since the simulation has no
cell delays. Sign-off's own extraction was not available, so the parasitics
are those that the check extracts from each ``final.def``.

Final layouts
-------------

After the top was rebuilt with SLVT barred from repair (commit ``3d559af``),
``make power`` was run again on the netlists and parasitics of the two whole
sign-off runs (``build/signoff/*/layout/final.v``). The windows were the
same, and the ratio passed at both corners::

   FIGURE power_cells_idle_SS_mw 8.23051
   FIGURE power_cells_busy_SS_mw 70.0881
   FIGURE power_idle_ratio_pct_SS 11.743
   FIGURE power_idle_ratio_pct_TT 9.079
   power: PASS

The ratio fell from 13.85% to 11.74% at SS, because the top no longer has
SLVT cells, whose leakage dominated its idle power.

Top with hold repair at missing ends only
-----------------------------------------

The top was rebuilt at commit ``ddc323b`` with hold repair only at the ends
that miss the margin and with its chains stitched clock branch by clock
branch (``runs/imd3cal_hold.rst``), which took its hold cells from 6,658 to
1,119. ``make power`` then ran in the sign-off make at commit ``f7fc410``,
on the netlists and parasitics of both levels' whole sign-off runs (the
bank's ``final.def`` 7096256ed14a, the top's 82a0af283274). The windows were
the same, and the ratio passed at both corners::

   FIGURE power_cells_idle_SS_mw 8.48057
   FIGURE power_cells_busy_SS_mw 70.3751
   FIGURE power_cells_idle_TT_mw 7.95275
   FIGURE power_cells_busy_TT_mw 85.4899
   FIGURE power_idle_ratio_pct_SS 12.051
   FIGURE power_idle_ratio_pct_TT 9.303
   power: PASS

.. list-table::
   :header-rows: 1

   * - Top
     - Idle at SS (mW)
     - Sustained at SS (mW)
     - SS ratio
     - TT ratio
   * - 6,658 hold cells (commit ``3d559af``)
     - 8.23
     - 70.09
     - 11.74%
     - 9.08%
   * - 1,119 hold cells (commit ``ddc323b``)
     - 8.48
     - 70.38
     - 12.05%
     - 9.30%

The ratio rose by 0.31 points at SS and keeps 2.95 points to the limit.
Fewer hold cells did not lower the idle power: idle cell power rose by
0.25 mW and sustained by 0.29 mW. The power of each cell group was later
compared on the tops just before and after the hold change
(``runs/power_groups.rst``). The rise comes from the clock tree of the top's
ungated branch, built with 142 buffers against 110 on the placement that the
branch-by-branch stitch gave, which adds about 0.17 mW to both windows. The
hold cells alone lowered the ratio by 0.03 points.
