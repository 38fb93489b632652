Release 1.5 run
===============

Release 1.5 is commit ``d56fa12``. One ``make signoff THREADS=8`` in a
clean clone of that commit, with an empty build folder, rebuilt both levels
from the RTL, ran the sign-off command on the bank and the top, each with
``--record``, and ran every own script. It took 127 minutes
(7,604 s) beside other runs on the same machine and exited 0. ``signoff/pending`` was empty.

The two defects
---------------

A clear of ``CTRL.ENABLE`` during the wait for ``CTRL.APPLY`` ended the
wait. The controller's ``HOLD`` state went to ``IDLE`` when ``enable`` was
low, and ``apply_pending`` was cleared by the same condition, also when the
clear landed in the commit's own cycle. After a new enable the engine
started a capture (``STATUS`` 0x9) and integrated its error against a set
that the DAC datapath had never received, which is the case the wait
exists to prevent. ``HOLD`` now leaves only on ``CTRL.APPLY``, and
``apply_pending`` is cleared only by the burst.

A core reset while an access's answer crossed back to the bridge could
complete the access OKAY with data 0. The register unit cleared ``ack``,
``ack_rdata`` and ``ack_err`` one ``clk`` edge after ``core_ready`` fell,
and the bridge, which sees both through two-stage synchronizers, could take
the cleared words with the acknowledge still high and the core still shown
ready, for up to two ``pclk`` periods. The register unit now clears the
three only once the synchronized request has fallen, and carries out no
access in reset. The bridge therefore takes either the access's own answer
or refuses it with ``apb_pslverr`` and data 0. The crossing waivers of
``signoff/imd3cal.toml`` and the comment over the ``clk`` and ``pclk``
bounds in both constraint files had rested on the answer being held, which
was untrue in the core reset. They now say what the RTL does.

Both mends were laid out together. Release 1.4's saturating abandon count,
which existed only as a patch on release 1.3's RTL, was applied to the
sources first (commit ``eb72735``), and its metal-only ECO taken out of the
build.

Tests
-----

Each new check failed on the RTL before the mends (``eb72735``) and
passes on the mended RTL, at two lanes and one (``tb/README.rst``, Wait
for CTRL.APPLY and Core reset across an answer):

.. code-block:: text

   abort_enable:       read of STATUS at cycle 36307: expected 00000002 (mask ffffffff), seen 00000000
   core_reset_pulse:   read of LAG answered OKAY with 00000000, rst_n fell 15.8 ns after SETUP, expected 00000029 or pslverr
   apb_bridge_tb:      ack fell ... while the request was still up (206 times); LAG read OKAY with 0 (36)

Over the 94 offsets of ``core_reset_pulse`` the read of ``LAG`` was refused
at 26, completed with its own answer (0x29) at 48 with ``rst_n`` falling
15.8 to 29.9 ns after SETUP, and completed before the fall at 20. The hand
mutants that put back each part of the mends are killed, one of them
(``ack_reset_any_request``) only by the unit test.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - ``final.def`` (first 12 hex digits of its SHA-256)
   * - Bank (release 1.3's)
     - 924059d45636
   * - Top
     - d0a6b90d9cfe

The working build of the same commit gave the same two hashes. The top's
flow ended at +10.0 ps setup at SS and +6.1 ps hold at FF with no router
marker or wiring fault, 1,236 cells added by the routed repair, and 49,970
cells with spares (release 1.3: 49,632).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cal_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS imd3cal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood beside the lock, so ``lock`` passed in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 top (ECO)
     - Release 1.5 top
   * - Setup at SS (worst of both modes)
     - +10.1 ps
     - +9.0 ps
   * - Hold at FF (worst of both modes)
     - +1.6 ps
     - +3.5 ps
   * - Sign-off power on the workload at TT
     - 98.765 mW
     - 98.955 mW
   * - Static drop, VDD and VSS
     - 1.62%, 1.39%
     - 1.62%, 1.40%
   * - Wire length
     - 612,210 um
     - 624,880 um

The setup end is ``u_writer.wr_ref[7]`` into bank 3's pin and the hold end
``u_bank2/acc_out[70]`` into ``u_update.in_q[2][34]``. The bank's run gave
+10.4 ps setup at SS, +8.6 ps hold at FF, 14.263 mW and 0.29% and 0.17% of
drop, as in release 1.3 and 1.4. The mutant check drew the same survivors
as release 1.3 (top 13, 21, 27, 90, 101 and 104, and 7 set aside), each
answered in ``tb/README.rst`` (Survivors of release 1.2).

A sign-off run of the top in the working build before this one passed
every check but ``record``, whose recorded wire length was release 1.4's
(612,210 um, within 12,200); the release run's ``--record`` wrote the new
figures into ``runs/signoff.csv``.

Own scripts
-----------

Every own script passed in the same make. They ran beside the top's
sign-off run, before its extraction existed, so they timed and measured the
top on the flow's own extraction. In the working build of the same commit
they ran after the sign-off runs, on sign-off's extraction of the same
layouts, and passed too.

.. list-table::
   :header-rows: 1

   * - Script
     - Release run (flow's extraction)
     - Working build (sign-off's extraction)
   * - Flat timing, both levels, SS and FF, functional mode
     - PASS, setup +10.3 ps at SS, hold +6.2 ps at FF
     - PASS, setup +8.8 ps at SS, hold +1.7 ps at FF
   * - Observation read latency
     - PASS, 6 cycles from every bank at all 64 lags
     - PASS, the same
   * - Power with release 1.2's limits, SS
     - PASS, sustained 51.820 mW, idle 5.959 mW, 11.499%
     - PASS, 51.192 mW, 5.895 mW, 11.515%
   * - Power at TT
     - 62.058 mW, 4.754 mW, 7.660%
     - 61.284 mW, 4.674 mW, 7.627%
   * - Threshold shares
     - PASS, SLVT 0% at both levels
     - PASS, the same
   * - Scan shift of both levels
     - PASS, the top's 9 chains with 64 idle spare flops apart
     - PASS, the same
   * - Floorplan check with both spare reports, and its self tests
     - PASS, logic within 20.1 um of a group in the bank, 22.2 um in the
       top's spine
     - PASS, the same
   * - Equivalence of both levels' netlists, both self tests, four-state
       run
     - PASS
     - PASS
   * - Mutant answers
     - PASS, the released RTL and every bench and unit answer, the bank's
       answers, the proof of ``top28_cube_bit2`` and its self test
     - PASS (``make mutants``, 891 s)

The flat hold at FF on sign-off's extraction (+1.7 ps) is below the
hierarchical sign-off's (+3.5 ps), since the views time the bank at its
pins, and it is the top's smallest hold margin that any run found.

Continuous integration
----------------------

A clean clone of ``d56fa12`` ran ``.ci/run`` with an empty home folder,
beside this release run and at lower priority: 17 of 17 steps passed in
4,579 s. The machine was shared with the release run throughout, and the
background step of both configurations' function checks took 4,517 s of
that. Release 1.4's six ECO steps are no longer in CI.

Not run
-------

The DRC deck ran on a sample of 236 of the top's 1,176 windows and 36 of
the bank's 156. ``make power-split`` was not run. The view comparison
against release 1.3's build, the read-back and the clock arrivals
(integration notes, Release 1.5) were run in the working build.
