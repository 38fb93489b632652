Netlist equivalence of the bank and the top
===========================================

Each netlist that the flow writes is proved equal to the RTL by the
equivalence check of ``make equiv-bank`` and ``make equiv-top``. Every
register is compared free, so registers that synthesis merged or moved are
matched by behaviour, and a register without a reset may start in any state.
The bank's four SRAMs and, at the top, the six banks are compared at their
pins. The top lists both clocks, so the guard against glitches on clocks and
resets is off there, and glitches and clock crossings are not checked. A
placed netlist holds scan flops, so ``scan_en`` is held at 0 and
``scan_out`` is taken off the reference and off a copy of the netlist. Tap
cells carry no function and are left out. Only an equivalent verdict passes.

Record run
----------

The run was ``make ci-equiv`` in a clean copy of commit d3484b0, which built
each level's flow from the RTL with 4 threads. The closing lines of each
check are kept in the tools folder under "Closing lines of the equivalence
checks".

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist (sha256)
     - Result
     - Proof time
   * - ``bank_synth``
     - ``build/cal_bank/1_synth.v`` (0730ebc31345)
     - equivalent
     - 10 s
   * - ``bank_place``
     - ``build/cal_bank/3_place.v`` (6d416d9adcb7)
     - refused, open scan inputs
     - none
   * - ``top_synth``
     - ``build/imd3cal/synth/imd3cal.v`` (b9b9456eec7d)
     - equivalent
     - 16 s
   * - ``top_place``
     - not built
     - not checked
     - none
   * - ``selftest_bank``
     - ``1_synth.v`` with gate ``_43963_`` changed from NAND2x1 to AND2x2
     - not equivalent at ``tap_out[9]`` in frame 32, as required
     - 33 s

``equiv-bank`` and ``equiv-top`` therefore failed at this commit, and
``equiv-selftest`` passed. The next two sections give the later runs.

Placed bank
-----------

At commit d3484b0 the placement swapped every flop for a scan flop and left
its scan input open. The check refuses a netlist with an open input in a
compared cone, so the first of the 6,558 scan flops (``wr_ref_q[0]``)
stopped it before any proof. A probe then tied every open scan input low in
a further copy of that netlist and ran the same job, and it was equivalent.

Commit 99a815f stitched the bank's eight chains after the first global
placement. ``make equiv-bank`` in a clean copy of commit 39c7e73 then
passed, with the synthesized netlist unchanged.

.. list-table::
   :header-rows: 1

   * - Placed bank netlist
     - Result
   * - d3484b0, ``3_place.v`` (6d416d9adcb7), scan inputs open
     - refused
   * - d3484b0, the same with every scan input tied low (probe)
     - equivalent in 11 s
   * - 39c7e73, ``3_place.v`` (e79f30a3b0b0), chains stitched
     - equivalent in 12 s, 1,557 tap cells left out

Placed top
----------

At commit d3484b0 the top's floorplan stage stops (the spine comes out at
43.47 um, under its 45 um floor), and its placement stage does not ask for
the floorplan first, so no placed top was built and ``top_place`` was not
checked. At commit 39c7e73 the placement stage still does not ask for the
floorplan, and ``make equiv-top`` again failed on ``top_place`` before any
check, while ``top_synth`` passed in 17 s on a new netlist
(5dddef38b56a).

An earlier probe placed the top with the placement script of commit a39c385
on a floorplan from the uncommitted floorplan script of that time, wrote the
netlist of the saved database and ran ``top_place`` on it. It was equivalent
in 19 s with 4,988 tap cells left out. The top had no scan flops then, so
that probe checked no scan path.

Not checked
-----------

- Shift mode, since ``scan_en`` is held at 0 for placed netlists.
- Glitches and clock crossings at the top.
- Routed netlists, which the flow does not write yet.
- The scan chains themselves, at either level.
