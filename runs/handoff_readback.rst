Hand-off views read back
========================

The chip places ``imd3cal`` from its abstract LEF and its Liberty views
alone, so each port group's slack from those views must match the slack of
the routed top that they were written from. This record covers
``make handoff-readback handoff-readback-selftest`` on 2 threads, run on the
flow's own build of the final layouts at commit ``f7fc410``: the routed top
(``final.def`` 82a0af283274, with hold repair only at the ends that miss the
margin) and the routed bank (``final.def`` 7096256ed14a), with the views and
the per-corner parasitics that the flow writes from them. An earlier run on
the top before that hold change (``final.def`` 2151bb8c41ee) agreed within
1.82 ps.

How it is measured
------------------

The routed side reads the top's final database, the cells and the banks'
timing view of one corner, that corner's SPEF and the functional SDC, as
sign-off does. For each port group it takes the worst setup and hold slack,
first as the top's own timing gives it, then again with common path
pessimism removal turned off.

The views side reads the kit's technology LEF, ``imd3cal.lef``, the RVT
cells for the drivers that the SDC names and ``imd3cal_SS.lib`` or
``imd3cal_FF.lib``, and links the wrapper ``tests/handoff/wrapper.v``, which
places one ``imd3cal`` with every port wired to a port of the same name. The
functional SDC is read unchanged, except that each input and output delay
is moved onto a virtual clock of the same period, ``clk_chip`` or
``pclk_chip``. These stand for the chip's registers at the interface and
get a source latency equal to the early and late arrival of the register
that the routed top's budgets count from. The block's own clocks are
propagated from the wrapper's ports through the SDC's driving cells, and
the SDC's 5% cell derates apply to the block's delay arcs as to any cell.

Two things had to be settled before the sides agreed:

- The views' clock-to-output arcs hold nominal delays, and their setup and
  hold arcs already carry the block's derates. With the instance's cell
  derates set to 1.0, the coefficient port read 119.54 ps of setup slack at
  SS, 37 ps more than with them, and the APB outputs 24 ps more, while
  every input group kept its slack. The chip must therefore derate the
  block's delay arcs as its own cells and set no check derate on it.
- The routed top's budgets count from a register whose clock path shares
  the trunk with the port registers, and the top's own timing takes a
  credit for that shared path. A chip register never shares it. The credit
  is therefore removed from the routed side before the comparison, and it
  is listed as a column of its own.

Results
-------

The threshold is 3 ps. The wrapper's clock driver loads only the block's
``clk`` pin, where the routed top's driver loads the routed ``clk`` net and
the first trunk buffer. In the run on the earlier top that moved the clock
edge at the block by 1.4 to 1.8 ps at SS, and the views' table
interpolation added up to 1 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Check
     - Views (ps)
     - Routed (ps)
     - Credit (ps)
     - Difference (ps)
   * - ``tx``
     - SS
     - setup
     - 48.16
     - 47.58
     - 0.00
     - +0.58
   * - ``tx``
     - SS
     - hold
     - 34.22
     - 35.12
     - 0.00
     - −0.90
   * - ``tx``
     - FF
     - setup
     - 196.35
     - 195.79
     - 0.00
     - +0.56
   * - ``tx``
     - FF
     - hold
     - 7.60
     - 8.46
     - 0.00
     - −0.86
   * - ``obs``
     - SS
     - setup
     - 12.49
     - 11.80
     - 0.00
     - +0.69
   * - ``obs``
     - SS
     - hold
     - 21.73
     - 22.73
     - 0.00
     - −1.00
   * - ``obs``
     - FF
     - setup
     - 149.78
     - 149.15
     - 0.00
     - +0.63
   * - ``obs``
     - FF
     - hold
     - 5.84
     - 6.77
     - 0.00
     - −0.93
   * - ``coef``
     - SS
     - setup
     - 82.63
     - 102.30
     - 17.75
     - −1.92
   * - ``coef``
     - SS
     - hold
     - 79.31
     - 96.33
     - 17.75
     - +0.73
   * - ``coef``
     - FF
     - setup
     - 237.06
     - 248.82
     - 10.12
     - −1.64
   * - ``coef``
     - FF
     - hold
     - 33.85
     - 43.35
     - 10.11
     - +0.61
   * - ``apb_in``
     - SS
     - setup
     - 2,236.66
     - 2,238.37
     - 0.00
     - −1.71
   * - ``apb_in``
     - SS
     - hold
     - 65.91
     - 65.97
     - 0.00
     - −0.06
   * - ``apb_in``
     - FF
     - setup
     - 2,362.11
     - 2,364.58
     - 0.00
     - −2.47
   * - ``apb_in``
     - FF
     - hold
     - 27.70
     - 27.61
     - 0.00
     - +0.09
   * - ``apb_out``
     - SS
     - setup
     - 2,102.90
     - 2,122.10
     - 18.10
     - −1.10
   * - ``apb_out``
     - SS
     - hold
     - 205.61
     - 223.38
     - 18.09
     - +0.32
   * - ``apb_out``
     - FF
     - setup
     - 2,306.35
     - 2,320.47
     - 13.36
     - −0.76
   * - ``apb_out``
     - FF
     - hold
     - 95.59
     - 105.68
     - 10.41
     - +0.32

