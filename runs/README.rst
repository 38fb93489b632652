Runs
====

This table lists the runs that decided something, in the order in which they
were run.
Slacks are at SS for setup and at FF for hold, in ps. A run that measured
something else gives its result in the stage column. The record named in the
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
   * - top
     - M5 and M6 straps in the grid (``7cd4153``)
     -
     -
     -
     -
     - 0 (106 before)
     - 113,077 die
     - ``imd3cal_grid.rst``
   * - top
     - chains start after ``u_bank5`` (``7cd4153``)
     -
     -
     -
     -
     -
     - 113,077 die
     - ``imd3cal_scan_equiv.rst``
   * - top
     - hold cells only at missing ends (``ddc323b``)
     - +8.4 (flow)
     - 0
     - +7.0 (flow)
     - 0
     - 0
     - 47,929 cells
     - ``imd3cal_hold.rst``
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
   * - bank
     - release 1.0 whole sign-off, PASS (``49a29e4``)
     - +19.6
     - 0
     - +7.7
     - 0
     - 0
     - 14,834 die
     - ``signoff_cal_bank.rst``
   * - top
     - release 1.0 whole sign-off, PASS (``49a29e4``)
     - +17.0
     - 0
     - +2.2
     - 0
     - 0
     - 113,077 die
     - ``signoff_imd3cal.rst``
   * - both
     - flat timing, final layouts, own extraction (``f7fc410``)
     - +6.4
     - 0
     - +7.1
     -
     -
     -
     - ``flat_timing.rst``
   * - both
     - observation latency at 64 lags, final layouts (``f7fc410``): 6 cycles from every bank
     -
     -
     -
     -
     -
     -
     - ``latency.rst``
   * - both
     - idle-to-full power, final layouts (``f7fc410``): 12.05% at SS, 9.30% at TT
     -
     -
     -
     -
     -
     -
     - ``power.rst``
   * - top
     - idle power by cell group, before and after the hold change: 11.81% and 12.04% at SS, the rise in the ungated branch's clock tree
     -
     -
     -
     -
     -
     -
     - ``power_groups.rst``
   * - top
     - drop alone with the banks' power from the configuration (``4a5c474``): 1.79% VDD, 1.56% VSS
     -
     -
     -
     -
     -
     - 113,077 die
     - ``imd3cal_grid.rst``
   * - both
     - answers to the surviving mutants: 10 of 10 answered by own runs or a proof
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - top
     - four more DRC draws on the released GDS: 514 of 1,176 windows with the release run's
     -
     -
     -
     -
     - 0
     - 113,077 die
     - ``drc_coverage.rst``
   * - bank
     - release 1.0.1 whole sign-off, PASS (``ae2e703``)
     - +19.6
     - 0
     - +7.7
     - 0
     - 0
     - 14,834 die
     - ``signoff_cal_bank.rst``
   * - top
     - release 1.0.1 whole sign-off, PASS (``ae2e703``)
     - +17.0
     - 0
     - +2.2
     - 0
     - 0
     - 113,077 die
     - ``signoff_imd3cal.rst``
   * - top
     - release 1.1 ECO, first run: 431-cell patch, 690 cells added, 2,515 nets rerouted
     - +6.9
     - 0
     - +7.1
     - 0
     -
     - 113,077 die
     - ``imd3cal_eco.rst``
   * - top
     - release 1.1 ECO, run A: 389-cell patch forming the clip flags again
     - −32.6
     - −655
     - +7.1
     - 0
     -
     - 113,077 die
     - ``imd3cal_eco.rst``
   * - top
     - release 1.1 ECO, closing run: 231-cell patch on the released clip nets, 279 added, 0 moved, 868 rerouted
     - +4.7
     - 0
     - +6.8
     - 0
     -
     - 113,077 die
     - ``imd3cal_eco.rst``
   * - top
     - release 1.1 first whole sign-off: 25 passed, failed on the bench's case folder and run count
     - +9.6
     - 0
     - +2.5
     - 0
     - 0
     - 113,077 die
     - ``imd3cal_eco.rst``
   * - top
     - release 1.1 hand-off views: LEF identical, arcs within 2.2 ps on functional ports, read-back within 2.47 ps
     -
     -
     -
     -
     -
     -
     - ``imd3cal_eco_views.rst``
   * - top
     - release 1.1 own proof of the final netlist in two steps: equivalent in 4 and 3 s
     -
     -
     -
     -
     -
     -
     - ``imd3cal_eco.rst``
   * - bank
     - release 1.1 run, bank whole sign-off, PASS (``ccbe57e``)
     - +19.6
     - 0
     - +7.7
     - 0
     - 0
     - 14,834 die
     - ``signoff_imd3cal_eco.rst``
   * - top
     - release 1.1 run, release 1.0.1 top whole sign-off, PASS (``ccbe57e``)
     - +17.0
     - 0
     - +2.2
     - 0
     - 0
     - 113,077 die
     - ``signoff_imd3cal_eco.rst``
   * - top
     - release 1.1 run, ECO whole sign-off, PASS (``ccbe57e``)
     - +9.6
     - 0
     - +2.5
     - 0
     - 0
     - 113,077 die
     - ``signoff_imd3cal_eco.rst``
   * - both
     - release 1.1 layouts (``ccbe57e``), power by unit and phase: sustained 71.29 mW, idle 8.62 mW at SS (12.09%)
     -
     -
     -
     -
     -
     -
     - ``power_split.rst``
   * - top
     - proof of the routed netlist with the box defined in its stages: decided in 9 to 12 s in four runs
     -
     -
     -
     -
     -
     -
     - ``equiv_top_hints.rst``
   * - bank
     - release 1.2 base, bank whole sign-off, PASS (``f47ac1a``); layout the released one
     - +19.6
     - 0
     - +7.7
     - 0
     - 0
     - 14,834 die
     - ``base_1_2.rst``
   * - top
     - release 1.2 base, top whole sign-off, PASS (``f47ac1a``)
     - +10.7
     - 0
     - +4.7
     - 0
     - 0
     - 113,077 die
     - ``base_1_2.rst``
   * - both
     - release 1.2 base, power by unit and phase: sustained 70.90 mW, idle 8.30 mW at SS (11.71%)
     -
     -
     -
     -
     -
     -
     - ``power_split.rst``
   * - both
     - release 1.2 groups measure (``7500549``), bank register groups gated by phase: sustained 58.07 mW, idle 8.41 mW at SS (14.49%); the write pin gate in RVT missed setup by 4.2 ps
     -
     -
     -
     -
     -
     -
     - ``power_1_2.rst``
   * - both
     - release 1.2 correlation measure (``ab652c8``): sustained 52.69 mW, idle 8.40 mW at SS (15.94%, fails the ratio)
     -
     -
     -
     -
     -
     -
     - ``power_1_2.rst``
   * - bank
     - SRAM hold cells, two clock-tree fixes at their cause (padding buffer removed, one buffer for the four SRAM clocks): neither kept; 280 against 288 hold cells a bank, and −88.1 ps of hold at the tree stage
     -
     -
     -
     -
     -
     -
     - ``power_1_2.rst``
   * - both
     - release 1.2 ungated-branch measure, LVT write pin gate and clock root (``9fa33f5``): sustained 51.12 mW, idle 6.01 mW at SS (11.75%), the release candidate
     -
     -
     -
     -
     -
     -
     - ``power_1_2.rst``
   * - both
     - segment gating trial on the candidate: sustained 48.75 mW, idle 5.89 mW (12.08%); top setup −121 ps at SS, not kept
     -
     -
     -
     -
     -
     -
     - ``power_1_2.rst``
   * - bank
     - release 1.2 candidate whole sign-off, PASS (``168327b``)
     - +7.5
     - 0
     - +8.6
     - 0
     - 0
     - 14,834 die
     - ``release_1_2_run.rst``
   * - top
     - release 1.2 candidate whole sign-off, PASS (``168327b``); the top proof's self test undecided, mutant answers not run
     - +12.2
     - 0
     - +3.9
     - 0
     - 0
     - 113,077 die
     - ``release_1_2_run.rst``
   * - both
     - clean-clone ``make signoff`` at ``272c93c``: SIGNOFF PASS at both levels, every own script passed; three new top survivors not yet answered
     - +7.5, +12.2
     - 0
     - +8.6, +3.9
     - 0
     - 0
     -
     - ``release_1_2_run.rst``
   * - top
     - release 1.2 hand-off views read back at the port budgets: within 1.92 ps in 20 of 20 groups, crossings 48 of 48; views against release 1.1: pins and pin order identical
     -
     -
     -
     -
     -
     -
     - ``release_1_2_run.rst``
   * - bank
     - release 1.2 run, bank whole sign-off, PASS (``2d97826``)
     - +7.5
     - 0
     - +8.6
     - 0
     - 0
     - 14,834 die
     - ``release_1_2_run.rst``
   * - top
     - release 1.2 run, top whole sign-off, PASS (``2d97826``); power 51.12 mW sustained, 6.01 mW idle at SS (11.75%)
     - +12.2
     - 0
     - +3.9
     - 0
     - 0
     - 113,077 die
     - ``release_1_2_run.rst``
   * - both
     - spare insertion and the flow to GDS (``998fbc2``): bank 22 groups, largest distance 20.1 um; top 32 groups, 22.1 um in the spine; flow's final timing bank +8.0/+8.6, top +9.7/+6.1
     - +8.0, +9.7
     - 0
     - +8.6, +6.1
     - 0
     - 0
     -
     - ``spares_1_3.rst``
   * - both
     - whole sign-off of the 1.3 layouts in the working build, PASS at both levels; flat +10.1/+4.1 ps, power 51.01 mW sustained, 5.81 mW idle at SS (11.39%); floorplan and scan checks with the spares passed
     - +10.4, +10.1
     - 0
     - +8.6, +1.6
     - 0
     - 0
     -
     - ``spares_1_3.rst``
   * - both
     - release 1.3 hand-off views read back at the port budgets: within 1.93 ps in 20 of 20 groups, crossings 48 of 48; views against release 1.2: pins, pin order, outline, obstructions and SDC identical
     -
     -
     -
     -
     -
     -
     - ``release_1_3_run.rst``
   * - both
     - release 1.3 run, clean-clone ``make signoff`` at ``809317e``: SIGNOFF PASS at both levels, every own script passed
     - +10.4, +10.1
     - 0
     - +8.6, +1.6
     - 0
     - 0
     - 14,834 and 113,077 die
     - ``release_1_3_run.rst``
   * - top
     - release 1.4 ECO trial on the release 1.3 database: 16 arrangements of spare gates, routed and extracted; chosen one's new paths +48.6 ps at SS, top WNS unchanged at +9.7 ps, 48 nets changed and 66 rerouted
     - +9.7
     - 0
     - +6.1
     - 0
     - 0
     -
     - ``eco_1_4.rst``
   * - top
     - release 1.4 ECO, sign-off with ``--only`` on timing, frozen and equivalence: no cell added, removed, moved or resized, 66 nets rerouted, timing as release 1.3's
     - +10.1
     - 0
     - +1.6
     - 0
     - 0
     -
     - ``eco_1_4.rst``
   * - both
     - release 1.4 run, clean-clone ``make signoff`` at ``77465cd``: SIGNOFF PASS for the bank, the 1.3 top and the ECO top, every own script passed on both tops; ECO frozen: 0 cells changed, 66 nets rerouted
     - +10.4, +10.1
     - 0
     - +8.6, +1.6
     - 0
     - 0
     - 14,834 and 113,077 die
     - ``release_1_4_run.rst``
   * - top
     - release 1.5 layout from synthesis with both port mends, working build: flow +10.0 setup, +6.1 hold; sign-off at ``d56fa12``'s sources passed every check but ``record`` (the wire length of the new layout, 624,880 um, against release 1.4's recorded 612,210)
     - +9.0
     - 0
     - +3.5
     - 0
     - 0
     - 113,077 die
     - ``release_1_5_run.rst``
   * - both
     - release 1.5 run, clean-clone ``make signoff`` at ``d56fa12``: SIGNOFF PASS for the bank and the top, every own script passed; flat +10.3 setup, +6.2 hold on the flow's extraction
     - +10.4, +9.0
     - 0
     - +8.6, +3.5
     - 0
     - 0
     - 14,834 and 113,077 die
     - ``release_1_5_run.rst``

``signoff.csv`` holds the main figures of the last whole sign-off run of each
level, written by ``signoff run --record``.
