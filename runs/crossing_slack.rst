Bank crossing slack
===================

Every bank port is registered at its pin, and the bank's SDC gives the top
407 ps of each crossing and the bank 271 ps. This record measures how much
of that each side left, for each group of bank ports, with
``make crossing-slack crossing-slack-selftest`` on 2 threads. The layouts
were the flow's own build at commit ``f7fc410`` of the routed bank
(``final.def`` 7096256ed14a) and of the routed top (``final.def``
82a0af283274, with hold repair only at the ends that miss the margin), each
with its parasitics extracted for the corner.

How it is measured
------------------

The bank side reads the routed bank, its cells and SRAM view of one corner,
its SPEF and ``flow/constraints/cal_bank_func.sdc``, with the tree built,
and takes the worst slack from each input group's ports and to each output
group's ports. Input and output delays count from the bank's mean clock
arrival, so this is the slack within the bank's 271 ps.

The top side reads the routed top with the banks' timing views of the
corner, its SPEF and the functional SDC, and takes the worst slack over the
six banks of the paths that end at an input group's pins or start at an
output group's pins. The banks' views carry their own setup and
clock-to-output arcs, so this is the slack of the whole crossing as the
top's sign-off times it. Setup is taken at SS and hold at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Bank setup, SS (ps)
     - Bank hold, FF (ps)
     - Top setup, SS (ps)
     - Top hold, FF (ps)
   * - ``wr``
     - in
     - 33.6
     - 16.9
     - 11.9
     - 59.7
   * - ``rd``
     - in
     - 41.0
     - 21.6
     - 26.7
     - 60.4
   * - ``cfg``
     - in
     - 46.0
     - 15.7
     - 8.8
     - 70.5
   * - ``acc_sel``
     - in
     - 55.5
     - 19.1
     - 113.5
     - 81.7
   * - ``rst_n``
     - in
     - 53.8
     - 24.1
     - 211.3
     - 51.0
   * - ``obs``
     - out
     - 51.6
     - 33.1
     - 129.0
     - 39.5
   * - ``xb``
     - in
     - 36.3
     - 23.8
     - 30.9
     - 97.7
   * - ``acc_out``
     - out
     - 36.9
     - 34.1
     - 42.3
     - 12.9
   * - ``tap_out``
     - out
     - 55.7
     - 34.6
     - 171.8
     - 48.9
   * - ``tap_in``
     - in
     - 37.2
     - 20.4
     - 171.8
     - 67.1
   * - ``scan_out``
     - out
     - 63.0
     - 41.4
     - 50.9
     - 25.0
   * - ``scan_in``
     - in
     - 42.2
     - 10.0
     - 50.9
     - 102.3

All 48 figures are positive::

   FIGURE crossing_worst_bank_setup_ps 33.61
   FIGURE crossing_worst_bank_hold_ps 10.00
   FIGURE crossing_worst_top_setup_ps 8.78
   FIGURE crossing_worst_top_hold_ps 12.91
   crossing: 48 passed, 0 failed

The tightest crossing is the configuration bus into a bank of the east
column: ``u_config.cfg_data[23]`` to ``u_bank3/cfg_data[23]`` has 8.8 ps at
SS. The capture write bus to ``u_bank5/wr_obs[2]``, in the west column,
follows with 11.9 ps. Both start in the spine and end at a bank of an end
column. The bank's own side has at least 33.6 ps of setup in every group,
so the 271 ps that it keeps for a register, a buffer and its pin wire are
not all needed.

Top-side hold at FF is smallest on the accumulator outputs, 12.9 ps from
``u_bank3/acc_out[45]`` into ``u_update.in_q[3][9]``. On the earlier top
(``final.def`` 2151bb8c41ee), whose hold repair padded ends that already
met the margin, the top side's worst hold was 46.9 ps and its worst setup
9.8 ps; the repair that pads only missing ends (``runs/imd3cal_hold.rst``)
left every group above the 6 ps margin.

The ring links ``tap_out`` to ``tap_in`` and the scan links between banks
join two banks directly, so their top-side setup figure is the same path
from either end. Bank hold at FF is smallest on ``scan_in`` (10.0 ps),
where the budget's minimum input delay of 0 reaches the scan input of a
flop next to the pin.

Self test
---------

``make crossing-slack-selftest`` timed the bank's side at SS again with the
input budget raised from 407 to 507 ps, which leaves the bank 171 ps. The
table failed on all eight input groups and on nothing else::

   crossing: FAIL bank side of wr: setup slack -66.39 ps at SS (wr_en -> write_gate_en$_DFF_P_/D)
   crossing: FAIL bank side of xb: setup slack -63.74 ps at SS (xb_data[31] -> xb_data_q[31]$_DFF_P_/D)
   crossing: 40 passed, 8 failed
   crossing-slack-selftest: PASS (the raised budget failed at the bank's inputs)

Not checked
-----------

- TT and the shift mode were not tabulated.
- The top side uses the banks' timing views, so a path inside a bank
  appears only through its view's arcs. The project's flat run of both
  levels times them through the banks' netlists.
- ``bank_id`` is tied at the top and has no crossing.
