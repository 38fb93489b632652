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

``equiv-bank`` and ``equiv-top`` therefore fail, and ``equiv-selftest``
passes.

Placed bank
-----------

The placement swaps every flop for a scan flop and leaves its scan input
open until the chains are stitched. The check refuses a netlist with an open
input in a compared cone, so the first of the 6,558 scan flops
(``wr_ref_q[0]``) stops it before any proof. This stays a failure until the
flow stitches the chains, and the target is left as it is.

A probe tied every open scan input low in a further copy of the same
netlist and ran the same job:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - ``3_place.v`` as placed
     - refused, scan input of ``wr_ref_q[0]`` open
   * - the same with every scan input tied low (probe)
     - equivalent in 11 s, 1,557 tap cells left out

The probe shows that placement and repair kept the function. It is not a
substitute for the check of the stitched netlist.

Placed top
----------

At commit d3484b0 the top's floorplan stage stops (the spine comes out at
43.47 um, under its 45 um floor), and its placement stage does not ask for
the floorplan first, so no placed top was built and ``top_place`` was not
checked. A probe placed the top with the committed placement script on a
floorplan of the working tree at that time, wrote the netlist of the saved
database and ran ``top_place`` on it. It was equivalent in 19 s with 4,988
tap cells left out. The top had no scan flops yet, so that probe checked no
scan path.

Not checked
-----------

- Shift mode, since ``scan_en`` is held at 0 for placed netlists.
- Glitches and clock crossings at the top.
- Routed netlists, which the flow does not write yet.
- The stitched scan chains of either level.
