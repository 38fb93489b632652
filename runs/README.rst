Runs
====

This table lists the runs that decided something, newest last at each level.
Slacks are at SS for setup and at FF for hold, in ps. The record named in the
last column gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 7 9 9 7 13 20

   * - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - bank
     - synthesis
     - +1 (estimate)
     - 0
     -
     -
     -
     - 5,564 cells
     - ``cal_bank_synth.rst``
   * - bank
     - placement
     - +9.7
     - 0
     - −5.6 (ideal)
     - 0
     -
     - 14,834 die
     - ``cal_bank_place.rst``
   * - bank
     - grid fix
     -
     -
     -
     -
     -
     - 14,834 die
     - ``cal_bank_grid.rst``
   * - bank
     - routed, whole sign-off (PASS)
     - +19.6
     - 0
     - +7.7
     - 0
     - 0
     - 14,834 die
     - ``cal_bank_route.rst``, ``signoff_cal_bank.rst``
   * - top
     - placement
     - +1.7
     - 0
     - +38.8 (ideal)
     -
     -
     - 113,077 die
     - ``imd3cal_placement.rst``
   * - top
     - stream transport stage
     - +4 (estimate)
     -
     -
     -
     -
     - 39,412 cells
     - ``imd3cal_rtl_spine.rst``
   * - top
     - routed, partial sign-off
     - +2.1
     - 0
     - +7.7
     - 0
     - 0
     - 113,077 die
     - ``imd3cal_route.rst``
   * - top
     - whole sign-off
     - +2.1
     - 0
     - +7.7
     - 0
     - 34,124 (V6)
     - 113,077 die
     - ``signoff_imd3cal.rst``
   * - top
     - grid cut pitch, ECO margin 8 ps
     - +14.2
     - 0
     - +9.8
     - 0
     - 106 (M5.W.3)
     - 113,077 die
     - ``signoff_imd3cal.rst``
   * - both
     - equivalence
     -
     -
     -
     -
     -
     -
     - ``equiv_netlists.rst``, ``equiv_four_state.rst``
   * - both
     - scan shift
     -
     -
     -
     -
     -
     -
     - ``scan_shift.rst``
   * - both
     - flat timing
     -
     -
     -
     -
     -
     -
     - ``flat_timing.rst``
   * - both
     - observation latency
     -
     -
     -
     -
     -
     -
     - ``latency.rst``
   * - both
     - idle-to-full power
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - both
     - threshold shares
     -
     -
     -
     -
     -
     -
     - ``vt_share.rst``

``signoff.csv`` holds the main figures of the last whole sign-off run of each
level, written by ``signoff run --record``.
