Top hold cells by path class
============================

The routed top carries 6,658 hold cells. The hold repair added 2,489 of them
at the clock tree stage, 3,946 on the global routes and 223 in the routed
ECO. This record sorts each of them by the path that it sits on, measures the
clock at both ends of that path, and weighs the fixes that the figures
justify, before and after the fixes that the figures called for.

Running the check
-----------------

The check reads several stages of one layout run, so you first copy them,
with the bank's timing views, into a snapshot that a rebuild cannot touch::

   make hold-classes-snapshot hold-classes
   make hold-classes-selftest

The figures before the fix come from one run of ``hold-classes`` at 2
threads, which took 36 s, on a snapshot whose checksums ``snapshot.sum``
keeps beside it (``final.odb`` ad066c23, ``final.spef`` c79a6708,
``4_cts.odb`` 4607bd2b, ``5_route.odb`` 12919aae). Its tables are in
``build/checks/hold_classes/summary.txt``, and one table for each session
lists every segment's path.

How the check works
-------------------

A hold cell is an instance named ``hold`` and a number, the name that the
repair gives each cell that it adds for hold. The placed database has none,
the tree stage's database has 2,489 and the routed one 6,435, and all of
them are still in the final database, so the stage that added a cell is read
from these lists. Every hold cell is a buffer (4,070 BUFx2, 2,551 BUFx4, 35
BUFx3 and 2 BUFx6f).

Hold cells in series, each driving only the next, form a segment, and every
cell of a segment lies on the same paths. For each of the 2,760 segments the
check finds the worst hold path through it in the functional and the shift
mode at one corner, on the extracted SPEF, and sorts the segment by the ends
of that path.

.. list-table::
   :header-rows: 1

   * - Class
     - Path
   * - ``scan_shift``
     - into a scan flop's SI or a bank's ``scan_in`` pin, or from a
       ``scan_in`` port or a bank's ``scan_out`` pin
   * - ``top_to_bank``
     - top register to a bank input pin
   * - ``bank_to_top``
     - bank output pin to a top register
   * - ``inside_top``
     - top register or clock gate to a top register or clock gate
   * - ``ports``
     - input port to a register, or register to an output port

For both ends the check walks the clock net back through buffers and gates
to the clock port, finds the last cell that the two ends share (the common
point) and counts the clock cells below it on each side. It reads the early
and late clock arrival at both clock pins and at the common point. A bank
end counts its ``clk`` pin's arrival plus the clock tree path of the bank's
timing view. The delay that the hold cells add to a path is the sum of their
own arcs and of the wires from one hold cell to the next, and the slack
without them is the path's hold slack less that delay.

The check runs at FF and at SS, and again at both corners on the tree
stage's database with the estimates from placement that its repair used.
That session gives the hold slack that the tree stage's log gives after
repair (6.8 ps at FF and 22.0 ps at SS), so it sees what the repair saw. On
the final database the sessions give 10.5 ps at FF and 27.1 ps at SS. The
final stage's own report gives 10.7 ps at FF, and the difference was not
traced.

To test the counted delay, the check takes the hold cells off 38 paths that
share no cell, start or end, on the final database with estimates from
placement, and times each path again. The hold slack fell by 40.8 ps at the
median, against 43.4 ps counted, and at most 10.8 ps more than counted. On 37
of the 38 paths the counted slack and the slack after the cells were taken
off agree on whether the path meets the 6 ps margin. The one that differs is
a scan hop counted at 4.1 ps that measured 7.9 ps. The counted slack without
the cells is therefore a little pessimistic.

Where the hold cells are
------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Tree, route, ECO
     - Endpoints
     - Across branches
     - Meet the margin without
     - Needed (estimate)
   * - ``bank_to_top``
     - 1,689
     - 181, 1,496, 12
     - 475
     - 1,689
     - 1,145
     - 113
   * - ``inside_top``
     - 1,340
     - 476, 847, 17
     - 556
     - 1,119
     - 1,329
     - 4
   * - ``scan_shift``
     - 3,179
     - 1,484, 1,502, 193
     - 1,010
     - 3,076
     - 318
     - 1,090
   * - ``ports``
     - 450
     - 348, 101, 1
     - 130
     - 0
     - 1
     - 380
   * - All
     - 6,658
     - 2,489, 3,946, 223
     - 2,171
     - 5,884
     - 2,793
     - 1,587

No hold cell lies on a path from the top into a bank. A cell meets the
margin without if its segment's worst path, with every hold cell on it taken
off, still meets 6 ps at FF and at SS. The needed count gives each worst path
that misses the margin without its hold cells as many cells as it lacks at
the mean delay of those cells, at the worse corner, each path once. A cell is
across branches if the ends of its path part at the clock root. The class is
that of FF, and 366 cells fall in another class at SS.

