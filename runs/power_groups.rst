Idle power by cell group
========================

The idle-to-full ratio of standard-cell power rose at SS when the top was
rebuilt with hold cells only at the ends that miss the margin and with its
scan chains stitched clock branch by clock branch (commits ``17cf4ac`` and
``ddc323b``). The top lost 5,654 hold cells, yet its idle power went up.
This record splits the power of both windows into cell groups on the top
before and after that change and finds where the rise comes from.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Built at
     - Bank ``final.def``
     - Top ``final.def``
     - Top hold cells
   * - Before the hold change
     - ``83151bd``
     - 7096256ed14a
     - 2151bb8c41ee
     - 6,773
   * - Released
     - ``7e56ee8``
     - 7096256ed14a
     - 82a0af283274
     - 1,119

Both were built from the RTL with ``make handoff``, the layouts of
``83151bd`` at 4 threads in a build folder of their own. These reproduced
the checksums that the hand-off read-back and crossing slack records of that
time give, and the released layouts those of the release run. No commit between
``83151bd`` and ``17cf4ac`` changes the RTL or the layout flow, and none
after ``ddc323b`` does either, so the two layouts differ by the hold change
alone.

The 11.74% figure of the idle power record is older. It was measured on the
top of commit ``3d559af``, and three layout changes lie between that top and
``83151bd``: the via stack spacing and the routed ECO's setup margin
(``17e7c7e``), the top's clk flops stitched behind the last bank
(``b289711``) and the bank's M5 and M6 straps over the top's cell area
(``7cd4153``). That layout was not rebuilt here.

How it is measured
------------------

``make power-groups`` runs ``tests/power/power_groups.tcl`` once for each
window and corner. The session reads what the power check reads
(``tests/power/power.tcl``), with the same dump of the bench's idle and
sustained windows, and writes the check's own report. It then sorts every
leaf instance of the top and of the six banks into one group:

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
   * - Hold cells
     - named ``hold`` and a number, the name that hold repair gives the
       buffers that it adds. Each must be a buffer.
   * - Clock tree
     - every cell whose outputs all lie in the clock network: tree, root,
       head, trunk and delay buffers and the clock gates
   * - Registers
     - every other cell with a sequential timing view
   * - SRAMs
     - the 24 macros
   * - Rest
     - every other cell with a timing view

Fillers and taps have no timing view and carry no power, so they are counted
apart. Any other instance without a view stops the session, and so does a
group with no instance. The session writes the sums of each group at each
level and a listing of every cell with its power.

``tests/power/power_groups.py`` then checks that the groups add up to the
report's own groups (clock tree to Clock, registers to Sequential, hold cells
and rest to Combinational, SRAMs to Macro) within a millionth of the total,
that the four cell groups give the power check's standard-cell figure, that
at least 95% of the pins took their activity from the dump, and that both
layouts were reported over the same windows. The SRAMs stay out of the
ratio, as in the power check.

To run it on the layouts of a build folder and compare them with an earlier
run, you give both folders::

   make power-groups BUILD=FOLDER CHECKS_THREADS=4 POWER_GROUPS_NAME=released \
       POWER_GROUPS_BEFORE=OLD/checks/power_groups POWER_GROUPS_BEFORE_NAME=83151bd
   make power-groups-selftest BUILD=FOLDER CHECKS_THREADS=4

The folder holds each level's ``final.def`` and the bank's LEF view, and
the netlists, the parasitics, the gate-level runs and the dump are written
inside it. Without ``BUILD`` the check reads the main build and the power
check's dump.

Each layout had its own gate-level run and dump of the workload, and both
printed the same windows (idle 734.813 to 3,785.813 ns, sustained 6,357.467
to 13,814.111 ns). Every pin took its activity from the dump, 1,242,586 of
them before the change and 1,231,998 after. Each of the eight sessions took
about 70 s at 4 threads.

Results
-------

Power in mW from ``make power-groups`` on both layouts. The parasitics are
those that the checks extract from each ``final.def``, read at both
corners.

.. list-table:: SS 0.63 V 100 C
   :header-rows: 1

   * - Group
     - Cells before
     - Cells released
     - Idle before
     - Idle released
     - Sustained before
     - Sustained released
   * - Hold cells
     - 15,131
     - 9,477
     - 0.290
     - 0.243
     - 3.607
     - 3.398
   * - Clock tree
     - 2,635
     - 2,667
     - 1.934
     - 2.109
     - 13.823
     - 14.005
   * - Registers
     - 46,662
     - 46,662
     - 3.861
     - 3.844
     - 32.927
     - 32.954
   * - Rest
     - 251,529
     - 251,833
     - 2.297
     - 2.370
     - 20.623
     - 20.822
   * - Standard cells
     -
     -
     - 8.382
     - 8.566
     - 70.980
     - 71.179
   * - SRAMs, not in the ratio
     - 24
     - 24
     - 3.099
     - 3.099
     - 30.250
     - 30.250

