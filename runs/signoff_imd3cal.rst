Whole sign-off of the top
=========================

The routed top (``build/imd3cal/final.def`` and ``final.gds``, flow at commit
``3d559af``, RTL frozen at ``543dfc3``) went through a whole run of the
sign-off command with ``-j 6``. The bank's own whole run, which said SIGNOFF
PASS, stood beside it for the check ``levels``. The verdict was SIGNOFF FAIL,
with 24 checks passed. Every timing, layout, power, function and bench check
passed: setup +2.1 ps at SS, hold +7.7 ps at FF, static drop 1.42%, the
bench, coverage, mutants and gate simulation. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - What followed
   * - structure
     - six APB inputs that the interface ignores were not listed
     - listed under ``[[allow]]``; the check then passed (``--only``)
   * - crossings
     - the handshake's crossings were not listed
     - listed; the check then passed with 7 of 7 items (``--only``)
   * - drc
     - 34,124 markers of V6 spacing in the stacked vias from the rails to M7
     - a cut pitch of 0.078 um on that connection (``flow/imd3cal/pdn.tcl``)
   * - equiv, rtl
     - the banks' ``scan_in`` pins, which the top's chains drive from its own
       flops, differ from the synthesized netlist
     - open in ``signoff/pending``: the top's flops belong after
       ``u_bank5`` on each chain; the own equivalence run ties those pins on
       both sides and proves the rest
   * - record
     - no row of the top in ``runs/signoff.csv``
     - open: a whole run with ``--record`` on the final layout is still to
       be made

The rebuilt grid moved the top's cells a little, and sign-off then read a
setup miss of 1.0 ps at SS (``u_update.pair_i[2][25]`` to
``u_update.sum_i[37]``) where the flow read +3.7 ps. The routed ECO's setup
margin was raised from 3 to 8 ps, and the flow then closed at +13.2 ps. A
run with ``--only drc,slack,routing,clocks,electrical,grid,ir`` on that
layout (commit ``17e7c7e``) passed slack (setup +14.2 ps at SS, hold +9.8 ps
at FF), routing, clocks, electrical, grid and ir. The V6 markers were gone,
but drc found 106 markers of rule M5.W.3 (M5 horizontal width an even
multiple of the minimum) at x = 131.68 um beside the spine, in the M5 landing
of the widened via stacks. They stand open in ``signoff/pending``::

   PASS  slack        36 of 36 items passed, 267 s
   PASS  routing      6 of 6 items passed, 475 s
   PASS  ir           2 of 2 items passed, 617 s
   PASS  clocks       16 of 16 items passed, 688 s
   FAIL  drc          3 of 4 items passed, 1497 s
           fail rule/M5.W.3: 106 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (131.68, 116.67) in imd3cal