.. list-table::
   :header-rows: 1

   * - Class and ends
     - Unshared insertion, FF and SS
     - Clock gap, FF and SS
     - Nominal skew, FF
     - Slack without, FF and SS
   * - ``bank_to_top``, across
     - 237 ps, 406 ps
     - 28.8 ps, 53.6 ps
     - −1.6 ps
     - 17.9 ps, 45.2 ps
   * - ``inside_top``, across
     - 236 ps, 402 ps
     - 28.1 ps, 57.7 ps
     - −4.2 ps
     - 17.9 ps, 40.9 ps
   * - ``inside_top``, one branch
     - 1 ps, 1 ps
     - 0.3 ps, 0.3 ps
     - 0.0 ps
     - 41.3 ps, 92.7 ps
   * - ``scan_shift``, across
     - 234 ps, 401 ps
     - 30.2 ps, 58.9 ps
     - −1.9 ps
     - −4.1 ps, 23.6 ps
   * - ``scan_shift``, one branch
     - 73 ps, 114 ps
     - 11.8 ps, 19.8 ps
     - 1.7 ps
     - 9.4 ps, 36.2 ps
   * - ``ports``
     - no common point
     -
     -
     - −18.1 ps, −11.0 ps

These are medians over the segments' worst paths. The unshared insertion is
the launch clock below the common point. The clock gap is the late capture
clock less the early launch clock less the pessimism removed at the common
point, and the nominal skew is capture less launch midway between early and
late. The worst path of three classes at FF, from the summary::

   path                                                           launch early      capture late     common point early/late  levels  slack  inserted (cells)  slack without
   u_bank4/obs_data[19] -> u_crossbar.slot_data[8][19]$_DFF_P_/D  297.6 gate_bank4  340.3 gate_corr  clk_root 74.6/85.0       10/15   81.7   83.5 (5)          -1.8

   path                                                                         launch early  capture late     common point early/late  levels  slack  inserted (cells)  slack without
   u_reader.rd_rot[0]$_DFFE_PP_/QN -> u_crossbar.rot_q[0]$_DFF_P_/D             291.8 free    338.0 gate_corr  clk_root 74.6/85.0       17/15   42.7   44.1 (3)          -1.4

   path                                                                                launch early  capture late     common point early/late  levels  slack  inserted (cells)  slack without
   u_gate_control.bank_enable[0]$_DFF_P_/QN -> u_crossbar.slot_data[8][31]$_DFF_P_/SI  107.8 head0   340.7 gate_corr  clk_root 74.6/85.0       3/15    102.6  288.8 (21)        -186.2

Cause
-----

