Flat timing across both levels
==============================

The top is timed by the bank's timing view, which leaves out the paths
inside the bank and the wires on both sides of its pins. This run times the
assembled design flat, with each bank linked as its netlist, so that every
crossing is timed from register to register and each block's hold margin is
seen (specification, Budgets). The figures come from ``make flat-timing``
with ``CHECKS_BANK_DEF`` and ``CHECKS_TOP_DEF`` pointing at copies of the
bank's routed ``final.def`` (7096256ed14a) and the top's placed ``3_place.def`` (305fc8da15e0) taken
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
negative slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Parasitics
   * - Bank
     - ``final.def``, routed
     - extracted, 47,417 nets
   * - Top
     - ``3_place.def``, placed
     - estimated from the placement

Of the 464 drivers without parasitics or with only some, 33 drive constant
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
     - −86.9
     - +19.6
     - −38.1
     - +74.8
     - +36.0
   * - func
     - FF
     - +130.1
     - +5.7
     - +254.2
     - +36.5
     - +13.3
   * - shift
     - SS
     - +1,924.7
     - +20.4
     - +2,128.8
     - +74.8
     - +36.0
   * - shift
     - FF
     - +2,168.9
     - +5.7
     - +2,248.7
     - +36.5
     - +13.3

The check fails on setup in the functional mode at SS, and on nothing else.
The worst paths lie inside the top, in the LMS update's adder tree::

   worst setup    -86.9 u_update.pair_q[2][8]$_DFF_P_/QN -> u_update.sum_q[21]$_DFF_P_/D
   worst setup    -78.8 u_update.stage_idx[4][3]$_DFF_P_/QN -> u_update.shifted_i[53]$_DFF_P_/D
   worst setup    -78.1 u_update.pair_i[2][15]$_DFF_P_/QN -> u_update.sum_i[22]$_DFF_P_/D

On the worst one the launching flop drives 10.9 fF with a slew of 177 ps,
and a full adder behind the buffer takes 205 ps. These paths are the top's
own, at its placement.

Of the twenty worst crossings, 17 miss, by up to 38.1 ps: eleven into bank 3,
five into bank 2 and one into bank 0::

   crossing setup    -38.1 u_config.cfg_data[22]$_DFFE_PP_/QN -> u_bank3/cfg_data_q[22]$_DFF_P_/D
   crossing setup    -17.4 u_writer.wr_ref[22]$_DFFE_PP_/QN -> u_bank3/wr_ref_q[22]$_DFF_P_/D

On the first, the top's last buffer switches 489 ps after the clock, 82 ps
past the 407 ps that the port budget leaves the top for its clock-to-output
and wire together. From there the wire into the pin, the bank's input buffer
and its two hold buffers add 169 ps, within the bank's 271 ps. The miss is
therefore on the top's side.

The worst hold is +5.7 ps at FF, on the top's transmit input ports. The worst
hold at an end inside a bank is +13.3 ps, so each bank keeps more than its
6 ps of margin in this run::

   inside hold     13.3 u_bank0/g_lane[0].u_lane.hold_pipe[1][6]$_DFF_P_/QN -> u_bank0/g_lane[0].u_lane.hold_pipe[0][9]$_DFF_P_/SI

An earlier run, on an older routed bank and an older placement of the top,
read as follows. Its worst paths ran from the top's ``acc_sel`` and
``wr_ref`` registers to banks 5 and 0, through buffers that drove 38 to
61 fF with slews up to 480 ps, and the top's new placement removed them.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup now (ps)
     - Hold before (ps)
     - Hold now (ps)
   * - func SS
     - −1,081.8
     - −86.9
     - +7.7
     - +19.6
   * - func FF
     - −526.8
     - +130.1
     - −3.1
     - +5.7
   * - shift SS
     - +1,386.9
     - +1,924.7
     - +7.7
     - +20.4
   * - shift FF
     - +1,696.8
     - +2,168.9
     - −3.1
     - +5.7

Self test
---------

``make flat-timing-selftest`` times func at SS with every capacitance of the
bank's SPEF scaled by 20. The summary failed on negative slack, and the
worst setup slack fell from −86.9 ps to −3,273.8 ps, which shows that the
bank's parasitics are read into every instance.

Not checked
-----------

The clocks were ideal, because the top has no tree yet, so skew between the
top's and the banks' registers is not in these figures. Only the top's SDC
is loaded, so the bank's own extra derate on the SRAM's setup checks
(10% on ``fakeram_256x64``) does not apply inside the banks in this run.
The typical corner is not run. The run is to be repeated on the routed top
and on sign-off's extraction.
