Release 1.2 sign-off run
========================

Release 1.2 is signed off at commit ``2d97826``. One ``make signoff
THREADS=8`` from a clean clone at that commit rebuilt both levels from the
RTL in 53 minutes (bank ``final.def`` 0cc02e4318f4, top
``final.def`` cd6151d1ee7a, the layouts that ``runs/power_1_2.rst``
measures) and ran both sign-off configurations with ``--record``
(``runs/signoff.csv``) beside the project's own scripts. The make ended
with exit 0, and ``signoff/pending`` was empty.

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
   * - Sign-off power on the workload at TT, SRAMs included
     - 14.187 mW
     - 98.531 mW
   * - Static IR drop, VDD and VSS
     - 0.30%, 0.21%
     - 1.61%, 1.39%
   * - DRC windows sampled, judged markers
     - 36 of 156, none
     - 236 of 1,176, none
   * - Mutant check
     - PASS, 7 survivors and 1 set aside
     - PASS, 6 survivors and 1 set aside

Own scripts in the same make:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Script
     - Result
   * - Flat timing, both levels, SS and FF, both modes
     - PASS, setup +7.2 ps at SS, hold +6.2 ps at FF (functional mode)
   * - Observation read latency
     - PASS, 6 cycles from every bank at all 64 lags
   * - Power with release 1.2's limits
     - PASS, sustained 51.121 mW, idle 6.006 mW, 11.748% at SS; 61.272 mW,
       4.890 mW, 7.980% at TT
   * - Power self test
     - PASS, each bad input failed on its limit
   * - Threshold shares
     - PASS, SLVT 0% at both levels (LVT 51.0% bank, 49.6% top)
   * - Scan shift of both levels
     - PASS, the bank's 8 chains (at most 822 flops) and the top's 9
       (at most 5,839 flops through the six banks)
   * - Floorplan check and gate self test
     - PASS, bank utilization 61.8% with 6,562 scan flops
   * - Equivalence of both levels and both self tests
     - PASS, each self test found its changed gate
   * - Four-state run and its self test
     - PASS
   * - Mutant answers
     - PASS, the released RTL and 11 of 11 bench answers, 9 of 9 bank unit
       test answers, the
       proof of ``top28_cube_bit2`` and its self test

Cells in the final netlists, without fill, taps and the tree's physical
cells: 43,109 in the bank and 49,097 in the top, 307,751 in all with six
banks.

Survivors of the mutant check
-----------------------------

The check's survivors are release 1.0.1's under new numbers, and five in
the enables of the new gates: the bank's read gate held open (bank 101)
and, at the top, bank 3's readout drain term held at 1 (13), bank 5's
configuration gate without its reset term (101) and bank 5's readout
reset and drain terms inverted (104). ``tb/README.rst`` (Survivors of
release 1.2) gives each one's answer. Each new one fails the bank unit
test in the case of the bank it names::

   top13_readout_drain_held: killed by 1 of 6 bank cases (0 s)
     bank_tb: MISMATCH at edge 12 (readout_gate): readout gate open 1000 edges or more after the lanes drained ...
   top101_config_gate_reset: killed by 1 of 6 bank cases (0 s)
     bank_tb: MISMATCH at edge 3 (gate_reset): configuration gate closed in the bank's reset
   top104_readout_terms_inverted: killed by 1 of 6 bank cases (1 s)
     bank_tb: MISMATCH at edge 3 (gate_reset): readout gate closed in the bank's reset

Earlier runs
------------

A clean-clone ``make signoff THREADS=8`` at commit ``272c93c`` (61 minutes)
gave the same layouts, the same verdicts and every figure above, and its
own scripts all passed. Its mutant answers did not yet name the three new
top survivors, so ``2d97826`` added them and the run was repeated there.

A clean-clone run at ``168327b`` gave SIGNOFF PASS at both levels on the
same layouts, but the top proof's own self test ended without an answer
(the first NAND2x1 of the netlist, 449 s), which stopped the make before
the mutant answers. The self test now changes the gate in front of a
``u_coef_port.pick_data`` register (``f98b420``, ``764fd4b``), which the
proof finds not equivalent at ``coef_data[26]`` in frame 107.

Hand-off views
--------------

``make handoff-readback clock-insertion crossing-slack`` ran on the build
of the ``272c93c`` run, whose layouts and views are those of the release
run. The views read back at the port budgets within 1.92 ps of the routed
top in all 20 compared groups, and all 48 crossing checks passed:

.. list-table::
   :header-rows: 1

   * - Group
     - Views, SS setup
     - Views, FF hold
     - Largest difference from the routed top
   * - ``tx``
     - 18.00 ps
     - 11.69 ps
     - 0.90 ps
   * - ``obs``
     - 16.72 ps
     - 5.03 ps
     - 0.93 ps
   * - ``coef``
     - 49.96 ps
     - 37.40 ps
     - 1.86 ps
   * - APB inputs
     - 2,240.79 ps
     - 38.04 ps
     - 1.92 ps
   * - APB outputs
     - 2,083.88 ps
     - 97.01 ps
     - 0.65 ps

The worst crossing slacks are +8.5 ps of setup and +10.0 ps of hold on the
bank's side, and +17.5 ps and +6.2 ps on the top's side. Mean clock
arrivals at the port registers are 557.3, 410.4 and 327.0 ps for ``clk``
and 99.2, 75.4 and 62.2 ps for ``pclk`` at SS, TT and FF.

``make views-compare`` compared these views with release 1.1's (the bank's
views of release 1.0.1, which release 1.1 kept, and the release 1.1 top's)
on the same build. Pins, pin order, outline and obstructions are identical
at both levels, and so are the SDC files. Every Liberty arc moved, and the
cell area in the views fell from 9,186.3 to 9,129.1 um² in the bank and
from 62,747.5 to 62,327.3 um² in the top. The largest moves lie at the
tables' far corners, where the new output drivers are stronger (up to
−135 ps on ``coef_addr[0]`` at SS, 310 ps input slew and 92 fF), and are
not the moves at the budgets' driver and load, which the read-back above
gives. In the bank's views nine ``tap_out`` pins name a different
``scan_out`` as the same signal, since the chains now end on other flops.
