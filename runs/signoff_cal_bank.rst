Whole sign-off of the bank
==========================

The routed bank (``build/cal_bank/final.def`` and ``final.gds``, flow at
commit ``4003dcc``, RTL frozen at ``543dfc3``) went through a whole run of the
sign-off command with ``-j 5 --record``, which wrote its main figures to
``runs/signoff.csv``. Every check passed, and the verdict is SIGNOFF PASS.

An earlier whole run on the same layout had failed in bench, gatesim,
mutants, power and ir, all on one cause: the testbench's random state was
stepped through an ``inout`` function argument, which the split simulator
build of the sign-off bench lost, so the stimulus froze at full scale and the
lag search found lag 0. The bench now steps its states by named functions
(commit ``d7125be``). The same run also failed in equiv and rtl until the
scan chains were listed under ``[[inserted]]``, and in structure until the
inputs that 12-bit rounding leaves unread were listed under ``[[allow]]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS
     - +19.6 ps
   * - Hold slack, func FF
     - +7.7 ps
   * - Power in the sustained window, TT
     - 15.66 mW (SRAMs 10.38 mW)
   * - Static IR drop
     - 0.30%
   * - Synthesized cells
     - 40,344
   * - Mutants caught
     - 26 of 30, 17 of 20 control

The report's lines::

   signoff 1.6d: cal_bank (block, asap7); logs in build/signoff/cal_bank-rec
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  crossings    2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  slack        36 of 36 items passed, 264 s
   PASS  corners      11 of 11 items passed, 264 s
   PASS  macros       7 of 7 items passed, 282 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  constrained  19 of 19 items passed, 673 s
   PASS  exceptions   3 of 3 items passed, 673 s
   PASS  clocks       10 of 10 items passed, 673 s
   PASS  sdc          20 of 20 items passed, 674 s
   PASS  rtl          7 of 7 items passed, 819 s
   PASS  power        3 of 3 items passed, 896 s
   PASS  bench        14 of 14 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  coverage     3 of 3 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  gatesim      22 of 22 items passed, 1245 s
   PASS  mutants      2 of 2 items passed, 1338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_idle_start_ns=734.81 bench_idle_end_ns=3785.8 bench_busy_start_ns=6357.5 bench_busy_end_ns=13814 bench_iteration_cycles=3666 bench_lanes_per_bank=2 synth_cells=40344 die_area_um2=14834 core_area_um2=14312 cell_area_um2=6434.4 wire_length_um=2.3323e+05 power_mw=15.656 period_ns=0.678 setup_slack_ns=0.019594 hold_slack_ns=0.007666 timed_endpoints=27160 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS cal_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Release 1.0.1 run
-----------------

``make signoff THREADS=8`` ran from a clean clone at commit ``ae2e703`` and
took 57 minutes. It rebuilt both levels from the RTL to the same layouts as
release 1.0 (bank ``final.def`` 7096256ed14a, top 82a0af283274) and
recorded both runs in ``runs/signoff.csv``.
The bank's run said SIGNOFF PASS with 26 checks passed. Its figures match
release 1.0's to the last digit, but for the bank's power (15.6556 mW
against 15.6559 mW), because the bank's layout and RTL did not change.
The lock was not compared in the run, because the clone had no
specification folder beside it; ``signoff run signoff/cal_bank.toml --only
lock`` in the same clone then passed with 2 of 2 items.
