Release 1.2 candidate sign-off run
==================================

One ``make signoff THREADS=8`` from a clean clone at commit ``168327b``
rebuilt both levels from the RTL in 53 minutes (bank ``final.def``
0cc02e4318f4, top ``final.def`` cd6151d1ee7a, the same as the build that
``runs/power_1_2.rst`` measures) and ran both sign-off configurations with
``--record`` (``runs/signoff.csv``) beside the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Bank
     - Top
   * - Sign-off verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 29 passed
   * - Setup at SS, hold at FF
     - +7.5 ps, +8.6 ps
     - +12.2 ps, +3.9 ps
   * - Sign-off power on the workload at TT
     - 14.187 mW
     - 98.531 mW
   * - Static IR drop, VDD and VSS
     - passed
     - 1.61%, 1.39%
   * - DRC windows sampled, judged markers
     - 36 of 156, none
     - 236 of 1,176, none

Own scripts in the same make:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Script
     - Result
   * - Flat timing, both levels, SS and FF, both modes
     - PASS, setup +7.2 ps, hold +6.2 ps
   * - Observation read latency
     - PASS, 6 cycles from every bank at all 64 lags
   * - Power with release 1.2's limits
     - PASS, sustained 51.121 mW, idle 6.006 mW, 11.748% at SS; 61.272 mW,
       4.890 mW, 7.980% at TT
   * - Power self test
     - PASS
   * - Threshold shares
     - PASS, SLVT 0% at both levels
   * - Scan shift of both levels
     - PASS
   * - Floorplan check and gate self test
     - PASS, bank at 61.8%
   * - Equivalence of both levels, bank self test, four-state run
     - PASS
   * - Top proof self test
     - **FAIL**: the changed gate (the first NAND2x1 of the netlist) was
       not found within the budget (exit 2, 449 s)
   * - Mutant answers
     - **not run**, since the make stops at the first failing target

The run is therefore not a release sign-off. The top proof's self test
now changes the gate in front of a ``u_coef_port.pick_data`` register
(commits ``f98b420``, ``764fd4b``); on the same layouts the proof finds it
not equivalent at ``coef_data[26]`` in frame 107 (29 s), and the bank's
self test still finds its change (24 s). ``make mutant-bank`` answers all
six bank survivors of this run, survivor 101 (the read gate held open)
among them, and ``make mutants`` on the main line at ``764fd4b`` passes
whole: 12 of 12 bench answers, 6 of 6 bank answers, the proof of
``top28_cube_bit2`` and its self test. A second clean-clone ``make signoff`` at ``764fd4b`` was
started and had not finished when this record was written.
