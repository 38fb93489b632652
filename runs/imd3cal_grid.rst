Top power grid through M5 and M6 straps
=======================================

The top's grid joined its M1 and M2 rails to the M7 straps by via stacks
from M2 to M7. Pdngen's default V6 arrays in those stacks broke the deck's
45 nm V6 spacing (34,124 markers), and once their cut pitch was widened to
0.078 um the stacks' M5 landings came out at an even multiple of the M5
minimum width, which rule M5.W.3 refuses (106 markers at x = 131.68 um, by
the spine).

Fix
---

The standard-cell area of the top now has the bank's own straps: M5 at
0.12 um and M6 at 0.288 um, both on a 5.4 um pitch, joined M2 to M5, M5 to
M6 and M6 to M7, the last with the V6 cut pitch of 0.078 um. The rails reach
M7 through these straps, so no stack lands on M5 with a width of its own.
The M5 straps keep clear of the M5 pins in the two channel mouths, which
left the rails of the rows under those pins without a strap and stopped
pdngen (PDN-0179). The floorplan now removes the rows within 1 um of an M5
pin, 10 rows and their 20 taps.

Runs
----

Both runs are ``signoff run signoff/imd3cal.toml --only drc,grid,ir``, on the
routed top before the change (commit ``17e7c7e``) and after it (commit
``7cd4153``, the same layout as ``runs/imd3cal_scan_equiv.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Judged DRC markers
     - 106 (M5.W.3)
     - 0
   * - Markers in rules that stock blocks break too (not judged)
     - 213,212
     - 148,727
   * - Static drop, VDD
     - 1.80% (12.6 mV, in ``u_bank3``)
     - 1.02% (7.1 mV, at a clock delay buffer of the spine)
   * - Static drop, VSS
     - 1.56% (11.0 mV, in ``u_bank0``)
     - 0.75% (5.3 mV, at a clock buffer of the spine)
   * - Grid check
     - 7 of 7 items
     - 7 of 7 items

The drop is the top's share, against its budget of 2.0%. The straps carry
the rails' current to M7 every 5.4 um instead of at each M7 strap alone, so
the drop fell by about half, and its worst point moved from the banks to
the spine.

The rebuilt top routed with no router marker.

Not checked
-----------

- The deck ran on 236 of the die's 1,176 windows, as sign-off draws them,
  in both runs.

Release run
-----------

The release run at commit ``49a29e4`` ran the bank's whole sign-off before
the top's, so the top's drop analysis drew each bank's own run's power,
which the runs above lacked. It passed drc (no judged marker) and grid, and
ir read 1.79% on VDD (12.6 mV at ``u_bank3``) and 1.56% on VSS (10.9 mV at
``u_bank0``), within the top's 2.0% (``runs/signoff_imd3cal.rst``). The
strapped grid's drop without the banks' power is the 1.02% above.

Bank power given in the configuration
-------------------------------------

The top's configuration now gives each ``cal_bank`` instance the power of the
bank's own release run (15.6559 mW, ``power.macro_mw``), so the top's drop no
longer depends on whether the bank's run was made first in the same build.
``signoff run signoff/imd3cal.toml --only ir -j 2`` ran on the released top
(``final.def`` 82a0af283274) in a build in which the bank's sign-off had not
run::

   PASS  ir           2 of 2 items passed, 458 s
   drop/VDD  1.7946 % (at most 2), 12.6 mV at u_bank3 (347.13, 58.773)
   drop/VSS  1.5586 % (at most 2), 10.9 mV at u_bank0 (64.638, 215.433)

.. list-table::
   :header-rows: 1

   * - Run
     - Bank power
     - VDD
     - VSS
   * - Top alone, before (``f7fc410``)
     - none
     - 1.01%
     - 0.72%
   * - After the bank's run (release 1.0, ``49a29e4``)
     - the bank's run, found in the build
     - 1.79%
     - 1.56%
   * - Top alone, with ``power.macro_mw`` (``4a5c474``)
     - 15.6559 mW from the configuration
     - 1.79%
     - 1.56%

The value is the bank's ``power_mw`` in ``runs/signoff.csv`` and must be
taken again whenever the bank's layout or workload changes.
