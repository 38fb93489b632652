Hand-off views read back
========================

The chip places ``imd3cal`` from its abstract LEF and its Liberty views
alone, so each port group's slack from those views must match the slack of
the routed top that they were written from. This record covers
``make handoff-readback handoff-readback-selftest`` on 2 threads, run on a
copy of the routed top (``final.def`` 2151bb8c41ee, after the scan restitch
and the grid change) and of the routed bank (``final.def`` 7096256ed14a),
with the views and the per-corner parasitics that the flow writes from
them.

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
the first trunk buffer. That moves the clock edge at the block by 1.4 to
1.8 ps at SS, and the views' table interpolation adds up to 1 ps.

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
     - 22.51
     - 22.06
     - 0.00
     - +0.45
   * - ``tx``
     - SS
     - hold
     - 37.90
     - 38.78
     - 0.00
     - −0.88
   * - ``tx``
     - FF
     - setup
     - 184.45
     - 183.96
     - 0.00
     - +0.49
   * - ``tx``
     - FF
     - hold
     - 8.71
     - 9.60
     - 0.00
     - −0.89
   * - ``obs``
     - SS
     - setup
     - 9.02
     - 8.57
     - 0.00
     - +0.45
   * - ``obs``
     - SS
     - hold
     - 22.55
     - 23.47
     - 0.00
     - −0.92
   * - ``obs``
     - FF
     - setup
     - 154.88
     - 154.38
     - 0.00
     - +0.50
   * - ``obs``
     - FF
     - hold
     - 5.38
     - 6.14
     - 0.00
     - −0.76
   * - ``coef``
     - SS
     - setup
     - 82.41
     - 145.59
     - 61.43
     - −1.75
   * - ``coef``
     - SS
     - hold
     - 78.07
     - 138.79
     - 61.43
     - +0.71
   * - ``coef``
     - FF
     - setup
     - 236.26
     - 247.86
     - 10.14
     - −1.46
   * - ``coef``
     - FF
     - hold
     - 32.71
     - 42.32
     - 10.14
     - +0.53
   * - ``apb_in``
     - SS
     - setup
     - 2,228.16
     - 2,229.04
     - 0.00
     - −0.88
   * - ``apb_in``
     - SS
     - hold
     - 62.84
     - 63.74
     - 0.00
     - −0.90
   * - ``apb_in``
     - FF
     - setup
     - 2,358.61
     - 2,359.92
     - 0.00
     - −1.31
   * - ``apb_in``
     - FF
     - hold
     - 27.03
     - 27.90
     - 0.00
     - −0.87
   * - ``apb_out``
     - SS
     - setup
     - 2,104.14
     - 2,123.72
     - 17.99
     - −1.59
   * - ``apb_out``
     - SS
     - hold
     - 216.23
     - 233.38
     - 17.99
     - +0.84
   * - ``apb_out``
     - FF
     - setup
     - 2,304.33
     - 2,316.47
     - 10.32
     - −1.82
   * - ``apb_out``
     - FF
     - hold
     - 97.43
     - 106.84
     - 10.32
     - +0.91

The difference is the views' slack less the routed slack without its
credit. All 20 comparisons passed, the largest difference being 1.82 ps::

   readback: 20 passed, 0 failed

The credit is large on the coefficient port at SS (61 ps), where the
register that the budgets count from, ``u_registers.thresholds[15]``, sits
on the same clock branch as the port registers. The chip sees the port
with the views' slack, 82.4 ps, not with the routed top's 145.6 ps.

The sides also differ in where the budgets start. The views side clocks the
chip's registers when the routed top clocks its reference register, 528.9 ps
after the clock edge at the pin at SS. The mean over the 167 port registers
of ``clk`` is 526.5 ps, so a chip tree balanced to the port registers gives
the inputs 2.4 ps more setup and 2.4 ps less hold than the table. At FF the
reference lies 1.8 ps before the port registers' mean, and for ``pclk`` the
two agree within 0.1 ps.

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
     - 839.31
     - 361.50
   * - ``presetn``
     - 4,951.90
     - 4,820.33
   * - ``scan_in``
     - 776.05
     - 490.85
   * - ``scan_out``
     - −372.87
     - 180.99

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
   readback: FAIL coef setup at SS: the views are 14.80 ps pessimistic, beyond 3 ps
   readback: 9 passed, 1 failed
   handoff-readback-selftest: PASS (the shifted view failed on coef setup at SS)

The shifted bit became the worst of the group, 14.8 ps below the group's
unshifted worst bit.

Not checked
-----------

- TT was not read back. Its view is written the same way as the others.
- The shift mode was not read back. The views come from the functional SDC
  only, and the shift budgets of 2.5 ns leave margins of hundreds of ps.
- The abstract was read and linked, and each port found its pin, but its
  geometry was not compared with the GDS here.
- The figures come from the copies named above. The flow's own build is to
  be read back again on the final layout with ``make handoff-readback``.