Most hold cells are not needed by the paths that they sit on. 2,793 of the
6,658 lie on paths that meet the 6 ps margin at FF and at SS with every hold
cell on the path taken off, among them 1,329 of the 1,340 inside the top and
1,145 of the 1,689 from the banks into the top. The repair added them where
an end already met the margin, and its own view shows it. The tree stage's
database, as its repair left it, has 650 of its 2,489 cells on such paths,
469 of the 472 inside the top among them. On the global routes the repair
started from 232 ends under the margin, the worst at −11.9 ps (the routing
stage's log), and added 3,946 cells, of which 2,105 meet the margin without
them on the final layout. In the ECO it started from 3 ends under the margin
and added 223. The layout tool's repair keeps hold slack in hand at ends that
already meet the margin unless it is told not to (the Tools document in
``tools/`` names the tool).

The branches themselves are balanced, and the nominal skew between launch
and capture is within 5 ps at the median in every class. What they do not
share is their insertion below the clock root, 235 ps at FF and 400 ps at
SS, and the derates turn it into a clock gap of 28 to 30 ps at FF and 54 to
59 ps at SS on paths across branches, against 0.3 ps within one leaf. This
confirms the gap of about 30 ps that Top clock tree, routing and final views
(section Stages) worked out from the derates, while the unshared insertion
at FF is 235 ps rather than 300 ps. 5,884 hold cells sit on paths
across branches.

The gap costs cells only where the data path is short. Paths between
registers with logic between them keep 18 ps at FF and 41 ps at SS without
any hold cell, so the gap alone needs no cell there. A scan hop from QN to
SI has no logic, so a hop across branches misses the margin by 4 ps at FF at
the median, and these hops need 1,068 of the 1,587 cells that the paths
need. Seven scan hops start at a gate's enable flop, which is clocked at the
gate's head, 102 to 203 ps (nominal) before the register that it feeds at
FF. They take 13 to 21 cells each, 117 in all. The ports need 380 cells,
because an input port shares no clock with its register, its minimum input
delay of 0 counts from the mean clock arrival, and the late capture clock
with 8 ps of uncertainty leaves them 18 ps short at FF at the median.

Fixes
-----

Each estimate below comes from the summary of the same run. It counts the
cells that the paths would need after the fix alone, by the rule of the
needed column, so the estimates overlap and do not add up.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells saved (estimate)
     - Basis
   * - Hold repair only at ends that miss the margin
     - 5,071
     - 6,658 placed, about 1,587 needed
   * - Scan chains stitched branch by branch
     - 952
     - 813 scan hops across branches lack the margin, and at most 88 would
       stay (8 chains, 12 branches)
   * - The branches' delay buffers as one tapped line, so that two branches
       share the clock down to the shallower head
     - 818
     - median gain 12.1 ps at FF and 22.4 ps at SS
   * - HB4xp67 delay cells in place of buffer chains
     - 416
     - 3.1 times the delay of a BUFx2 at FF and 3.5 times at SS (45.8 ps
       against 14.7 ps at FF at 10 ps and 1.44 fF), at the area of a BUFx4
   * - Hold margin 0 ps
     - 465
     -
   * - The first four together
     - 6,405
     - about 253 cells left

The cause justifies the first fix before all others. It keeps the 6 ps
margin, removes the cells that no path needs, and needs the repair's own
option at the tree stage, on the global routes and in the routed ECO, which
belongs in the layout hooks under ``tools/``. The routed ECO then catches any
end that extraction pushes under the margin.

Stitching each chain branch by branch is the next, because scan hops across
branches hold most of the cells that the paths need. The stitch runs before
the clock tree, but a flop's branch already follows from the gate that clocks
it. The enable flops on the gate heads should end their chain segment, or
stand next to the gates' own flops, which removes the 117 cells of the seven
hops from them.

The tapped delay line is the only later split point that the tree allows,
since each bank keeps its own gate at the root (Specification, section
Clock gating and idle power). It gains about 12 ps at FF on paths across branches
and is worth doing with the stitching.

The HB cells are barred at the top by the ``*xp*`` pattern of the don't-use
list in ``flow/common/asap7.tcl``, which keeps the small cells that crowd
pins out of the design. Allowing HB4xp67 to the hold repair alone saves
about 400 cells more, once pin access to it is tried on the routed top.

The hold margin stays, because the specification keeps 6 ps of hold margin
in each block for flat timing (Specification, section Budgets). The port registers keep
their cells, because an earlier clock at them would move them out of the
window of port-register arrivals that the port budgets assume (Design
review, finding R2-2). Moving the registers that take bank outputs onto their bank's branch
is not justified, since those paths need only 113 cells.

After the fix
-------------

The first two fixes went into the flow at commit ``ddc323b``. The layout
hooks give the top's repair at the tree stage, on the global routes and in
the routed ECO the option that pads only ends that miss the margin, and the
top's chains are stitched branch by branch, each clock gate's flops and the
ungated ones in a snake of their own and the flops that drive a gate's
enable pin through buffers last. The bank's flow is unchanged. The same
check then ran on the rebuilt top (``final.odb`` 4982f8aa, ``final.spef``
13aa5fff).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells before
     - Hold cells after
     - Meet the margin without, after
   * - ``bank_to_top``
     - 1,689
     - 511
     - 478
   * - ``inside_top``
     - 1,340
     - 5
     - 5
   * - ``scan_shift``
     - 3,179
     - 86
     - 7
   * - ``ports``
     - 450
     - 517
     - 9
   * - All
     - 6,658
     - 1,119
     - 499

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``9a970a6``)
     - After (``ddc323b``)
   * - Cells of the routed top
     - 53,165
     - 47,929
   * - Hold cells (tree, route, ECO)
     - 6,658 (2,489, 3,946, 223)
     - 1,119 (537, 543, 39)
   * - Flow's final hold slack at FF
     - +10.7 ps
     - +7.0 ps
   * - Flow's final setup slack at SS
     - +13.2 ps
     - +8.4 ps

Sign-off's hold and setup slack and the idle-to-full power ratio of the
rebuilt top are in the whole run's record (``runs/signoff_imd3cal.rst``) and
in ``runs/power.rst``.

The ports keep their cells, as the cause says they should. Of the 511 cells
from the banks into the top, 478 meet the margin without them on the final
layout. The repair on the global routes added them where the estimates of
those routes showed a miss that extraction no longer shows. Two scan hops
still start at a bank gate's enable flop (``u_gate_control.bank_enable``),
whose output reaches the gate through logic, so the stitch did not find it,
and they take 30 cells. The tapped delay line and the HB delay cells were
not tried, since the cells that the paths still need are now mostly the
ports' own.

Self-test
---------

``hold-classes-selftest`` feeds the check three bad inputs and passes only
if each one stops it with its own message.

.. list-table::
   :header-rows: 1

   * - Input
     - Stopped with
   * - the placed database, which has no hold cells
     - no hold cells (hold<N>) in 3_place.odb
   * - a SPEF with the first half of its nets
     - half.spef leaves 6658 hold cells unannotated
   * - a path table with one field cut off a line
     - the summary's unparsed line

Handed the good database in place of the placed one, the self-test's own
harness failed as it should.

Not checked
-----------

- The needed count and the savings are estimates from one layout. Each worst
  path counts once at the mean delay of its hold cells, a cell that serves
  two paths counts for each, and no fix was run through the flow. A changed
  hold repair also changes what setup repair and placement do after it.
- The global-route estimates that the routing stage's repair used were not
  rebuilt, because the snapshot holds no route guides. That stage's figures
  come from the final layout and from its log.
- TT was not timed.
- The removal test covered 38 paths at FF, on estimates from placement, not
  on extracted wires.
- Pin access of the HB cells was not tried.
- The check does not run in CI, because CI does not route the top.
