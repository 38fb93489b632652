Scan chains and shift runs
==========================

The chains are stitched by ``stitch_scan_chains`` after the first global
placement of each level. This record covers three runs on 2 threads:
``make scan-bank scan-selftest`` on the bank's placed database, which the
bank's place stage had stitched itself, and ``make scan-top
SCAN_TOP_STITCH=copy`` on a copy of the top's placed database. The top's flow
did not yet swap its flops or stitch its chains, so that run swapped the 7,182
plain flops in place and stitched them in the copy, after the placement and
repair that the flow had already made.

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

Top, stitched in a copy
-----------------------

The top's chains 0 to 7 run on ``clk`` and pass through the six banks after
the top's own flops. Chain 8 runs on ``pclk``. The stitching found 86 flops
whose D comes from the other clock domain or from ``rst_n`` or ``presetn``
and let no chain end on them. These are the first stages of all six
synchronizers (``u_core_reset_sync``, ``u_apb_reset_sync``,
``u_registers.u_req_sync``, ``u_apb_bridge.u_ack_sync``,
``u_apb_bridge.u_ready_sync`` and ``u_irq_sync``) and the 80 registers that
take the held APB request and response words. Chain 8 would have ended on
one of them, and that flop was moved one place ahead.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Bank flops (6 segments)
     - Shift path
   * - 0
     - ``clk``
     - 885
     - 4,872
     - 5,757
   * - 1, 2, 3, 5, 6, 7
     - ``clk``
     - 886
     - 4,926
     - 5,812
   * - 4
     - ``clk``
     - 886
     - 4,920
     - 5,806
   * - 8
     - ``pclk``
     - 95
     -
     - 95

Flop-to-flop wire was 1,577 to 2,058 um on chains 0 to 6, 3,702 um on
chain 7 and 462 um on chain 8.

Scan enable
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - SE pins on the ``scan_en`` tree
     - Buffers in the tree
     - Deepest buffer level
     - Widest net (pins)
   * - Bank, flow database
     - 6,558 of 6,558, and the clock gates' enable gate
     - 335
     - 7
     - 65
   * - Top, copy
     - 7,182 of 7,182, the 8 root gates and the 6 banks' pins
     - 9
     - 6
     - 7,183

The bank's ``scan_en`` reaches every flop through a buffer tree. In the top's
copy every SE pin hangs on the port net itself, because the flops were
swapped after the flow's repair. The top's own flow must swap at its
floorplan and free ``scan_en`` during ``repair_design``, as the bank's does,
to get a tree.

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
   * - ``scan-top``, copy
     - 9
     - 5,812
     - 5,876
     - 9 passed, 0 failed
     - 150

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

- The top's figures come from a copy, and none are from the top's flow.
- The runs have zero delay, with 20 ps from clock to output on every flop
  and latch. Shift-mode setup and hold are left to the timing runs with the
  shift constraints.
- Sign-off was not run, so the crossing check on the chain ends is still to
  come.
- The trace checks chain ends against the flops that the list itself bars.
  Nothing else checks that the stitching found every synchronizer stage.
- No bound on the width of the enable tree was judged. The specification
  sets none.
- The shift paths of the top differ by up to 55 flops, because the bank's
  chain 0 is 9 flops shorter than its other chains and the top cuts its own
  flops without regard to the banks.
