Release 1.4 run
===============

Release 1.4 is commit ``77465cd``. One ``make signoff THREADS=8`` in a
clean clone of that commit, with an empty build folder, rebuilt release 1.3
from its RTL, made the metal-only ECO on the 1.3 top, ran the sign-off
command on the bank, the 1.3 top and the ECO top, each with ``--record``,
and ran every own script of both tops. It took 107 minutes (6,432 s) and
exited 0. ``signoff/pending`` was empty, and ``git diff 809317e -- rtl
model tb tests/cases flow/constraints`` is empty at the commit.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` (first 12 hex digits of its SHA-256)
   * - Bank (release 1.3's)
     - 924059d45636
   * - Release 1.3 top
     - 2bb3720037da
   * - Release 1.4 ECO top
     - 97e5526dfd9f

The 1.3 layouts are those of release 1.3's own release run. The ECO stage
traced the expected pins, took 19 spare gates and touched 48 nets, and the
router left no marker or wiring fault:

.. code-block:: text

   stage: trace counter: net4228 from remap14981/Y enters at _44544_/A _64965_/B1 remap16210/A
   stage: trace revision_off: net686 from rebuffer686/Y enters at _64270_/A1 _64270_/B1
   stage: trace revision_on: _30136_ from _64274_/Y enters at _64291_/A2
   stage: trace revision_mask: _30023_ from _64161_/Y enters at _64291_/A3
   stage: router violations: 0
   stage: wiring faults: 0
   stage: cells: 496163, none added, removed, moved or resized
   stage: edit: 19 spares taken, 48 nets touched

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cal_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS imd3cal: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS imd3cal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone stood where the bank's and the 1.3 top's runs found no lock to
compare, so ``lock`` was not applicable there. The lock was in place for
the ECO top's run, whose ``lock`` check passed, and ``signoff run
--only lock`` then passed on the bank and the 1.3 top in the same clone
(3 of 3 items each). The ECO top's ``frozen`` check passed 9 of 9 items and
its goals 10 of 10:

.. code-block:: text

   cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0
   nets_rerouted 66 (at most 200)

Timing of the ECO top against the 1.3 top, each by its own sign-off run
(ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top
     - Release 1.4 ECO top
   * - Setup at SS (worst of both modes)
     - +10.1
     - +10.1
   * - Hold at FF (worst of both modes)
     - +1.6
     - +1.6
   * - Sign-off power on the workload at TT
     - 98.764 mW
     - 98.765 mW
   * - Static drop, VDD and VSS
     - 1.62%, 1.39%
     - 1.62%, 1.39%

The bank's run gave +10.4 ps setup at SS, +8.6 ps hold at FF, 14.263 mW
and 0.29% and 0.17% of drop, as in release 1.3. The ECO stage's own timing
of its new nets, on the flow's extraction, left +48.6 ps of setup at SS
and +76.2 ps of hold at FF in both modes, with the top's worst setup at
+9.7 ps and hold at +6.1 ps, as before the edit.

Own scripts
-----------

Every own script passed in the same make. On the release 1.3 top they
gave the release 1.3 figures (flat +7.3 ps setup and +6.6 ps hold, power
51.649 and 5.872 mW at SS). On the ECO top (``make eco-checks`` and the
ECO targets):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``eco-checks`` flat timing across both levels
     - PASS, setup +6.8 ps at SS, hold +6.6 ps at FF
   * - ``eco-checks`` latency from every bank on the ECO netlist
     - PASS, 6 cycles at every lag up to 64
   * - ``eco-checks`` power against the release 1.2 limits
     - PASS, 51.650 mW sustained and 5.873 mW idle at SS (11.370%),
       61.831 and 4.632 mW at TT (7.491%)
   * - ``eco-checks`` threshold shares
     - PASS, SLVT 0% in the bank and the top
   * - ``eco-checks`` scan shift
     - PASS, chain list and traced chains equal to release 1.3's
   * - ``eco-checks`` floorplan with the ECO's spare report
     - PASS, 19 taken spares each with a load, every other spare idle,
       every group complete and ``FIXED``, no spare flop taken
   * - ``eco-checks-selftest``
     - PASS, a missing layout, a stale patch, a moved spare and a dropped
       taken spare each fail for their own reason
   * - ``eco-compare-selftest``
     - PASS, a moved cell found
   * - ``equiv-eco``, ``equiv-eco-selftest``, ``eco-ref-selftest``
     - PASS, the ECO netlist equal to the patched RTL; a changed gate and
       the 1.3 netlist found not equivalent
   * - ``eco-model``, ``eco-sim``, ``eco-four-state``
     - PASS, 14 runs of the patched bench with ``abandon_saturation``
   * - ``eco-netlist-sim``, ``eco-netlist-sim-selftest``
     - PASS in 13 s; the 1.3 netlist fails on ``ID`` and on the wrapped
       count
   * - ``eco-mutants``
     - PASS, every bench answer and the bank's on the patched copy
   * - ``eco-views-compare``, ``eco-views-compare-selftest``, ``eco-readback``
     - PASS, abstract, pins, pin order, obstructions, both SDC files and
       chains unchanged; read-back 20 of 20

Survivors of the mutant check
-----------------------------

The ECO top's configuration draws its mutants from the patched copy, and
its survivors are release 1.3's (top 13, 21, 27, 90, 101 and 104), each
answered as in ``tb/README.rst`` (Survivors of release 1.2) and, for the
patched copy, by ``make eco-mutants``. The mutants of the two patched
lines are killed by the bench (the patched copy's ``tb/README.rst``,
Mutants of release 1.4).

Continuous integration
----------------------

A clean clone of ``77465cd`` ran ``.ci/run`` with an empty home folder,
beside this release run and at low priority: 22 of 22 steps passed in
1,828 s. After the ECO configuration's function checks moved into a
background step of their own (commit ``875ffb8``), a clean clone passed 23
of 23 steps in 1,695 s.

Not run
-------

The trial (``make eco-trial``) is not part of ``make signoff``; its
figures come from the working build (``runs/eco_1_4.rst``). The DRC deck
ran on a sample of 236 of the top's 1,176 windows, as at release 1.3.
``make power-split`` was not run.