The difference is the views' slack less the routed slack without its
credit. All 20 comparisons passed, the largest difference being 2.47 ps
(``apb_in`` setup at FF)::

   readback: 20 passed, 0 failed

The credit is largest on the coefficient port and the APB outputs at SS
(17.8 and 18.1 ps), whose registers share part of their clock path with the
register that the budgets count from. The chip sees the coefficient port
with the views' slack, 82.6 ps, not with the routed top's 102.3 ps. On the
earlier top the coefficient port's credit was 61.4 ps, because its
reference register, ``u_registers.thresholds[15]``, sat on the port
registers' own branch.

The sides also differ in where the budgets start. The views side clocks the
chip's registers when the routed top clocks its reference register, 526.7 ps
after the clock edge at the pin at SS. The mean over the 167 port registers
of ``clk`` is 525.3 ps, so a chip tree balanced to the port registers gives
the inputs 1.4 ps more setup and 1.4 ps less hold than the table. At TT the
reference lies 0.8 ps and at FF 1.8 ps before the port registers' mean, and
for ``pclk`` the two agree within 0.1 ps (``make clock-insertion``).

Groups not compared
-------------------

The scan ports and both resets carry a ``set_max_delay -ignore_clock_latency``
bound in the functional SDC. A timing view folds the block's own clock
insertion into each of its arcs, so no chip session can remove the latency
again, and the views give these bounds wrong by about that insertion. The
comparison lists them without a verdict:

.. list-table::
   :header-rows: 1

   * - Group
     - Views, setup at SS (ps)
     - Routed, setup at SS (ps)
   * - ``rst_n``
     - 962.84
     - 485.39
   * - ``presetn``
     - 4,938.76
     - 4,807.04
   * - ``scan_in``
     - 766.48
     - 482.44
   * - ``scan_out``
     - −339.48
     - 210.24

None of these ports carries a clocked budget in the functional mode: the
resets are asynchronous, and the scan ports are held or ignored while
``scan_en`` is low. The chip must not read the ``scan_out`` figure as a
miss.

Self test
---------

``make handoff-readback-selftest`` copies ``imd3cal_SS.lib`` with every
clock-to-output table of ``coef_addr[4]`` moved 20 ps later and reads it
back in place of the real view. The comparison failed on that group alone,
as it must::

   shift_arc: 4 rising_edge tables of coef_addr[4] moved by +20 ps into build/handoff/selftest/imd3cal_SS.lib
   readback: FAIL coef setup at SS: the views are 19.91 ps pessimistic, beyond 3 ps
   readback: 9 passed, 1 failed
   handoff-readback-selftest: PASS (the shifted view failed on coef setup at SS)

Not checked
-----------

- TT was not read back. Its view is written the same way as the others.
- The shift mode was not read back. The views come from the functional SDC
  only, and the shift budgets of 2.5 ns leave margins of hundreds of ps.
- The abstract was read and linked, and each port found its pin, but its
  geometry was not compared with the GDS here.
- Only the final layouts named above and the earlier top were read back.
