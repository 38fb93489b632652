Flat timing across both levels
==============================

The top is timed by the bank's timing view, which leaves out the paths
inside the bank and the wires on both sides of its pins. This run times the
assembled design flat, with each bank linked as its netlist, so that every
crossing is timed from register to register and each block's hold margin is
seen (specification, Budgets). The figures come from ``make flat-timing``
with ``CHECKS_BANK_DEF`` and ``CHECKS_TOP_DEF`` pointing at copies of the
bank's routed ``final.def`` and the top's placed ``place.def`` taken
together. The top was neither routed nor given a clock tree yet.

How it is run
-------------

``tests/flat_timing/level_parasitics.tcl`` writes each level's netlist from
its layout, and its parasitics: extracted where the layout has routed wires,
estimated from the placement where it has none. Sign-off's netlists and SPEF
of a whole run are read in their place once both levels have them.

``tests/flat_timing/flat_timing.tcl`` then runs one session for each mode and
corner. It reads the corner's cell Liberty and the SRAM's view, never the
bank's timing view, links the top with ``u_bank0`` to ``u_bank5`` as
netlists, reads the top's SPEF and the bank's SPEF once for each instance
with ``-path``, and loads the top's SDC of the mode. Clocks are propagated
only where both levels are extracted; in this run they were ideal. A session
fails when a loaded driver lacks parasitics, and the summary fails on any
negative slack. Each session took under 10 seconds.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Parasitics
   * - Bank
     - ``final.def``, routed
     - extracted, 48,229 nets
   * - Top
     - ``place.def``, placed
     - estimated from the placement

Of the 465 drivers without parasitics or with only some, 35 drive constant
nets from tie cells and the rest drive no load, so no switching load was
left unannotated.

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
     - Hold inside a bank (ps)
   * - func
     - SS
     - −1,081.8
     - +7.7
     - −1,081.8
     - +61.1
     - +40.8
   * - func
     - FF
     - −526.8
     - −3.1
     - −526.8
     - +27.5
     - +15.6
   * - shift
     - SS
     - +1,386.9
     - +7.7
     - +1,386.9
     - +61.1
     - +40.8
   * - shift
     - FF
     - +1,696.8
     - −3.1
     - +1,696.8
     - +27.5
     - +15.6

The check fails. The worst setup misses of the functional mode lie on paths
from the top into a bank, and the worst of all runs from the LMS update's
``acc_sel`` register to bank 5::

   worst setup  -1081.8 u_update.acc_sel[0]$_DFFE_PP_/QN -> u_bank5/acc_sel_q[0]$_DFF_P_/D
   crossing setup   -800.7 u_writer.wr_ref[15]$_DFFE_PP_/QN -> u_bank0/wr_ref_q[15]$_DFF_P_/D
   crossing setup   -748.6 ring[0][12]$_DFF_P_/QN -> u_bank0/tap_data_q[12]$_DFF_P_/D

On that path the top's inverter and three buffers drive 38 to 61 fF each
with slews of 177 to 480 ps, and the signal leaves bank 5's input buffer
1,592 ps after the clock. The three hold buffers behind it in the bank take
another 120 ps. The cause is on the top's side: its placed
layout carries the long crossings to the far banks on estimated wires
without the buffering that routing and repair will give them, so these
figures judge the top's placement, not the crossing budget. Inside the
top, ``u_registers.sel_coef`` into the coefficient registers misses by
981 ps in the same way.

The two hold misses of −3.1 ps are on the top's stream input ports
(``obs_data[51]`` into ``u_writer.obs_data_q[51]``), which the top has not
repaired for hold yet. The worst hold at an end inside a bank is +15.6 ps at
FF, so each bank keeps more than its 6 ps of margin on this run::

   inside hold     15.6 u_bank0/u_read.obs_data[53]$_SDFF_PP0_/QN -> u_bank0/xb_data_q[3]$_DFF_P_/SI

An earlier run, on the placed bank and an older placement of the top, read
as follows. The twenty worst setup paths now all start at registers of the
top, so the change follows the top's new placement rather than the bank's
routing.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup now (ps)
     - Hold before (ps)
     - Hold now (ps)
   * - func SS
     - −66.4
     - −1,081.8
     - +5.4
     - +7.7
   * - func FF
     - +132.5
     - −526.8
     - −4.2
     - −3.1
   * - shift SS
     - +2,021.1
     - +1,386.9
     - −17.7
     - +7.7
   * - shift FF
     - +2,230.1
     - +1,696.8
     - −14.7
     - −3.1

Self test
---------

``make flat-timing-selftest`` times func at SS with every capacitance of the
bank's SPEF scaled by 20. The summary failed on negative slack, and the
worst setup slack fell from −1,081.8 ps to −3,420.0 ps, which shows that the
bank's parasitics are read into every instance.

Not checked
-----------

The clocks were ideal, because the top has no tree yet, so skew between the
top's and the banks' registers is not in these figures. Only the top's SDC
is loaded, so the bank's own extra derate on the SRAM's setup checks
(10% on ``fakeram_256x64``) does not apply inside the banks in this run.
The typical corner is not run. The run is to be repeated on the routed top
and on sign-off's extraction.
