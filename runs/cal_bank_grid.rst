Bank power grid over the mirrored SRAMs
=======================================

The bank's M5 straps join the SRAMs' M4 supply pins. In the placed bank,
110 crossings of a strap over an SRAM supply pin had no via, all on VDD and
all at the inner edge of the two mirrored SRAMs (``u_obs0`` and
``u_ref0``). This record covers the run of ``make bank-floorplan`` that
settled it.

Cause
-----

The straps started 0.3 um into the core, so the VDD strap nearest the inner
edge of a mirrored SRAM ran from x = 17.712 to 17.832 um. The SRAM's M4 pins
end at 17.752 um there, and the grid places a via only where the strap
covers the pin's full width. Each of the 55 VDD pins of both mirrored SRAMs
therefore lost one of its four vias. The other straps over each pin did
connect, and the unmirrored pair was not affected.

Fix
---

The straps now start 0.2 um into the core (``bank_strap_offset``), which
puts that VDD strap at 17.612 to 17.732 um, fully over the pins. No strap
over the unmirrored SRAMs moves off their pins, and the M6 straps, which
are the bank's supply pins, are unchanged.

The floorplan stage now lists every crossing of a grid strap over a macro
supply pin that holds no via, and stops if it finds one. That check was
run once on the database of the placed bank, which had the old offset, and
found the 110 crossings; on the new floorplan it finds none.

.. list-table::
   :header-rows: 1

   * - Strap offset
     - Crossings without a via
     - Stage result
   * - 0.3 um
     - 110 (VDD, x = 17.712 to 17.752 um)
     - check fails
   * - 0.2 um
     - 0
     - ``stage: every strap crossing over an SRAM supply pin has its via``

The routed bank's partial sign-off (see the routing record) passed grid
(every supply pin on its net, both nets fed and connected) and macros (the
SRAM's supply pins reach the grid).

Not checked
-----------

Static drop was not analysed, in this run or in the partial sign-off.
