Idle-to-full power ratio
========================

Standard-cell power while idle must be at most 15% of that during sustained
iterations, measured on the final netlist from the testbench's two windows at
SS 0.63 V 100 C, with TT recorded too (specification, Clock gating and idle
power). The figures below come from ``make power`` with ``CHECKS_BANK_DEF``
and ``CHECKS_TOP_DEF`` pointing at copies of the bank's routed
``final.def`` (7096256ed14a) and the top's placed ``3_place.def``
(96d6e997ad5e) taken together. The top was not routed yet, so this is not
the final netlist that the specification names.

How it is measured
------------------

The activity is that of a gate-level run, not RTL activity mapped onto the
netlist. The bench ``tb/imd3cal_tb.sv`` runs ``+test=workload`` on the top's
netlist with six copies of the bank's netlist, cells modelled from their
Liberty functions and the own SRAM and clock gate models of ``tb/models/``.
It passed on the netlists (``BENCH PASS``, four captures, commits and bursts)
and printed its windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Start (ns)
     - End (ns)
     - Cycles
   * - Idle, engine disabled, streams running
     - 734.813
     - 3,785.813
     - 4,500
   * - Sustained, back-to-back iterations
     - 6,356.789
     - 13,811.399
     - 10,995

A second run with the same seed dumps the nets of the top and of each bank,
not the cells' insides, during both windows (``tests/power/power_dump.sv``),
and must print the same window figures as the first. The dump holds about
1.01 GB and took about 3 minutes on 3 threads.

Each window is then reported at each corner in a session of its own
(``tests/power/power.tcl``): the corner's cell Liberty, the bank linked as a
netlist into all six instances, each level's parasitics (the bank's
extracted from its routed wires and read once for each instance, the top's
estimated from its placement), the functional constraints and the window's
part of the dump, read with its nets. Every one of the 1,225,409 pins took
its activity from the dump. The standard-cell power is the sum of the
sequential, combinational and clock groups, so the 24 SRAMs (macro group)
are left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Window
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Cells (mW)
     - Cell leakage (mW)
   * - SS
     - idle
     - 3.348
     - 2.115
     - 0.116
     - 5.579
     - 2.475
   * - SS
     - sustained
     - 31.870
     - 22.929
     - 10.586
     - 65.384
     - 2.383
   * - TT
     - idle
     - 3.698
     - 0.477
     - 0.016
     - 4.192
     - 0.264
   * - TT
     - sustained
     - 39.594
     - 26.231
     - 13.407
     - 79.232
     - 0.261

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle over sustained
     - Limit
   * - SS 0.63 V 100 C
     - 8.53%
     - 15%
   * - TT
     - 5.29%
     - none, recorded

The limit is met at SS with 6.5 points to spare. Leakage is 44% of the idle
power at SS and 6% at TT, with no SLVT cells in the bank and 49% LVT. Most
of the rest is the flops' own power, 2.88 mW at SS besides their leakage. A flop whose clock is stopped draws almost none, so this is
the power of the registers that stay clocked while idle.

Earlier runs on older layouts of both levels read as follows.

.. list-table::
   :header-rows: 1

   * - Layouts
     - SS ratio
     - TT ratio
   * - First routed bank, older placed top
     - 8.14%
     - 5.14%
   * - Second routed bank, older placed top
     - 8.92%
     - 6.15%
   * - This run's bank, the top's previous placement
     - 8.52%
     - 5.48%
   * - This run
     - 8.53%
     - 5.29%

Self test
---------

``make power-selftest`` reports the sustained window's activity as the idle
window. The summary failed on it as it must::

   power summary: FAIL, idle power is 100.00% of sustained power at SS, above the limit of 15%

Not checked
-----------

The top's netlist and parasitics are those of its placement, without a clock
tree, so the clock group of the top's own logic is missing and the ratio will
move once the top is routed. The SRAM views are typical only and are left
out of the ratio as the specification asks. Glitches are not counted, since
the simulation has no cell delays.
