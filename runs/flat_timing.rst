Flat timing across both levels
==============================

The top is timed by the bank's timing view, which leaves out the paths
inside the bank and the wires on both sides of its pins. This run times the
assembled design flat, with each bank linked as its netlist, so that every
crossing is timed from register to register and each block's hold margin is
seen (specification, Budgets). The figures come from ``make flat-timing``
with ``CHECKS_BANK_DEF`` and ``CHECKS_TOP_DEF`` pointing at copies of both
levels' routed ``final.def``, the bank's (7096256ed14a) and the top's
(d7f86c9cf49d), taken together.

How it is run
-------------

``tests/flat_timing/level_parasitics.tcl`` writes each level's netlist from
its layout, and its parasitics: extracted where the layout has routed wires,
estimated from the placement where it has none. It also notes whether the
layout has its clock tree. Sign-off's netlists and SPEF of a whole run are
read in their place once both levels have them; no whole run had left them
at this time.

``tests/flat_timing/flat_timing.tcl`` then runs one session for each mode and
corner. It reads the corner's cell Liberty and the SRAM's view, never the
bank's timing view, links the top with ``u_bank0`` to ``u_bank5`` as
netlists, reads the top's SPEF and the bank's SPEF once for each instance
with ``-path``, and loads the top's SDC of the mode. Clocks are propagated
once both levels have a tree, as here. A session fails when a loaded driver
lacks parasitics, and the summary fails on any negative slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Parasitics
   * - Bank
     - ``final.def``, routed, with its tree
     - extracted, 47,417 nets
   * - Top
     - ``final.def``, routed, with its tree
     - extracted

All 431 drivers without parasitics drive no load, so no switching load was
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
     - +3.2
     - +17.3
     - +18.4
     - +83.6
     - +25.1
   * - func
     - FF
     - +147.1
     - +6.2
     - +309.4
     - +37.4
     - +7.5
   * - shift
     - SS
     - +1,907.3
     - +17.3
     - +2,094.1
     - +83.6
     - +25.1
   * - shift
     - FF
     - +2,178.9
     - +6.2
     - +2,269.1
     - +37.4
     - +7.5

The check passes in both modes at both corners. The worst setup path runs
from the observation input port into the capture writer, and the worst
crossing is the reference read address into bank 5::

   worst setup      3.2 obs_data[51] -> u_writer.obs_data_q[51]$_DFFE_PP_/D
   worst setup      4.7 u_update.pair_i[2][32]$_DFF_P_/QN -> u_update.sum_i[37]$_DFF_P_/D
   crossing setup     18.4 u_reader.rd_ref_addr[0]$_DFFE_PP_/QN -> u_bank5/rd_ref_addr_q[0]$_DFF_P_/D
   inside setup      6.4 u_bank5/g_lane[1].u_lane.u_acc.linear_acc_q[1]$_DFFE_PP_/QN -> u_bank5/g_lane[1].u_lane.u_acc.linear_acc_q[35]$_DFFE_PP_/D

The worst hold, +6.2 ps at FF, is a scan path inside the top's crossbar.
The worst hold at an end inside a bank is +7.5 ps, on the same scan path in
each bank, so every bank keeps its 6 ps of margin, with 1.5 ps to spare::

   worst hold      6.2 u_crossbar.xb_data[136]$_DFF_P_/QN -> u_crossbar.xb_data[159]$_DFF_P_/SI
   inside hold      7.5 u_bank0/g_lane[1].u_lane.hold_pipe[1][18]$_DFF_P_/QN -> u_bank0/g_lane[1].u_lane.ex_hi[1][13]$_DFF_P_/SI

Earlier runs
------------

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
``u_gate_control.bank_enable[0]``. The top's routing and repair cleared
both.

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

Self test
---------

``make flat-timing-selftest`` times func at SS with every capacitance of the
bank's SPEF scaled by 20. The summary, which passes on the plain run, failed
on negative slack, and the worst setup slack fell from +3.2 ps to
−3,319.2 ps, which shows that the bank's parasitics are read into every
instance.

Not checked
-----------

Only the top's SDC is loaded, so the bank's own extra derate on the SRAM's
setup checks (10% on ``fakeram_256x64``) does not apply inside the banks in
this run. The typical corner is not run. Sign-off's own extraction was not
available, so the SPEF is the one that the check extracts from each
``final.def``.

Final layouts
-------------

``make flat-timing`` on the final layouts of both levels (the top at commit
``3d559af``), with both levels extracted and clocks propagated, passed in
every mode and corner::

   mode   corner  setup ps   hold ps  cross setup  cross hold  bank setup  bank hold
   func   SS           3.3      25.1         15.2        78.4         6.4       25.1
   func   FF         146.5       7.5        318.6        46.9       304.8        7.5
   shift  SS        1920.5      25.1       2050.8        78.4      4328.4       25.1
   shift  FF        2211.2       7.5       2252.6        46.9      4626.8        7.5
   flat timing: PASS
