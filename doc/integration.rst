Integration notes
=================

The engine is delivered as one hardened block, ``imd3cal``, which you place
once for each transmit channel. It contains six copies of the hardened bank
partition ``cal_bank``. You instantiate ``imd3cal`` with no parameters, and
every view of it is built by ``make handoff`` from this repository.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Path
   * - GDS, merged with the banks
     - ``top-gds``
     - ``build/imd3cal/final.gds``
   * - Abstract LEF
     - ``top-views``
     - ``build/imd3cal/views/imd3cal.lef``
   * - Liberty, one file a corner (SS, TT, FF)
     - ``top-views``
     - ``build/imd3cal/views/imd3cal_{SS,TT,FF}.lib``
   * - Netlist
     - ``top-final``
     - ``build/imd3cal/final.v``
   * - Parasitics
     - ``top-final``
     - ``build/imd3cal/final.spef``
   * - Constraints, by mode
     - (committed)
     - ``flow/constraints/imd3cal_func.sdc``, ``imd3cal_shift.sdc``

The bank's views are built the same way under ``build/cal_bank/``
(``make bank-handoff``). Each Liberty view is written in a session with only
its corner loaded, from the functional SDC without its driving cells, so that
the fast view carries the fast clock-to-output.

Placement
---------

The block is a 3:2 rectangle, wider than tall, with the transmit tap and the
coefficient port on its west edge, facing the DAC datapath, the observation
stream on its east edge, the APB port, ``pclk``, ``presetn`` and ``irq`` on
its north edge, and the test ports on its south edge. ``clk`` and ``rst_n``
enter on the west edge. The pin order along each edge follows the bus order,
so a neighbour's wiring runs straight. The block uses M1 to M7 for signals;
M8 and M9 are left for chip power, which feeds the block's M7 straps from
above.

Clocks and timing budgets
-------------------------

``clk`` runs at 1474.56 MHz (678 ps) from the sample clock and ``pclk`` at
200 MHz, asynchronous to it. The port budgets are those of the
specification's limits, and they count from the mean clock arrival at the
block's port registers. The chip's clock tree should therefore be balanced to
the block's ``clk`` pin with the insertion delay that the Liberty view gives,
so that the port registers see the clock at the arrival the budgets assume.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget, functional mode
   * - ``tx_valid``, ``tx_data``
     - input delay 305 ps
   * - ``obs_valid``, ``obs_data``
     - input delay 340 ps
   * - ``coef_valid``, ``coef_last``, ``coef_addr``, ``coef_data``
     - output delay 270 ps
   * - APB and ``irq``
     - 2.5 ns each way on ``pclk``
   * - every port in scan shift
     - 2.5 ns each way at 200 MHz

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and independent. Each
is synchronized inside the block. A short ``rst_n`` pulse that the
synchronizer sees still resets all six banks, because the block stretches it
internally. The interface description gives what each reset does alone.

Coefficient port
----------------

The DAC datapath must apply a set only on ``coef_last``. A set is 17 writes
on consecutive cycles in index order, and a burst cut short by a core reset
never raises ``coef_last``.

Scan
----

The block has nine scan chains: chains 0 to 7 on ``clk`` run through the
top's own flops and then through the six banks in series, and chain 8 on
``pclk`` holds the APB bridge's flops. In shift mode, ``scan_en`` and
``test_mode`` are both high and both clocks run at 200 MHz. Every scan flop
of the kit has only an inverting output, so a chain inverts at each flop; the
chain lists written by the flow give the order.
