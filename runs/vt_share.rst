Threshold flavour shares
========================

This record gives the SLVT and LVT shares of both levels against the cap of
25% SLVT cells at each level (specification, Budgets). The figures come from
``make vt-share`` with ``CHECKS_BANK_DEF`` and ``CHECKS_TOP_DEF`` pointing at
copies of the bank's routed ``final.def`` (7096256ed14a) and the top's placed
``3_place.def`` (96d6e997ad5e) taken together, whose netlists the check
writes, and with ``CHECKS_BANK_SYNTH`` and ``CHECKS_TOP_SYNTH`` at copies of
both levels' synthesized netlists taken at the same time. The top was not routed yet.

How the cells are counted
-------------------------

``tests/vt_share/vt_share.py`` counts the instances of the level's module by
the flavour suffix of their cell (``_R``, ``_L``, ``_SL``). Taps, fillers and
decaps are left out, as are the SRAMs and, at the top, the six bank
instances, so the top's share is that of its own logic. An instance of a cell
that is neither an ASAP7 cell nor a listed block, or a statement that it
cannot read, fails the check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - RVT
     - LVT
     - SLVT
     - LVT share
     - SLVT share
   * - Bank, routed
     - 43,785
     - 22,518
     - 21,267
     - 0
     - 48.6%
     - 0.0%
   * - Top, placed
     - 44,762
     - 28,617
     - 11,877
     - 4,268
     - 26.5%
     - 9.5%
   * - Bank, synthesized
     - 40,344
     - 23,577
     - 16,767
     - 0
     - 41.6%
     - 0.0%
   * - Top, synthesized
     - 39,357
     - 27,760
     - 11,597
     - 0
     - 29.5%
     - 0.0%

Both levels are well inside the cap. The bank's LVT share rose from 41.6% at
synthesis to 48.6% after repair and routing, and the top's placement added
4,268 SLVT cells where synthesis used none. The top's SLVT share grew over
its last three placements, from 4.0% to 6.7% and now 9.5%, while the bank's
stayed at none. The LVT share is not capped, but
it sets the idle leakage, so it is the figure to watch when Vt is recovered
by slack after routing.

Self test
---------

``make vt-share-selftest`` makes every RVT cell of the bank's netlist SLVT
in a copy. The check failed on it as it must::

   bank_slvt                   43785       0   21267   22518    48.6    51.4
   vt share: bank_slvt: FAIL, SLVT share 51.43% is above 25%

Not yet checked
---------------

The routed top and sign-off's final netlists did not exist at this run. The
check reads them by the same targets once they do.