.. list-table:: TT
   :header-rows: 1

   * - Group
     - Idle before
     - Idle released
     - Sustained before
     - Sustained released
   * - Hold cells
     - 0.315
     - 0.274
     - 4.485
     - 4.231
   * - Clock tree
     - 2.306
     - 2.524
     - 17.482
     - 17.707
   * - Registers
     - 4.264
     - 4.230
     - 40.731
     - 40.729
   * - Rest
     - 0.978
     - 1.030
     - 23.615
     - 23.816
   * - Standard cells
     - 7.864
     - 8.059
     - 86.313
     - 86.483

.. list-table::
   :header-rows: 1

   * - Corner
     - Ratio before
     - Ratio released
   * - SS
     - 11.809%
     - 12.035%
   * - TT
     - 9.111%
     - 9.318%

The released ratio at SS is 0.016 points below the 12.051% that the power
check gave on sign-off's extraction of the same layouts.

The last column below gives the change of the ratio if that group alone had
changed, so the rows add up to the whole rise::

   FIGURE power_groups_change_hold_SS_ratio_pts -0.0308
   FIGURE power_groups_change_clock_tree_SS_ratio_pts 0.2158
   FIGURE power_groups_change_register_SS_ratio_pts -0.0283
   FIGURE power_groups_change_rest_SS_ratio_pts 0.0691

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Idle at SS (mW)
     - Sustained at SS (mW)
     - Ratio at SS (points)
     - Ratio at TT (points)
   * - Hold cells
     - −5,654
     - −0.047
     - −0.210
     - −0.031
     - −0.021
   * - Clock tree
     - +32
     - +0.175
     - +0.183
     - +0.216
     - +0.228
   * - Registers
     - 0
     - −0.017
     - +0.027
     - −0.028
     - −0.039
   * - Rest
     - +304
     - +0.073
     - +0.199
     - +0.069
     - +0.039
   * - Standard cells
     -
     - +0.184
     - +0.199
     - +0.226
     - +0.208

Every change is at the top. The banks' groups agree between the two runs
within 0.5 uW, as they must with the same bank layout and the same activity.

Where the rise comes from
-------------------------

The rise comes from the clock tree of the ungated branch, not from the hold
cells. Summed by the net that each tree buffer's name carries, the cell
listings of both runs give:

.. list-table::
   :header-rows: 1

   * - Top tree
     - Buffers before
     - Buffers released
     - SS before (mW)
     - SS released (mW)
   * - Ungated branch (``clk_free_net``)
     - 110
     - 142
     - 1.449
     - 1.622
   * - APB clock (``pclk``)
     - 11
     - 14
     - 0.020
     - 0.024

The ungated branch clocks the 2,074 flops that run while the engine idles,
in ``u_registers``, ``u_writer``, ``u_coef_port``, ``u_controller``,
``u_config``, ``u_reader`` and the reset and gate control. Its tree draws the same power in both windows, so its 0.173 mW
is added to idle and sustained power alike, and that raises the ratio by
0.21 points of the 0.23. The gated branches changed only in the sustained
window, by −0.070 and +0.078 mW.

The larger tree was built before any hold cell of the new flow. The tree
stage builds the tree first and repairs hold after it, and its log gives
142 buffers for this branch against 110, with 118 leaf buffers against 95
and buffer fanouts of mostly 16 to 20 against 20 to 25. The sinks are
the same 2,074 flops over the same extent, and in the final layouts their
mean distance to the nearest other sink is 0.80 um against 0.79 um. The only change upstream of
the tree is the branch-by-branch stitch in placement, so the smaller leaf
clusters follow from the placement that it gave. This run did not find which
property of that placement makes them smaller.

The rest adds 0.073 mW to the idle window. The 131 input port buffers draw
0.037 mW more in both windows, and the top's other cells leak 0.032 mW
more, with 23,187 LVT cells against 21,968. The hold cells on their own
lowered the ratio by 0.03 points. The removed cells drew 0.047 mW while
idle against 0.210 mW in the sustained window, a larger idle share than
that of the whole block.

The limit of 15% at SS (specification, Clock gating and idle power) is met
with 2.96 points to spare. A bound on the size of the ungated branch's
leaf clusters could take back up to about 0.2 points. It was not tried.

Self test
---------

``make power-groups-selftest`` ran on the layouts of ``83151bd``. Both
netlists with their hold cells renamed, one top flop given a master with no
timing view, and a stray line in a copy of the group reports each failed as
they must::

   power groups: no instance in group hold
   power groups: instances not classified: 1
   power groups: stray: .../selftest/stray/idle-SS.groups: unparsed line: clock_tree top 1 0 0 0
   power-groups-selftest: PASS

Not measured
------------

The hold repair change and the branch-by-branch stitch were not built apart,
so the stitch is named as the cause from the order of the flow's stages, not
from a layout with one change alone. The 11.74% layout of ``3d559af`` was
not rebuilt. FF was not run, the SRAM views are typical only and left out,
glitches are not counted since the gate-level runs have no cell delays, and
the parasitics are the checks' own extraction, not sign-off's per-corner
one.
