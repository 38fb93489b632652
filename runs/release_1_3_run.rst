Release 1.3 sign-off run
========================

Release 1.3 is signed off at commit ``809317e``. One ``make signoff
THREADS=8`` from a clean clone at that commit rebuilt both levels from the
RTL, with the spare groups, in 64 minutes (bank ``final.def``
924059d45636, top ``final.def`` 2bb3720037da, the layouts that
``runs/spares_1_3.rst`` reports) and ran both sign-off configurations with
``--record`` (``runs/signoff.csv``) beside the project's own scripts. The
make ended with exit 0, and ``signoff/pending`` was empty. ``git diff
2d97826 -- rtl`` is empty at that commit.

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
     - +10.4 ps, +8.6 ps
     - +10.1 ps, +1.6 ps
   * - Structure, equivalence and crossings, with the spares
     - PASS
     - PASS
   * - Sign-off power on the workload at TT, SRAMs included
     - 14.263 mW
     - 98.764 mW
   * - Static IR drop, VDD and VSS
     - 0.29%, 0.17%
     - 1.62%, 1.39%
   * - DRC windows sampled, judged markers
     - 36 of 156, none
     - 236 of 1,176, none
   * - Mutant check
     - PASS, 8 survivors
     - PASS, 6 survivors and 1 set aside

The top's drop counts each bank at 14.263 mW, the bank's power in its own
sign-off run on the same layout (``signoff/imd3cal.toml``).

Own scripts in the same make:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Script
     - Result
   * - Flat timing, both levels, SS and FF, both modes
     - PASS, setup +7.3 ps at SS, hold +6.6 ps at FF (functional mode)
   * - Observation read latency
     - PASS, 6 cycles from every bank at all 64 lags
   * - Power with release 1.2's limits
     - PASS, sustained 51.649 mW, idle 5.872 mW, 11.369% at SS; 61.829 mW,
       4.631 mW, 7.490% at TT
   * - Power self test
     - PASS, each bad input failed on its limit
   * - Threshold shares
     - PASS, SLVT 0% at both levels (LVT 51.9% bank, 47.5% top)
   * - Scan shift of both levels
     - PASS, the bank's 8 chains (6,562 flops, 44 idle spare flops apart)
       and the top's 9 (7,351 flops, 64 idle spare flops apart)
   * - Floorplan check with both spare reports, and its self tests
     - PASS, 22 and 32 groups, largest distance 20.1 and 22.1 um, largest
       shift 0.56 and 0.60 rows, bank area 6,070.5 um² with the spares; the
       layout with ``spare_bank_1_0`` removed and the one with
       ``spare_bank_1_1_flop0`` loaded were both refused
   * - Equivalence of both levels' final netlists with the spares, and both
       self tests
     - PASS, each self test found its changed gate
   * - Four-state run and its self test
     - PASS
   * - Mutant answers
     - PASS, the released RTL and 11 of 11 bench answers, 9 of 9 bank unit
       test answers, the proof of ``top28_cube_bit2`` and its self test

Cells in the final netlists, spares included and without fill, taps and
the tree's physical cells: 43,450 in the bank and 49,632 in the top,
310,332 in all with six banks.

The flat run and the power run of this make read parasitics that the
checks extract from the routed wires, since the top's sign-off run was
still going. The same layouts timed with sign-off's own parasitics, in the
working build, gave flat setup +10.1 ps and hold +4.1 ps, and 51.010 mW
sustained and 5.811 mW idle at SS (``runs/spares_1_3.rst``).

Survivors of the mutant check
-----------------------------

The RTL is release 1.2's, and the check drew the same mutants under the
same numbers. The survivors are release 1.2's, and the bank's mutant 106
(``read_next`` held at 1), which release 1.2's run set aside, survived and
was not set aside this time. ``bank103_sram_gate`` answers it in ``make
mutants`` (killed by the workload on the SRAM gate's window), and the bank
unit test's SRAM chip-enable check fails such a change, as the case
``ref1_ce_high`` of its self test shows. The top's survivors were 13, 21,
27, 90, 101 and 104 and the bank's 3, 5, 7, 13, 94, 96 and 101, each
answered as in ``tb/README.rst`` (Survivors of release 1.2).

Hand-off views
--------------

``make handoff``, ``make views-compare`` against release 1.2's build
(``2d97826``) and ``make handoff-readback clock-insertion crossing-slack``
ran on the working build, whose layouts are those of the release run
(bank 924059d45636, top 2bb3720037da)::

   compare_views: cal_bank: PASS (pins and pin order identical)
   compare_views: imd3cal: PASS (pins and pin order identical)
   readback: 20 passed, 0 failed
   crossing: 48 passed, 0 failed

Both abstracts, the obstructions and both modes' constraints are identical
to release 1.2's, and the chains keep release 1.2's lengths. The integration
notes (Release 1.3) give the margins and the clock arrivals.

CI
--

CI runs the flow at full size through routing with the spares, both
levels' ``signoff run --early`` on the placed databases with their spares,
the floorplan and scan checks with their spare self tests, and the
equivalence of the final netlists. A clean-clone run of ``.ci/run`` with an
empty ``HOME`` at ``617393e`` passed all 17 steps in 26 minutes.
