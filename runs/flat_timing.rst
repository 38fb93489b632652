Flat timing across both levels
==============================

The top is timed by the bank's timing view, which leaves out the paths
inside the bank and the wires on both sides of its pins. This run times the
assembled design flat, with each bank linked as its netlist, so that every
crossing is timed from register to register and each block's hold margin is
seen (specification, Budgets). Each level keeps its own derates in the flat
run, so the paths inside a bank are timed as strictly as in the bank's own
sign-off.

The figures below come from ``make flat-timing`` at commit ``23d178c``, run
on copies of both levels' routed layouts taken together: the bank's
``final.def`` (7096256ed14a), its LEF view (4c7d2c27c1a0) and the top's
``final.def`` (9f95c46f07fd). You point the check at such copies with::

   make flat-timing CHECKS_BANK_DEF=... CHECKS_TOP_DEF=... CHECKS_BANK_LEF=... \
       CHECKS_LAYOUTS=... CHECKS_FROM_SIGNOFF=no FLAT_TIMING_BUILD=...

``CHECKS_FROM_SIGNOFF=no`` is needed here. Without it the check reads
sign-off's netlists and SPEF whenever both levels have them, and ignores the
copies. Sign-off's export of the top was made before the top was last
routed, so it was not read.

How it is run
-------------

``tests/flat_timing/level_parasitics.tcl`` writes each level's netlist from
its layout, and its parasitics: extracted where the layout has routed wires,
estimated from the placement where it has none. It also notes whether the
layout has its clock tree.

``tests/flat_timing/flat_timing.tcl`` then runs one session for each mode and
corner. It reads the corner's cell Liberty and the SRAM's view, never the
bank's timing view, links the top with ``u_bank0`` to ``u_bank5`` as
netlists, reads the top's SPEF and the bank's SPEF once for each instance
with ``-path``, and loads the top's SDC of the mode. Clocks are propagated
once both levels have a tree, as here.

The session first times the design with the top's SDC alone. It then reads
the derates and the clock of the bank's SDC of the same mode, without
running the rest of that file, and handles them as follows:

.. list-table::
   :header-rows: 1

   * - Setting
     - Bank SDC
     - Top SDC
     - Flat run
   * - Cell and net delay, whole design
     - early 0.95, late 1.05
     - early 0.95, late 1.05
     - checked equal, carried by the top's
   * - SRAM cell delay
     - early 0.90, late 1.10, on the library cell
     - early 0.90, late 1.10, on every SRAM instance
     - the bank's, on each bank's own four SRAMs
   * - SRAM setup check
     - late 1.10, on the library cell
     - none
     - the bank's, on each bank's own four SRAMs
   * - Clock ``clk``
     - 678 ps (5,000 ps in shift), uncertainty 20 ps setup, 8 ps hold
     - the same
     - checked equal

A derate on a library cell would reach that cell in both levels, so each of
the bank's derates is set on the instances of that bank alone. An instance's
own factor also takes precedence over its library cell's, which would hide a
library-cell derate behind the top's instance derate. A bank derate whose
cells cannot be found stops the session, and so does a whole-design derate
or a clock that differs from the top's.

A probe then shows that the derates reached each bank. For each bank it
takes the worst setup and hold end at an SRAM input and the worst setup and
hold path from an SRAM output, found with the top's SDC alone, and times the
same ends again. The SRAM's check must grow by the ratio of the two levels'
check factors, and the slack must move by the check's change alone. A path
from an SRAM must keep its slack when the bank's delay derate on the SRAM
equals the top's. A miss fails the session.

A session also fails when a loaded driver lacks parasitics. The summary
fails on any failed session or negative slack. All 446 drivers without
parasitics drive no load, so no switching load was left unannotated.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Crossing setup (ps)
     - Crossing hold (ps)
     - Setup inside a bank (ps)
     - Hold inside a bank (ps)
   * - func
     - SS
     - +6.4
     - +24.7
     - +13.7
     - +74.5
     - +6.4
     - +25.1
   * - func
     - FF
     - +151.3
     - +7.5
     - +314.7
     - +41.4
     - +304.8
     - +7.5
   * - shift
     - SS
     - +1,975.2
     - +24.7
     - +2,071.9
     - +74.5
     - +4,328.4
     - +25.1
   * - shift
     - FF
     - +2,224.5
     - +7.5
     - +2,259.1
     - +41.4
     - +4,626.8
     - +7.5

The check passes in both modes at both corners. The worst setup path at
func SS lies in the accumulator of a bank, the worst at func FF runs from
the observation valid input into the capture writer, and the worst crossing
is the capture write data into bank 0::

   worst setup      6.4 u_bank3/g_lane[1].u_lane.u_acc.linear_acc_q[1]$_DFFE_PP_/QN -> u_bank3/g_lane[1].u_lane.u_acc.linear_acc_q[35]$_DFFE_PP_/D
   worst setup    151.3 obs_valid -> u_writer.obs_data_q[36]$_DFFE_PP_/D
   crossing setup     13.7 u_writer.wr_obs[1]$_DFFE_PP_/QN -> u_bank0/wr_obs_q[1]$_DFF_P_/D

