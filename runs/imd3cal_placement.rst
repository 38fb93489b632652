Top floorplan and placement
===========================

These runs set the top's die from the bank abstract and chose how the top's
units are held in the spine. Every placement figure below is setup and hold
slack after ``detailed_placement`` of ``flow/imd3cal/place.tcl``, at SS with
ideal clocks, 5% derates, 20 ps setup uncertainty and the bank's SS timing
view, as ``make top-place`` prints it in ``build/imd3cal/place.log``. The RTL
moved between some runs, so small differences are not all the floorplan's.

Die and spine
-------------

The first floorplan used a stand-in bank of 130.032 x 114.48 um and kept a
core margin of 2.16 um. The bank flow's abstract is 129.276 x 114.75 um. At a
3:2 die each micron of margin takes two thirds of a micron from the spine, and
with that margin the spine came out at 43.6 um (worked from the floorplan
script's formula, not run), short of the 45 um that the spine's cut needs.
The margin was set to 0, so that the banks stand flush with the die edge, as
the specification's derivation of the bank shape assumes. The row count is
now rounded to the nearest row instead of down.

.. list-table::
   :header-rows: 1

   * - Bank
     - Margin
     - Die (um)
     - Width over height
     - Spine (um)
     - Channels (um)
   * - 130.032 x 114.48 (stand-in)
     - 2.16
     - 417.744 x 278.370
     - 1.5007
     - 45.090
     - 11.664
   * - 129.276 x 114.75
     - 2.16
     - (worked) 416.124 x 277.290
     - 1.5007
     - 43.6
     - 11.988
   * - 129.276 x 114.75
     - 0
     - 411.804 x 274.590
     - 1.4997
     - 45.090
     - 11.988

The floorplan log of the last row::

   floorplan: bank 129.276 x 114.750 um, die 411.804 x 274.590 um, spine 45.090 um, channels 11.988 um
   floorplan: 91 pins on the north edge, 272.214 to 280.854 um

Unit placement
--------------

Without fences, timing-driven placement put the crossbar, lag search,
controller and clock gates with their centre at x = 141 um, 65 um west of
the die's centre, with only 45% of their registers in the middle 120 um.
Fences were therefore tried. The placer keeps every other cell out of a
fence, which decided most of what followed:

.. list-table::
   :header-rows: 1

   * - Fences
     - Setup WNS (ps)
     - What failed
   * - none, one repair round
     - +17.5
     - middle units 65 um west of centre
   * - middle units' registers only, 120 um
     - −930.1
     - their logic was pushed out of the fence (lag search, 388 ps slew)
   * - middle units with the logic in front of their registers, 140 um
     - −33.3
     - APB bridge at x = 125 um, far from its pins
   * - as above with the APB bridge fenced, 120 um
     - −69.5
     - write bus registers pushed out of the middle (``u_bank1/wr_ref``)
   * - write bus registers in the middle fence, 180 um
     - −31.3
     - observation input registers at x = 324 um
   * - as above with the observation inputs fenced
     - −372.7
     - LMS update split across both sides of the middle
   * - update in the middle fence, 240 um
     - −463.8
     - register file split (``u_registers.ack_rdata``)
   * - every large unit fenced
     - −1408.9
     - output inverters of the coefficient port pushed out of the west fence
   * - 180 um middle fence and APB fence, a second repair round
     - +15.0
     - input registers only reported
   * - the same after the scan swap and stitching
     - +1.7 (hold +38.8)
     - input registers at x = 194 and 379 um
   * - the same with the input registers fenced at the ends
     - −87.8
     - ``u_bank3/cfg_data`` and the update's adder
   * - the same with the update fenced east of the middle
     - −738.8
     - observation pipeline squeezed between two fences

The flow keeps the 180 um middle fence, with the logic in front of the
fenced registers and the cells that drive output ports taken along, the APB
fence below the north channel mouth, and two repair rounds. The input
registers are reported but not fenced. A fence now takes its part less those
of the fences listed before it, so that the middle fence leaves the APB box
free.

The placed log of the kept setting before the scan swap::

   place: unit apb, 90 registers, centre 280.9 151.8, 100% in its apb part (fence)
   place: unit centre, 3260 registers, centre 198.9 137.4, 100% in its middle part (fence)
   place: unit west_inputs, 150 registers, centre 29.3 137.9, 43% in its west part (report)
   place: unit east_inputs, 65 registers, centre 370.4 137.4, 52% in its east part (report)
   worst slack max 15.02
   worst slack min 5.71

Scan and constraints
--------------------

The floorplan swaps all 7,182 flops for scan flops, and placement stitches
them by location after global placement: chains 0 to 7 run through 885 or 886
top flops each into bank 0's segments, and chain 8 through the 95 pclk flops
to ``scan_out[8]``. The floorplan check then passed every item on the placed
top and the bank, and refused all ten bad inputs.

An early sign-off of the stitched placement (``signoff run --early`` on
``3_place.def``) passed lock, placement, exceptions, constrained and sdc in
both modes, with 22 exceptions over 376 endpoints. It was run from a scratch
configuration that names the bank's views as the bank flow writes them
(``cal_bank_SS.lib``), because the top's configuration names
``cal_bank_ss.lib``.

Ends fenced
-----------

Once the RTL carried the streams to the centre in a transport register
stage of their own, the stream input registers and the coefficient port's
pin registers were fenced at their ends of the spine, 20 um deep: 104
registers at the west end and 65 at the east end. The root gates, their
enable flops and the controller were fenced in a box of 24 x 18 um at the
centre, listed first so that the middle fence leaves it free, and every
switching port got a buffer (222). The placed log::

   place: unit root, 69 registers, centre 199.7 136.6, 100% in its root part (fence)
   place: unit west_ports, 104 registers, centre 5.0 137.5, 100% in its west part (fence)
   place: unit east_ports, 65 registers, centre 407.0 137.6, 100% in its east part (fence)
   worst slack max -0.68
   worst slack min 42.52

With SLVT barred from repair, as the top's flow now has it, the same
placement ends at −61.6 ps with ideal clocks, which the repair after the
clock tree closes (``runs/imd3cal_route.rst``). The south row's banks are
now shifted by less than a track to put their pins on the M5 tracks, which
that record also describes.

Open
----

- The APB bridge's fence lies below the north channel mouth, about 115 um
  from the APB pins, so those ports are not registered right behind their
  pins.
