Four-state reset run of the top
===============================

``make four-state`` simulates the whole top RTL in four states, with the
clock gate and SRAM models of the own simulations. Every register starts
unknown. The stream data, ``apb_paddr``, ``apb_pwdata`` and ``apb_pstrb``
are driven unknown too, while the valids, ``apb_psel`` and the scan controls
are 0. Both resets are held low for four ``pclk`` cycles and then released
together. The run waits for ``core_ready``, reads ``ID`` once and idles for
300 ``clk`` cycles. From the release on, every signal below must be 0 or 1
before each rising edge of its clock. During the reset the run only notes
the last cycle in which one of them was unknown.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Sampled on
   * - Core outputs
     - ``coef_valid``, ``coef_last``, ``scan_out``
     - ``clk``
   * - Bank inputs, each of ``u_bank0`` to ``u_bank5``
     - ``rst_n``, ``wr_en``, ``rd_valid``, ``rd_clear``, ``cfg_valid``
     - ``clk``
   * - Clock gates
     - enable and test enable of the six root gates, the lag search and
       correlation gates, and each bank's lane and write gates
     - ``clk``
   * - APB outputs
     - ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``pclk``

Record run
----------

The run was ``make four-state four-state-selftest`` within ``make ci-equiv``
in a clean copy of commit d3484b0.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` cycle
   * - last control seen unknown during the reset (``coef_valid`` first)
     - 5
   * - both resets released
     - 26
   * - ``core_ready`` high
     - 77
   * - end of the checks
     - 428

No control was unknown after the release, and ``ID`` read 0x1D3C_0206. The
core left reset 51 cycles after the release, which agrees with the stretch
that the reset control states.

The self test copies the RTL into the build folder and puts the reset of the
coefficient port's ``running`` flag under the define ``FOUR_STATE_UNRESET``.
With that define ``coef_valid`` was unknown from cycle 79 to the end, 350
errors in all, and the run failed as required. A further probe left the
configuration broadcast's ``running`` flag unreset instead, and every bank's
``cfg_valid`` was then unknown from cycle 78, so the bank input checks act
too. That probe is not a make target.

Not checked
-----------

- The data outputs (``coef_addr``, ``coef_data``, ``apb_prdata``) and the
  bank data inputs, which may carry unknown data while their valids are low.
- Reset in test mode, where the synchronizers are bypassed.
- The netlists from an unknown start, which only the RTL run covers here.