The worst hold, +7.5 ps at FF, is the same scan path in each bank, so every
bank keeps its 6 ps of margin with 1.5 ps to spare. At SS the worst hold is
the observation valid input into the capture writer::

   worst hold      7.5 u_bank0/g_lane[1].u_lane.hold_pipe[1][18]$_DFF_P_/QN -> u_bank0/g_lane[1].u_lane.ex_hi[1][13]$_DFF_P_/SI
   worst hold     24.7 obs_valid -> u_writer.obs_data_q[10]$_DFFE_PP_/D

Before and after the bank's derates
-----------------------------------

Each session also reports its figures with the top's SDC alone. The
previous script, run on the same copies, gave the same figures. They differ
from those with both levels' derates only at the SRAM inputs. The SRAM
columns give the worst path into or out of an SRAM:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, top SDC alone (ps)
     - Setup, both levels (ps)
     - Hold, top SDC alone (ps)
     - Hold, both levels (ps)
     - SRAM setup, top SDC alone (ps)
     - SRAM setup, both levels (ps)
     - SRAM hold (ps)
   * - func
     - SS
     - +6.4
     - +6.4
     - +24.7
     - +24.7
     - +132.2
     - +127.2
     - +125.0
   * - func
     - FF
     - +151.3
     - +151.3
     - +7.5
     - +7.5
     - +351.4
     - +351.4
     - +28.7
   * - shift
     - SS
     - +1,975.2
     - +1,975.2
     - +24.7
     - +24.7
     - +4,454.2
     - +4,449.2
     - +125.0
   * - shift
     - FF
     - +2,224.5
     - +2,224.5
     - +7.5
     - +7.5
     - +4,673.4
     - +4,673.4
     - +28.7

The SRAM's setup check is 50 ps for every input, so the bank's check derate
costs exactly 5 ps at every SRAM input. The probe found that in all six
banks and both modes at both corners, and found the hold checks and the
paths from the SRAMs unchanged. At FF the worst SRAM setup path is one from
an SRAM, so that column does not move. The probe's lines for bank 0 at
func SS::

   probe u_bank0 setup into u_bank0/u_ref0.u_ram/ce_in from u_bank0/wr_en_q$_SDFF_PP0_/QN: check 50.00 -> 55.00 ps (x1.1 expected), slack 132.24 -> 127.24 ps (change -5.00, expected -5.00)
   probe u_bank0 setup from u_bank0/u_obs0.u_ram/rd_out[61] to u_bank0/u_read.obs_data[61]$_SDFF_PP0_/D: delay derate 1.1 -> 1.1, slack 305.37 -> 305.37 ps (change +0.00)
   probe u_bank0 hold into u_bank0/u_obs0.u_ram/wd_in[53] from u_bank0/wr_obs_q[53]$_DFF_P_/QN: check 50.00 -> 50.00 ps (x1 expected), slack 125.00 -> 125.00 ps (change +0.00, expected +0.00)
   probe u_bank0 hold from u_bank0/u_ref1.u_ram/rd_out[47] to u_bank0/g_lane[1].u_lane.raw_x_i[15]$_DFF_P_/D: delay derate 0.9 -> 0.9, slack 171.52 -> 171.52 ps (change +0.00)

No path fails with both levels' derates. With the top's SDC alone the flat
run was kinder than the bank's own sign-off by 5 ps at every SRAM input.
The worst SRAM setup path keeps +127.2 ps at func SS, so no verdict
changes.

Self test
---------

``make flat-timing-selftest`` times func at SS on three bad inputs, and
passed on the same copies:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected
     - Seen
   * - Every capacitance of the bank's SPEF scaled by 20
     - summary fails on negative slack, worst setup falls by over 500 ps
     - −3,319.2 ps against +6.4 ps, failed
   * - The bank's SRAM check derate raised from 1.10 to 8
     - summary fails on negative slack, the probe finds every bank's SRAM
       check grown eightfold
     - 50 ps to 400 ps in all six banks, worst SRAM setup +132.2 ps to
       −217.8 ps, failed
   * - The bank's SRAM derates naming a library cell that does not exist
     - the session stops
     - stopped: ``the bank's derate -cell_delay -early 0.9 names no cell or
       net of u_bank0``

The probe's own check was also seen to fail once, on a copy of the script
with the line that sets the bank's derates left out. Each bank's SRAM check
stayed at 50.00 ps where 55.00 ps was expected, the session reported
``the bank's setup check derate on u_bank0/u_ref0.u_ram is not as its
constraints set it`` for all six banks, and the summary failed.

Not checked
-----------

