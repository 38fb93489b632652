Scan chains and shift runs
==========================

The chains are stitched by ``stitch_scan_chains`` after the first global
placement of each level. The bank's figures below come from ``make
scan-bank scan-selftest`` on the bank's placed database, which the bank's
place stage had stitched itself. The top's come from ``make scan-top`` on
the routed top of commit ``ddc323b``, whose place stage stitched its own
chains behind the banks and clock branch by clock branch. All runs used 2
threads.

Bank
----

The bank has one domain (``clk``) and eight chains. No flop takes its D from
another domain. The place stage then moves to the end of each chain the free
flop nearest its scan output, and all eight of those came from chain 0. The
trace found an even number of inverters in every chain, which the place
stage's repairs added, so each chain still inverts once for each flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverters on the path
     - Flop-to-flop wire at stitching (um)
   * - 0
     - 812
     - 2
     - 1,077
   * - 1
     - 821
     - 10
     - 1,138
   * - 2
     - 821
     - 28
     - 1,158
   * - 3
     - 821
     - 36
     - 1,162
   * - 4
     - 820
     - 12
     - 1,268
   * - 5
     - 821
     - 60
     - 1,241
   * - 6
     - 821
     - 50
     - 1,343
   * - 7
     - 821
     - 104
     - 1,353

The wire figures are from ``build/cal_bank/place.log``. They were taken
before the end moves, when the chains held 819 or 820 flops.

Top
---

The top's chains 0 to 7 run on ``clk``. Chain i starts at
``u_bank5/scan_out[i]``, after the six banks' segments, which the RTL joins
from ``scan_in[i]`` through ``u_bank0`` to ``u_bank5``, and ends at
``scan_out[i]``. Every bank pin therefore keeps the net that synthesis gave
it. Chain 8 runs on ``pclk``. The stitching found 86 flops whose D comes
from the other clock domain or from ``rst_n`` or ``presetn`` and let no
chain end on them. These are the first stages of all six synchronizers and
the 80 registers that take the held APB request and response words.

The top's ``clk`` flops are ordered branch by branch: the 28 flops on bank
0's gate, the 2,082 ungated flops, the 2,176 on the lag search's gate and
the 2,933 on the correlation gate, each group in a snake of its own, from
west to east. A scan hop between two branches needs hold cells for the
insertion that they do not share (``runs/imd3cal_hold.rst``), so the hops
between branches now come at a few group ends.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Bank flops (6 segments)
     - Shift path
     - Top flop-to-flop wire (um)
   * - 0
     - ``clk``
     - 902
     - 4,872
     - 5,774
     - 3,217
   * - 1, 3, 6
     - ``clk``
     - 902
     - 4,926
     - 5,828
     - 2,660, 1,753, 2,543
   * - 2, 5, 7
     - ``clk``
     - 903
     - 4,926
     - 5,829
     - 2,459, 1,988, 2,429
   * - 4
     - ``clk``
     - 902
     - 4,920
     - 5,822
     - 2,199
   * - 8
     - ``pclk``
     - 95
     -
     - 95
     - 411

The wire figures are from the place stage's log, at stitching.

Scan enable
-----------

The bank's ``scan_en`` reaches all 6,558 SE pins and the clock gates' enable
gate through a buffer tree of 335 buffers, at most 7 deep, whose widest net
drives 65 pins. Both levels free ``scan_en`` from its case value during
``repair_design``, so that the top's enable gets its own tree.

Shift runs
----------

Each run traced every chain in the netlist back from its scan output and
compared it with the chain list, then shifted a random pattern 64 bits
longer than the longest chain through all chains at 200 MHz and checked
every bit at every output.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Longest
     - Bits checked a chain
     - Result
     - Time (s)
   * - ``scan-bank``
     - 8
     - 821
     - 885
     - 8 passed, 0 failed
     - 6
   * - ``scan-top``
     - 9
     - 5,829
     - 5,893
     - 9 passed, 0 failed
     - not timed

``scan-selftest`` passed in 17 s. Its three damaged inputs each failed on the
damaged chain alone:

.. list-table::
   :header-rows: 1

   * - Damage
     - Trace
     - Shift run
   * - Chain 2's list leaves out one flop
     - fails at position 410
     - chain 2 fails, 432 of 885 bits wrong
   * - Chain 5's netlist skips one flop, by one SI rewired
     - fails at position 409
     - chain 5 fails, 434 of 885 bits wrong
   * - Chain 7's last flop barred in the list
     - fails on the chain end
     - not run

The stitching refused a second stitch of the bank's database, and the enable
report refused a copy with one SE moved off the tree.

Not checked
-----------

- The runs have zero delay, with 20 ps from clock to output on every flop
  and latch. Shift-mode setup and hold are left to the timing runs with the
  shift constraints.
- The trace checks chain ends against the flops that the list itself bars.
  Sign-off's crossing check covers the chain ends against the
  synchronizers.