The report's lines of the whole run::

   signoff 1.6d: imd3cal (block, asap7); logs in build/signoff/imd3cal
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, apb_pprot[0], apb_pprot[1] and 1 more
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 52 s
   PASS  placement    4 of 4 items passed, 79 s
   FAIL  crossings    1 of 2 items passed, 82 s
           fail unlisted/func: 86 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset_sync.u_sync.stage1 (pclk), rst_n (asynchronous) to u_core_reset_sync.u_sync.stage1 (clk), u_apb_bridge.req (pclk) to u_registers.u_req_sync.stage1 (clk) and 9 more. Mend the design, or list them (drafts in build/signoff/imd3cal/crossings/unlisted.toml)
   PASS  grid         7 of 7 items passed, 315 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  electrical   13 of 13 items passed, 338 s
   PASS  slack        36 of 36 items passed, 341 s
   PASS  corners      11 of 11 items passed, 346 s
   PASS  bench        15 of 15 items passed, 371 s
   PASS  macros       7 of 7 items passed, 376 s
   FAIL  equiv        5 of 6 items passed, 474 s
           fail macros: 8 of 1884 macro inputs differ from the synthesised netlist: u_bank0/scan_in[0], u_bank0/scan_in[1], u_bank0/scan_in[2], u_bank0/scan_in[3], u_bank0/scan_in[4] and 3 more
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  coverage     3 of 3 items passed, 510 s
   PASS  power        4 of 4 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 800 s
   PASS  constrained  19 of 19 items passed, 800 s
   PASS  exceptions   3 of 3 items passed, 801 s
   PASS  sdc          21 of 21 items passed, 801 s
   FAIL  rtl          4 of 6 items passed, 824 s
           error registers: 1 of 7320 registers' next states are undecided, with differences elsewhere: u_update.coef_new[176]
           fail macros: 8 of 1884 macro inputs differ from the RTL: u_bank0/scan_in[0], u_bank0/scan_in[1], u_bank0/scan_in[2], u_bank0/scan_in[3], u_bank0/scan_in[4] and 3 more
   PASS  ir           2 of 2 items passed, 871 s
   PASS  routing      6 of 6 items passed, 949 s
   PASS  gatesim      22 of 22 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1923 s
   FAIL  drc          3 of 4 items passed, 2306 s
           fail rule/V6.S.1-2-3: 34124 of 'Min. spacing between V6 : 45nm' at (201.73, 152.01) in imd3cal, (201.80, 152.01) in imd3cal, (201.93, 152.01) in imd3cal and 34121 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for imd3cal: run once with --record, and commit it
   figures: bench_idle_start_ns=734.81 bench_idle_end_ns=3785.8 bench_busy_start_ns=6357.5 bench_busy_end_ns=13814 bench_iteration_cycles=3666 bench_lanes_per_bank=2 synth_cells=39412 die_area_um2=1.1308e+05 core_area_um2=1.1308e+05 cell_area_um2=7898.5 wire_length_um=6.0646e+05 power_mw=113.79 period_ns=0.678 setup_slack_ns=0.002103 hold_slack_ns=0.007696 timed_endpoints=32918 exceptions=22 excepted_endpoints=376 max_delays_ns=5.678 iteration_cycles_beyond_correlation=3154
   SIGNOFF FAIL imd3cal (not signed off): 24 passed; failed: equiv, rtl, structure, crossings, drc, record; not applicable: frozen, antenna, rebuilt, faults

Release run
-----------

``make signoff THREADS=8`` from a clean clone at commit ``49a29e4`` rebuilt
both levels from the RTL (bank ``final.def`` 7096256ed14a, top ``final.def``
82a0af283274) and ran the bank's whole sign-off, then the top's beside the
own scripts, each on 8 threads and with ``--record``. It took 56 minutes,
and every own script passed. Both levels are signed off::

   SIGNOFF PASS cal_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    8 of 8 items passed, 82 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  bench        15 of 15 items passed, 308 s
   PASS  macros       7 of 7 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 331 s
   PASS  slack        36 of 36 items passed, 335 s
   PASS  corners      11 of 11 items passed, 339 s
   PASS  rtl          6 of 6 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  power        4 of 4 items passed, 594 s
   PASS  routing      6 of 6 items passed, 668 s
   PASS  clocks       16 of 16 items passed, 717 s
   PASS  constrained  19 of 19 items passed, 717 s
   PASS  exceptions   3 of 3 items passed, 718 s
   PASS  sdc          21 of 21 items passed, 718 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  gatesim      22 of 22 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS imd3cal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +17.0 ps at SS (``obs_valid`` into
``u_writer.obs_data_q[46]``), hold +2.2 ps at FF (``obs_data[17]`` into
``u_writer.obs_data_q[17]``, with the budget's minimum input delay of 0),
static drop 1.79% on VDD (12.6 mV at ``u_bank3``) and 1.56% on VSS with
each bank drawing its own run's power, against 1.01% and 0.72% in the run
at ``f7fc410`` that ran beside the bank's and so had no bank power, die 113,077 um², and no judged
DRC marker. ``runs/signoff.csv`` holds the recorded rows of both levels from
this run.

Release 1.0.1 run
-----------------

``make signoff THREADS=8`` ran from a clean clone at commit ``ae2e703`` and
took 57 minutes. It rebuilt both levels from the RTL to the same layouts as
release 1.0 (bank ``final.def`` 7096256ed14a, top 82a0af283274) and
recorded both runs in ``runs/signoff.csv``.
The top's run said SIGNOFF PASS with 28 checks passed: setup +17.0 ps at
SS, hold +2.2 ps at FF, static drop 1.79% on VDD and 1.56% on VSS with the
banks' power now taken from the configuration, and no judged DRC marker in
the run's 236 windows (``runs/drc_coverage.rst`` gives four more draws).
The lock was not compared in the run, because the clone had no
specification folder beside it; ``signoff run signoff/imd3cal.toml --only
lock`` in the same clone then passed with 2 of 2 items. Every own script in
the same make passed, the new ``make mutants`` included.
