Surviving mutants of the sign-off bench
=======================================

The sign-off mutant check of release 1.0.1 passed at both levels but left
three mutants alive at the top and seven at the bank. The check's bench
judges the design at its ports, and none of the ten changes a top port in
the runs that it makes. Four of them change only a clock gate's window or
its test pin, five show only at the bank's own ports, and one shows at no
port at all.

Cause
-----

The check's bench holds neither the gate checker nor ``scan_shift``, so a
test pin held at 0 (top 21, bank 7) was left to ``make sim``, which already
killed it. A gate that opens at the wrong time had no rule that judged its
enable outside scan shift, so the lane gate opened through every capture
(bank 3) without a failing run. Mutant 90 keeps the bank roots and the
correlation gate open while the engine is idle. ``scan_shift`` already
failed it in its first idle window, but no other run did.

The bank's own survivors are hidden by the top. The top drops bits 2:0 of
every observation word (bank 2), leaves the configuration bus at the gain's
address and value after every broadcast (banks 5, 95 and 110), and holds the
banks' reset for 32 cycles, which flushes a lane's valid pipe whether or not
it has a reset (bank 94). The bank unit test compared ``obs_data`` in full
and so already failed mutant 2, but it held the configuration bus still and
reset the bank only once, at the start.

Top mutant 28 changes a bit that the rounding drops without a carry, so no
port of any level can show it.

Fix
---

Two window checkers were added to ``tb/gated_clock_check.sv``. They judge
the enable of every gate against the window in which the specification
has it open, in every cycle of every run (``tb/README.rst``, Gated clocks).
The bank unit test now drives changing words on the configuration bus
whenever ``cfg_valid`` is low, and cuts a third correlation short with a
4-cycle bank reset, after which every output must stay idle before another
whole correlation is checked. ``make mutant-proofs`` proves mutant 28 equal
to the released bank.

``tests/mutants/apply.py`` applies each mutant to a copy of the RTL under
``build/mutants/`` as the check's ``mutants.csv`` gives it, tied to the
bank or lane that it names. Mutant 90 is not the longer drain hold (28
cycles for 24) that the list of the previous release described. The check's
record puts the inverted bit on the value that counts down, not on the
reload of 24, so the count never rests at 0 once it is out of reset.

The record below comes from these runs on the tree of this change, on top
of commit 7e56ee8:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``make sim BENCH_BUILD=build/bench_mut``
     - all 12 runs BENCH PASS
   * - ``make sim-one-lane BENCH_BUILD=build/bench_mut``
     - all 8 runs BENCH PASS
   * - ``make sim-verilator BENCH_BUILD=build/bench_mut``
     - all 12 runs BENCH PASS
   * - ``make -C tests/bank``
     - all 12 cases pass
   * - ``make mutants``
     - ``mutant-bench``: the released RTL passes every run, and all 11
       copies fail their run. ``mutant-bank``: 5 of 5 fail. The two proof
       targets pass.
   * - ``signoff run signoff/imd3cal.toml --only design,bench``
     - design and bench PASS with the changed bench
   * - ``signoff run signoff/cal_bank.toml --only mutants``
     - PASS, 26 of 30 and 17 of 20 caught, as in the release run
   * - ``signoff run signoff/imd3cal.toml --only mutants``
     - PASS, 28 of 30 and 19 of 20 caught, the same survivors as in the
       release run

The rerun of the bank's check listed mutant 103 (``read_next`` held at 1) as
a survivor where the release run had set it aside, and drew no mutant 110 in
its place. Whether the check sets a mutant aside therefore varies between
runs, and mutant 103 is answered below with the others.

Before and after
----------------

"Before" is ``make sim`` with the released checker and the released bank
unit test, run on the same copies.

.. list-table::
   :header-rows: 1

   * - Level
     - No.
     - Change
     - Before
     - After
   * - top
     - 21
     - test pin of bank 2's lane gate held at 0
     - not rerun (the test pin rule is unchanged)
     - ``scan_shift``
   * - top
     - 28
     - bit 2 of ``cube_lo_i``, lane 0 of bank 4, held at 0
     - not answered
     - proved equivalent at the bank
   * - top
     - 90
     - bit 2 of the next drain count inverted without a request
     - ``scan_shift`` (idle window)
     - every run (root gate open with the engine idle), and ``scan_shift``
   * - bank
     - 2
     - bit 0 of the low observation word stuck at 1
     - bank unit test, 6 of 6 two-lane cases
     - bank unit test, 6 of 6
   * - bank
     - 3
     - ``read_pipe[5]`` inverted in the lane gate's enable
     - survived all 12 runs
     - every run (lane gate open with no read)
   * - bank
     - 5
     - gain loaded without ``cfg_valid``
     - survived the bank unit test
     - bank unit test, 6 of 6
   * - bank
     - 7
     - test pin of bank 0's lane gate held at 0
     - not rerun (the test pin rule is unchanged)
     - ``scan_shift``
   * - bank
     - 94
     - reset of lane 1's valid pipe lost
     - survived the bank unit test
     - bank unit test, 6 of 6
   * - bank
     - 95
     - thresholds loaded without ``cfg_valid``
     - survived the bank unit test
     - bank unit test, 6 of 6
   * - bank
     - 110
     - gain's load condition stuck at 1
     - survived the bank unit test
     - bank unit test, 6 of 6
   * - bank
     - 103
     - ``read_next`` held at 1, so bank 0's SRAM gate stays open
     - not run
     - every run (SRAM gate open with no write or read)

Lines from the runs::

   bank3_lane_gate: killed by workload (1 s)
     [workload] MISMATCH imd3cal_tb.dut.u_bank0.u_bank_gate_window: lane gate open
     with no read or clear in the last 1000 bank edges
   top90_hold_bit2: killed by workload (0 s)
     [workload] MISMATCH ...u_engine_gate_window...: bank 0 root gate open with no
     bank activity since the reset
   bank94_lane_reset: killed by 6 of 6 bank cases (1 s)
     bank_tb: MISMATCH at edge 1968: outputs not zero after a reset in a correlation:
     0000000000000000 00 8000000 000000000000000000 00
   top28_cube_bit2: PASS (equivalent, 11 s proof, 11 s in all)
   selftest_cube_bit12: FAIL (not equivalent, exit 1, 40 s): the designs differ at
     acc_out[0] in frame 73
   mutant-proofs-selftest: PASS (the changed bank was found not equivalent)

The changed bank of mutant 28 synthesized to 40,344 cells with 6,558 flops,
the counts of the released bank's synthesis. Every rule of the window
checkers was seen to fail once in ``make mutant-bench``: the lane and SRAM
gates' closing rules on mutants 3 and 103, the roots' closing rule on
mutant 90, and the other rules on six copies that hold the lag search gate
open, hold the correlation gate open, keep the lag search gate open through
the correlation, open the roots only in reset, take ``gates_open`` off the
roots' enables and take the reset off bank 0's lane gate enable. A run
ends at its first mismatch, so each copy shows one rule.

Open
----

The sign-off check itself is unchanged and still lists these mutants as
survivors, because its bench holds neither the window checkers nor the bank
unit test. Top mutant 7, which the check set aside, has no answer: it reads
an SRAM on every cycle, and no checker judges an SRAM's chip enable. The
one-lane bank cases were not run on the mutants, and the window checkers
were not run on a netlist. The closing bounds of the window checkers are
looser than the design's own windows, so a gate held open somewhat longer
than the design holds it still passes. The proof of mutant 28 is one way,
in the equivalence job's replace mode: every power-up of the changed bank
acts as some power-up of the released one.
