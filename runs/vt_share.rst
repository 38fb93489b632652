Threshold flavour shares
========================

This record gives the SLVT and LVT shares of both levels against the cap of
25% SLVT cells at each level (specification, Budgets). The figures come from
``make vt-share`` with ``CHECKS_BANK_DEF`` and ``CHECKS_TOP_DEF`` pointing at
copies of both levels' routed ``final.def``, the bank's (7096256ed14a) and
the top's (d7f86c9cf49d), whose netlists the check writes, and with
``CHECKS_BANK_SYNTH`` and ``CHECKS_TOP_SYNTH`` at copies of both levels'
synthesized netlists taken at the same time.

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
   * - Top, routed
     - 55,936
     - 30,401
     - 11,110
     - 14,425
     - 19.9%
     - 25.8%
   * - Bank, synthesized
     - 40,344
     - 23,577
     - 16,767
     - 0
     - 41.6%
     - 0.0%
   * - Top, synthesized
     - 39,412
     - 27,973
     - 11,439
     - 0
     - 29.0%
     - 0.0%

The check fails on the routed top::

   top_final                   55936   30401   11110   14425    19.9    25.8
   vt share: top_final: FAIL, SLVT share 25.79% is above 25%

Synthesis of the top uses no SLVT cell. Its placement brought the share to
9.5% (4,268 of 44,762 cells on ``3_place.def`` 96d6e997ad5e), and the clock
tree, routing and repair to 25.8%, while the cell count grew by 11,174. The
top's own final summary gives the same count. The share must come down on
the routed top, by the recovery of Vt by slack that the specification
foresees after routing, and the check fails until it does. The bank is inside the cap with
no SLVT cell, though its LVT share rose from 41.6% at synthesis to 48.6%.

Earlier placements of the top read 4.0%, 6.7% and 9.5% SLVT.

Self test
---------

``make vt-share-selftest`` makes every RVT cell of the bank's netlist SLVT
in a copy. The check failed on it as it must::

   bank_slvt                   43785       0   21267   22518    48.6    51.4
   vt share: bank_slvt: FAIL, SLVT share 51.43% is above 25%

Final layouts
-------------

The top's routed layout that failed above had 25.8% SLVT cells, all of them
added by repair. The top's flow now bars SLVT from repair (commit
``3d559af``) and still meets timing. ``make vt-share`` on the final layouts
of both levels then passed::

   top_final                   53392   32231   21161       0    39.6     0.0
   bank_final                  43785   22518   21267       0    48.6     0.0
   vt share: PASS, every SLVT share at most 25%

Top with hold repair at missing ends only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top rebuilt at commit ``ddc323b`` (``runs/imd3cal_hold.rst``) has 5,463
fewer cells than the one above: 10,078 fewer RVT cells and 4,615 more LVT
ones, so its LVT share rose from 39.6% to 53.8% while SLVT stays at none. ``make vt-share`` in the sign-off make at commit
``f7fc410``, on the netlists of both levels' whole sign-off runs, passed::

   bank_final                  43785   22518   21267       0    48.6     0.0
   top_final                   47929   22153   25776       0    53.8     0.0
   bank_synth                  40344   23577   16767       0    41.6     0.0
   top_synth                   39412   27973   11439       0    29.0     0.0
   vt share: PASS, every SLVT share at most 25%
