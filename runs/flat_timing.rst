Flat timing across both levels
==============================

The top is timed by the bank's timing view, which leaves out the paths
inside the bank and the wires on both sides of its pins. This run times the
assembled design flat, with each bank linked as its netlist, so that every
crossing is timed from register to register and each block's hold margin is
seen (specification, Budgets). The figures come from ``make flat-timing``
with ``CHECKS_BANK_DEF`` and ``CHECKS_TOP_DEF`` pointing at copies of the
bank's routed ``final.def`` (7096256ed14a) and the top's placed
``3_place.def`` (96d6e997ad5e) taken together. The top was neither routed nor given a clock tree yet.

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

Of the 479 drivers without parasitics or with only some, 33 drive constant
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
     - +1.6
     - +36.0
     - +39.0
     - +74.4
     - +36.0
   * - func
     - FF
     - +144.6
     - +13.3
     - +296.4
     - +36.3
     - +13.3
   * - shift
     - SS
     - +1,830.8
     - +36.0
     - +2,084.7
     - +74.4
     - +36.0
   * - shift
     - FF
     - +2,116.6
     - +13.3
     - +2,265.1
     - +36.3
     - +13.3

The check passes in both modes at both corners, with 1.6 ps of setup slack
left at SS. The worst setup paths lie inside the top, in the LMS update's
product tree, and the worst crossings are the configuration and read
address buses into bank 0::

   worst setup      1.6 u_update.sum_q[18]$_DFF_P_/QN -> u_update.u_product_q.level4_q[0][18]$_DFF_P_/D
   crossing setup     39.0 u_config.cfg_data[14]$_DFFE_PP_/QN -> u_bank0/cfg_data_q[14]$_DFF_P_/D
   crossing setup     43.0 u_reader.rd_ref_addr[1]$_DFFE_PP_/QN -> u_bank0/rd_ref_addr_q[1]$_DFF_P_/D
   inside setup     20.1 u_bank0/g_lane[0].u_lane.x4_i[8]$_DFF_P_/QN -> u_bank0/g_lane[0].u_lane.cube_hi_i[16]$_DFF_P_/D

The worst hold is +13.3 ps at FF, on the same scan path in each bank, so
every bank keeps more than its 6 ps of margin in this run::

   inside hold     13.3 u_bank0/g_lane[0].u_lane.hold_pipe[1][6]$_DFF_P_/QN -> u_bank0/g_lane[0].u_lane.hold_pipe[0][9]$_DFF_P_/SI

An earlier run on the same bank and the top's previous placement failed.
Its worst paths were also in the LMS update (−86.9 ps, from
``u_update.pair_q[2][8]`` to ``u_update.sum_q[21]``), and 17 of its
twenty worst crossings missed, by up to 38.1 ps, into banks 3, 2 and 0. On
the worst of them, ``u_config.cfg_data[22]`` into bank 3, the top's last
buffer switched 489 ps after the clock, 82 ps past the 407 ps that the port
budget leaves the top for its clock-to-output and wire, while the wire into
the pin and the bank's buffers took 169 ps, within the bank's 271 ps. Those misses were the top's, and its new
placement removed them; the bank did not change between the two runs.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before (ps)
     - Setup now (ps)
     - Hold before (ps)
     - Hold now (ps)
   * - func SS
     - −86.9
     - +1.6
     - +19.6
     - +36.0
   * - func FF
     - +130.1
     - +144.6
     - +5.7
     - +13.3
   * - shift SS
     - +1,924.7
     - +1,830.8
     - +20.4
     - +36.0
   * - shift FF
     - +2,168.9
     - +2,116.6
     - +5.7
     - +13.3

A first run, on the placed bank and an older placement of the top, read
−66.4 ps of setup at func SS, and a second, on an older routed bank and
placement of the top, −1,081.8 ps, where the top's ``acc_sel`` and
``wr_ref`` registers reached banks 5 and 0 through buffers that drove 38 to
61 fF with slews up to 480 ps.

Self test
---------

``make flat-timing-selftest`` times func at SS with every capacitance of the
bank's SPEF scaled by 20. The summary, which passes on the plain run, failed
on negative slack, and the worst setup slack fell from +1.6 ps to
−3,273.8 ps, which shows that the bank's parasitics are read into every
instance.

Not checked
-----------

The clocks were ideal, because the top has no tree yet, so skew between the
top's and the banks' registers is not in these figures. Only the top's SDC
is loaded, so the bank's own extra derate on the SRAM's setup checks
(10% on ``fakeram_256x64``) does not apply inside the banks in this run.
The typical corner is not run. The run is to be repeated on the routed top
and on sign-off's extraction.