The typical corner is not run. The probe looks at the worst SRAM end of each
bank in each direction only. Every SRAM input has the same 50 ps checks, so
the other ends move by the same amount, but they are not probed. The bank's
port delays are budgets for its own run and are replaced here by the real
paths, so they are not loaded. Derates in the bank's SDC other than on the
whole design, library cells, leaf instances and nets stop the session, and
the whole-design derates are compared as written. Neither level derates the
SRAM's hold check, and none is applied.

Earlier runs
------------

The runs below loaded the top's SDC alone.

The same bank was timed with the top at two earlier stages. With the top
placed (3_place.def 96d6e997ad5e), its parasitics estimated and the clocks
ideal, every check passed, with +1.6 ps of setup at func SS. With the top's
clock tree built (4_cts.def 7739b17b9182), still on estimated parasitics,
the clocks were propagated for the first time, and the crossings from the
banks' ``obs_data`` and ``acc_out`` registers into the crossbar and the LMS
update missed hold by up to 31.9 ps at FF, where the capturing registers at
the top were clocked later than the launching ones in the banks::

   crossing hold    -31.9 u_bank1/u_read.obs_data[32]$_SDFF_PP0_/QN -> u_crossbar.slot_data[3][0]$_DFF_P_/D
   crossing hold    -31.5 u_bank2/u_readout.acc_out[39]$_DFF_P_/QN -> u_update.in_q[2][3]$_DFF_P_/D

Setup then missed by 20.6 ps at SS, from ``u_reset_control.gates_open`` to
``u_gate_control.bank_enable[0]``. The top's first routing and repair
(``final.def`` d7f86c9cf49d) cleared both.

.. list-table::
   :header-rows: 1

   * - Top
     - func SS setup (ps)
     - func FF hold (ps)
     - Crossing hold at FF (ps)
   * - Placed, ideal clocks
     - +1.6
     - +13.3
     - +36.3
   * - Tree built, estimated wires
     - −20.6
     - −31.9
     - −31.9
   * - Routed
     - +3.2
     - +6.2
     - +37.4

Runs on older layouts of both levels failed by up to 1,081.8 ps of setup,
on crossings from the top's ``acc_sel``, ``wr_ref`` and ``cfg_data``
registers and in the LMS update's adder tree. The top's later placements
removed those misses.

Earlier final layouts
~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the final layouts of both levels (the top at commit
``3d559af``), with both levels extracted and clocks propagated, passed in
every mode and corner::

   mode   corner  setup ps   hold ps  cross setup  cross hold  bank setup  bank hold
   func   SS           3.3      25.1         15.2        78.4         6.4       25.1
   func   FF         146.5       7.5        318.6        46.9       304.8        7.5
   shift  SS        1920.5      25.1       2050.8        78.4      4328.4       25.1
   shift  FF        2211.2       7.5       2252.6        46.9      4626.8        7.5
   flat timing: PASS

Final layouts with hold repair at missing ends only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was rebuilt at commit ``ddc323b`` with hold repair only at the ends
that miss the margin (``runs/imd3cal_hold.rst``), bank ``final.def``
7096256ed14a and top ``final.def`` 82a0af283274. ``make flat-timing`` ran
twice on these layouts at commit ``f7fc410``, with each level's own derates
as above.

In the sign-off make, on the netlists and parasitics of both levels' whole
sign-off runs (``build/signoff/*/layout/final.v`` and
``parasitics/CORNER.spef``), it passed in every mode and corner, and the
probe found the SRAM derates in all six banks (0 misses)::

   mode   corner  setup ps   hold ps  cross setup  cross hold  bank setup  bank hold
   func   SS          10.4      16.0         20.5        16.0        10.4       25.3
   func   FF         145.4       6.8        316.3        13.6       306.1        7.7
   shift  SS        1957.5      16.0       2013.1        16.0      2013.1       25.3
   shift  FF        2213.2       6.8       2251.5        13.6      2251.5        7.7
   flat timing: PASS

With the check's own extraction of both ``final.def`` (``build/checks/layout``,
run from the flow's build without sign-off's outputs), it passed too, with
less setup inside the banks::

   mode   corner  setup ps   hold ps  cross setup  cross hold  bank setup  bank hold
   func   SS           6.4      15.1          8.0        15.1         6.4       25.1
   func   FF         141.5       7.1        313.9        12.8       304.8        7.5
   shift  SS        1935.7      15.1       2015.3        15.1      2015.3       25.1
   shift  FF        2203.2       7.1       2252.5        12.8      2252.5        7.5
   flat timing: PASS

The worst hold at FF, 6.8 ps with sign-off's parasitics, keeps the 6 ps
margin. The two extractions differ by 4 ps on the worst setup path inside
a bank; the cause was not traced. No session found a loaded driver
without parasitics: the 470 drivers without them in the sign-off
extraction and the 464 in the own one drive no load.
