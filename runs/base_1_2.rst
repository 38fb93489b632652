Release 1.2 base: release 1.1 implemented from its sources
==========================================================

Release 1.1 was made as an ECO on the routed top of release 1.0.1. For
release 1.2 its function was folded into the sources (the RTL, model, case
files, testbench and four-state bench took the hunks of the saturation patch
exactly), the ECO stage left the main line, and both levels were
implemented again from the sources through routing. This base is what
release 1.2's power measures start from. It is not a release.

The bank's floorplan now takes the released die (129.276 × 114.750 um)
instead of sizing the core from the cell area, and stops if the
utilization leaves 62% ± 1.5 points. The bank's RTL did not change, and its
layout repeated the released one exactly. Every stage's DEF was the same as
release 1.0.1's, down to ``final.def`` 7096256ed14a. The top was
synthesized, placed, clocked and routed again (``final.def``
83538c5f5617).

Run
---

One ``make signoff THREADS=8`` at commit ``f47ac1a`` in a build folder that
held the bank's synthesis of the same RTL and nothing else from earlier
runs. It rebuilt the bank from its floorplan and the top from synthesis,
ran the bank's whole sign-off, then the top's whole sign-off beside the
own scripts, and exited 0 after 50 minutes. Both sign-off runs used
``--record`` (``runs/signoff.csv``).

::

   SIGNOFF PASS cal_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS imd3cal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own scripts in the same make all passed: flat timing, latency at 64
lags, power, threshold shares, scan shift of both levels, the floorplan
check, the equivalence of both levels with their self tests, the
four-state run with its self test, and the answers to the surviving
mutants.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.1 (``ccbe57e``)
     - Base
   * - Setup at SS, bank and top (sign-off)
     - slack ≥ 0
     - +19.6 ps, +9.6 ps
     - +19.6 ps, +10.7 ps
   * - Hold at FF, bank and top (sign-off)
     - slack ≥ 0
     - +7.7 ps, +2.5 ps
     - +7.7 ps, +4.7 ps (``tx_data[43]`` at its budget's minimum delay)
   * - Flat setup and hold across both levels
     - slack ≥ 0
     - +4.7 ps, +6.8 ps
     - +6.4 ps, +6.4 ps
   * - Observation read latency at 64 lags
     - ≤ 7 cycles, equal
     - 6 cycles
     - 6 cycles
   * - Idle over sustained standard-cell power at SS (TT)
     - ≤ 15%
     - 12.09% (9.38%)
     - 11.71% (9.04%)
   * - Sustained and idle standard-cell power at SS
     -
     - 71.29 mW, 8.62 mW
     - 70.90 mW, 8.30 mW
   * - Sign-off ``power_mw`` at TT, bank and top
     -
     - 15.66 mW, 114.11 mW
     - 15.66 mW, 113.73 mW
   * - Cells, bank and top (final netlists)
     - about 320,000 in all
     - 43,785 and 48,208 (310,918 in all)
     - 43,785 and 48,912 (311,622 in all)
   * - Top hold cells
     -
     - 1,120
     - 1,037
   * - Bank utilization at the floorplan
     - 62% ± 1.5 points
     - 61.9%
     - 61.9%
   * - Die, top
     - 113,000 to 113,100 um²
     - 113,077 um²
     - 113,077 um²
   * - Static IR drop at the top, VDD and VSS
     - 2.0%
     - 1.79%, 1.56%
     - 1.79%, 1.56%
   * - Routing markers, wiring faults
     - 0
     - 0, 0
     - 0, 0

Release 1.1's figures come from its release run and from the power split
on its own layouts (``runs/power_split.rst``). The base's power figures
come from ``make power`` in the sign-off make, with the checks' own
extraction, and match the power split's run on the same layouts.

The top's flow closed with +10.4 ps of setup at SS and +6.1 ps of hold at
FF. The tree repair added 305 cells, the repair on global routes 981 and
the routed repair 1,098. The router left no marker.

A clean-clone CI run at commit ``8386664`` passed 17 of 17 steps in
1,614 s, with the flow through routing at both levels, and built the same
two layouts (``final.def`` 7096256ed14a and 83538c5f5617). The run before
it, at ``3476015``, had failed the top control unit test, which still
expected release 1.0's ``ID`` and a refused 0x030. That test now holds the
top to release 1.1's register map.

Not checked
-----------

- The DRC deck ran on 236 of the top's 1,176 windows in this run (sign-off's
  draw), and no judged marker was found there.
- The hand-off views of the base were written and not read back at the port
  budgets, since the base is not released.
- The top's proof of its final netlist was run once in the sign-off make and
  three times in a row after it (``runs/equiv_top_hints.rst``).
