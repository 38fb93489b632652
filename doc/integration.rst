Integration notes
=================

The engine is delivered as one hardened block, ``imd3cal``, which you place
once for each transmit channel. It contains six copies of the hardened bank
partition ``cal_bank``. You instantiate ``imd3cal`` with no parameters, and
every view of it is built by ``make handoff`` from this repository.

Take the views of a release from the release's own commit: release 1.5 from
``d56fa12``, release 1.4 from ``77465cd``, release 1.3 from
``809317e``, release 1.2 from ``2d97826``, release 1.1 from ``ccbe57e`` and
release 1.0.1 from ``ae2e703`` (the release history, Building a release).
The sections below give release 1.0.1's figures, and the sections Release
1.1 to Release 1.5 at the end give what changed in each release. The section Metal-only
changes is written for you if you make a fix on a released layout.

Views
-----

``make handoff`` builds both levels to the views below, the bank's first,
since the top reads them. ``make handoff-files`` lists every view of both
levels with its size and fails if one is missing or does not name its
level.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Path
   * - GDS, merged with the banks' and the cells' layouts
     - ``top-gds``
     - ``build/imd3cal/final.gds``
   * - Abstract LEF
     - ``top-views``
     - ``build/imd3cal/views/imd3cal.lef``
   * - Liberty, one file a corner
     - ``top-views``
     - ``build/imd3cal/views/imd3cal_{SS,TT,FF}.lib``
   * - Routed netlist
     - ``top-final``
     - ``build/imd3cal/final.v``
   * - Parasitics, one file a corner
     - ``top-corner-views``
     - ``build/imd3cal/views/imd3cal_{SS,TT,FF}.spef``
   * - Constraints, one file a mode
     - ``top-corner-views``
     - ``build/imd3cal/views/imd3cal_{func,shift}.sdc``
   * - Scan chain list
     - ``top-place``
     - ``build/imd3cal/scan_chains.txt``
   * - Bank GDS
     - ``bank-gds``
     - ``build/cal_bank/final.gds``
   * - Bank abstract LEF
     - ``bank-views``
     - ``build/cal_bank/views/cal_bank.lef``
   * - Bank Liberty, one file a corner
     - ``bank-views``
     - ``build/cal_bank/views/cal_bank_{SS,TT,FF}.lib``
   * - Bank routed netlist
     - ``bank-final``
     - ``build/cal_bank/final.v``
   * - Bank parasitics, one file a corner
     - ``bank-corner-views``
     - ``build/cal_bank/views/cal_bank_{SS,TT,FF}.spef``
   * - Bank constraints, one file a mode
     - ``bank-handoff``
     - ``build/cal_bank/views/cal_bank_{func,shift}.sdc``
   * - Bank scan chain list
     - ``bank-place``
     - ``build/cal_bank/scan_chains.txt``

Each Liberty view is written in a session with only its corner loaded, from
the functional SDC without its driving cells, so that the fast view carries
the fast clock-to-output. The kit has one set of extraction rules, so the
three parasitics files of a level are extracted alike and differ in their
names only. The Liberty's area is the block's cell area, 62,711.1 um² in
the SS view of release 1.0.1, not its outline, which the LEF gives. The SDC files are the
blocks' own. They count every port budget
from the mean clock arrival in the routed block, through the sign-off
command's helper, and you need them only to time a block alone.

Placement
---------

The block is a 3:2 rectangle of 411.804 by 274.590 um. You may place it in
R0, MX, MY or R180, which keep every layer in its preferred direction. The
quarter turns are not allowed, because the pins on M4 and M5 and the power
straps on M8 and M9 would then run across their layers. The abstract has no
SYMMETRY statement. Only R0 was built and analysed, and the feed points
below are given in that frame.

The block's M1 and M2 rails end on its west and east edges, and the
abstract lists those ends as VDD and VSS pin shapes. End your rows at least
one site short of those edges, so that no rail of yours meets them.

The transmit tap and the coefficient port face the DAC datapath on the west
edge, with ``clk`` and ``rst_n``. The observation stream enters on the east
edge, the APB port, ``pclk``, ``presetn`` and ``irq`` on the north edge,
and the test ports on the south edge. The table below gives the order along
each edge in the block's R0 frame, west and east edges from north to south,
north and south edges from west to east. The coordinates are the pin
centres. ``make pin-table`` writes it again from the routed top.

.. include:: integration_pins.rst

Layers
~~~~~~

You route nothing over the block. Its abstract blocks M1 to M9 over the
whole outline. The block routes its signals on M1 to M7, and M8 and M9 hold
only its power grid, whose straps are the block's VDD and VSS pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD centres (um)
     - VSS centres (um)
   * - M9
     - vertical, full height
     - 1.6
     - x = 16.5 + 25k, k = 0 to 15
     - x = 4 + 25k, k = 0 to 16
   * - M8
     - horizontal, full width
     - 1.6
     - y = 16.5 + 25k, k = 0 to 10
     - y = 4 + 25k, k = 0 to 10

Power
-----

Your bumps feed the block's M9 straps from above. The block's drop analysis
assumed a bump every 50 um on each rail, each over one M9 strap of its net
and feeding it through a 16 um pad, taken as five points 4 um apart along
the strap, from 8 um below the bump's centre to 8 um above it. Place your
bumps at these centres, or feed the straps at least as densely.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Centres, x (um)
     - Centres, y (um)
   * - VDD
     - 48
     - 16.5 to 366.5, every 50
     - 12.5 to 262.5, every 50
   * - VSS
     - 40
     - 54 to 404, every 50
     - 37.5 to 237.5, every 50

The static drop is shared between the levels. The specification gives each
bank 1.0% of the supply and the top 2.0%. Sign-off's drop analysis, fed at
these 440 points, read 1.79% on VDD (12.6 mV, at ``u_bank3``) and 1.56% on
VSS (10.9 mV, at ``u_bank0``) at the top, with each bank drawing its own
run's power, and 0.30% on VDD (2.1 mV) and 0.21% on VSS in the bank, in the
release run of both levels at commit ``49a29e4``. A bank's cells therefore
see at most 2.1% below the supply at your bumps. A top run that did not
yet have the banks' own power read 1.01% on VDD.

The power figures below are standard-cell power of the top and its six
banks in the testbench's two windows, with the 24 SRAMs left out, from
``make power`` on the netlists and parasitics of both levels' whole
sign-off runs at commit ``f7fc410`` (the run record Idle-to-full power
ratio). Sign-off's own power on the workload at TT was 20.1 mW for the
top's own cells and 15.7 mW for each bank, SRAMs included, 114.0 mW in
all.

.. list-table::
   :header-rows: 1

   * - Window
     - Corner
     - Standard-cell power (mW)
   * - Idle, engine disabled, streams running
     - SS 0.63 V 100 C
     - 8.48
   * - Sustained, back-to-back iterations
     - SS 0.63 V 100 C
     - 70.38
   * - Idle, engine disabled, streams running
     - TT
     - 7.95
   * - Sustained, back-to-back iterations
     - TT
     - 85.49

Idle power is 12.05% of sustained power at SS and 9.30% at TT.

Clocks and timing budgets
-------------------------

``clk`` runs at 1474.56 MHz (678 ps) from the sample clock and ``pclk`` at
200 MHz, asynchronous to it. Every port budget counts from the mean clock
arrival at the block's port registers, so you balance your tree to give
your registers at the interface the clock that much after it reaches the
block's pin. The arrivals below were measured by ``make clock-insertion``
on the routed top of ``final.def`` 82a0af283274 (commit ``f7fc410``), with
its parasitics, one corner a session. Each is midway between the early and late arrival, and
the range gives the means of the early and of the late arrivals.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival (ps)
     - Early to late (ps)
   * - ``clk``
     - SS
     - 167
     - 525.3
     - 488.5 to 562.1
   * - ``clk``
     - TT
     - 167
     - 387.0
     - 360.5 to 413.4
   * - ``clk``
     - FF
     - 167
     - 308.1
     - 287.6 to 328.5
   * - ``pclk``
     - SS
     - 83
     - 155.5
     - 143.8 to 167.2
   * - ``pclk``
     - TT
     - 83
     - 117.3
     - 108.8 to 125.7
   * - ``pclk``
     - FF
     - 83
     - 96.5
     - 89.8 to 103.3

The block's own SDC counts its budgets from the register nearest the mean
over all its registers of the clock. For ``clk`` that register lies 1.4 ps
after the port registers' mean at SS, 0.8 ps before it at TT and 1.8 ps
before it at FF. For ``pclk`` the two agree within 0.1 ps.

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

Each budget's minimum delay is 0, with 20 ps of setup and 8 ps of hold
uncertainty on every clock.

Timing the block from its views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` times one ``imd3cal`` from its LEF and Liberty in
a wrapper, with the budgets above, and compares each port group with the
routed top at SS and FF. On the layout above every group agreed within
2.47 ps (the run record Hand-off views read back). Four things follow for
your own timing:

- The views' clock-to-output arcs are nominal. Derate them with your own
  cell derates, as you derate your cells. Their setup and hold arcs already
  hold the block's 5% derates, so set no check derate on the block.
- The routed top's own report of its ports takes a credit for the clock
  trunk that its reference register shares with the port registers, up to
  18 ps on the coefficient port and the APB outputs at SS. Your registers
  share no part of that trunk, so expect the views' figures. The tightest
  are the observation input at SS (12.5 ps of setup) and at FF (5.8 ps of
  hold), and the transmit input at FF (7.6 ps of hold).
- These hold figures assume the budget's driver, a BUFx2, at each input.
  With an ideal edge at the pins, the flow's own FF view session of an
  earlier layout (``final.def`` 2151bb8c41ee) read −2.7 ps of hold into
  ``u_writer.obs_data_q[2]``. Drive the stream inputs
  from a register, whose clock-to-output covers that.
- The scan ports and both resets carry bounds in the functional SDC that
  ignore clock latency. The views fold the block's insertion into their
  arcs, so your functional report of those ports is off by about that
  insertion, and ``scan_out`` shows a miss that is not one. Time the scan
  ports in the shift mode.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low and independent, and
either may be asserted at any time. Each passes a two-stage synchronizer on
its own clock, so that clock must run for the reset to act. Hold each low
for at least one period of its clock, because a shorter pulse may be
missed. In ``test_mode`` both synchronizers are bypassed.

The core reset, ``rst_n``, acts on the ``clk`` domain as follows:

#. The assertion takes effect at the third rising ``clk`` edge after the
   pin falls. Every register of the domain takes its reset value, the six
   banks are reset, and an iteration under way is lost.
#. The coefficient port is idle from the fourth rising edge. A burst cut
   short never raises ``coef_last``, so your datapath applies none of it.
#. After the pin rises, the release takes effect at the third rising edge,
   and the core stays in reset for a stretch of at most 64 more cycles. All
   six banks leave reset in the same cycle, however short the pulse was.
#. Until then the streams are ignored, ``irq`` is low, and the APB bridge
   refuses accesses with ``apb_pslverr`` and data 0. The interface
   description (Resets) gives from which ``pclk`` edge the refusal comes at
   once, and how an access crossing at the assertion is answered. The
   bridge learns that the core has left reset within four ``pclk`` cycles
   after the stretch ends, and accesses are then carried out normally.

The APB reset, ``presetn``, acts on the ``pclk`` domain alone:

#. The assertion takes effect at the third rising ``pclk`` edge after the
   pin falls. ``irq`` and ``apb_pready`` are then low, and the engine keeps
   calibrating. An access that was crossing to the core may or may not take
   effect.
#. The release takes effect at the third rising ``pclk`` edge after the pin
   rises. A transfer whose SETUP is in the first cycle after that is
   carried out normally.

Coefficient port
----------------

The DAC datapath must apply a set only on ``coef_last``. A set is 17 writes
on consecutive cycles in index order, and a burst cut short by a core reset
never raises ``coef_last``.

Your datapath must add the cubic terms of coefficients 1 to 16 to each
transmit sample as the interface description (Coefficient port) gives
them, with the engine's segment thresholds, and must not apply
coefficient 0. The update moves each cubic coefficient against its
correlation, so a datapath that subtracts the terms drives the coefficients
to the rails.

Scan
----

The block has nine scan chains on the south edge, ``scan_in[8:0]`` and
``scan_out[8:0]``, with ``scan_en`` and ``test_mode``. Hold both controls
at 0 in the functional mode. To shift, set both to 1 and run ``clk`` and
``pclk`` at 200 MHz. The root clock gates are then held open, and the shift
SDC gives every port 2.5 ns on each side.

Chains 0 to 7 run on ``clk``. Chain i enters at ``scan_in[i]``, passes
through ``u_bank0`` to ``u_bank5`` in that order, and then through the
top's own ``clk`` flops to ``scan_out[i]``. Chain 8 runs on ``pclk`` through
the APB bridge's flops alone. No chain mixes the clocks, and none ends on
the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in each bank
     - Top flops
     - Shift length
   * - 0
     - ``clk``
     - 812
     - 902
     - 5,774
   * - 1, 3, 6
     - ``clk``
     - 821
     - 902
     - 5,828
   * - 2, 5, 7
     - ``clk``
     - 821
     - 903
     - 5,829
   * - 4
     - ``clk``
     - 820
     - 902
     - 5,822
   * - 8
     - ``pclk``
     -
     - 95
     - 95

Every scan flop of the kit has only an inverting output, so a bit inverts
at each flop along a chain. The chain lists of both levels give the order
of the flops.

Metal-only changes
------------------

Once the chip's base layers are made, a fault in the engine can be fixed
only in the metal, with cells that are already placed. Releases up to 1.2
have no spare cells. From release 1.3 on, both levels carry groups of
spare cells for such a fix, and this section gives the procedure. Release
1.4 made the first fix this way, the saturating abandon count on the
release 1.3 top (Release 1.4, below), and the procedure below is written
from that change. No fix has been made in the bank yet, and no spare flop
has been taken.

Release 1.4's fix stays in the tree as it ran at commit ``77465cd``: the
patches in ``eco/``, the stage in ``flow/imd3cal_eco/``, its checks in
``tests/eco/`` and its proof job in ``tools/``. The build no longer runs
them, since release 1.5 holds that function in its sources and was built
again, and the make targets named below (``make eco``, ``make eco-trial``)
are those of that commit. A fix on a later release starts from copies of
these scripts, with the pins and spares traced again on that release's
database.

Spare groups
~~~~~~~~~~~~

A group holds 16 cells side by side in two rows: two scan flops
(``SDFHx1``), two NAND2 and two NOR2 gates, an AOI21, an OAI21, an AOI22,
an OAI22, an XOR2, three inverters, one ``BUFx4f`` buffer and one tie-low
cell. The specification (Spare cells) gives each cell's master, the grid
and the placement rules.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 26 14

   * - Level
     - Groups
     - Names
     - Place
     - Flavour
   * - Bank
     - 22
     - ``spare_bank_1_0`` to ``spare_bank_4_4``, ``spare_bank_0_2`` and
       ``spare_bank_5_2``
     - a 4 × 5 grid over the lane area, and one group in each side gap
       between the observation and the reference SRAM
     - LVT
   * - Top
     - 32
     - ``spare_top_0_0`` to ``spare_top_15_1``
     - two rows of 16 along the spine
     - RVT

A cell is named after its group and its kind, such as
``spare_top_3_1_nand0``, and the tie net of that group is
``spare_top_3_1_tie``. Every input of every spare is on its group's tie
net, and no spare output drives anything. The bank is one layout placed six
times, so a fix in the bank reaches all six banks alike.

The spare report of each level (``build/cal_bank/spares.rpt``,
``build/imd3cal/spares.rpt``) is written from the final database. Its
``cell`` lines give each spare's master, placement status, position and the
load of its output, which is 0 while the spare is free. Take free cells
from the group nearest the logic that you change. The groups are placed so
that every logic cell of the bank's core and of the top's spine lies within
25 um of one (the report's ``logic`` line gives the largest distance). The
buffers in the top's channels and mouths are listed apart as ``exempt``
with their own distance.

Layers
~~~~~~

A fix may change every routing and via layer that the level routes on, and
nothing else.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Level
     - May change
     - Stays as released
   * - Bank
     - M1 to M6, V1 to V5
     - every cell layer, the power grid (M1 and M2 rails, M5 and M6 straps
       and their vias), the M5 signal pins and the M6 supply pins
   * - Top
     - M1 to M7, V1 to V6
     - every cell layer, the power grid (M1 and M2 rails, M5 to M9 straps
       and their vias), the M4 and M5 signal pins, the M8 and M9 supply
       pins, and the banks

The cell layers are the wells, fins, diffusion, gate and gate cut, the
local interconnect and V0, the select and threshold implants, and the M1
shapes inside the cells. The router routes signals on M2 to M6 in the bank
and on M2 to M7 at the top, so M1 changes only where a wire reaches a cell
pin.

Because no cell layer changes, no cell may be added, removed, moved,
resized or given another threshold, fill included. Run no repair,
buffering, hold fixing or filler step on the database. A long new net takes
a group's ``BUFx4f``, and a hold miss takes a spare buffer or inverter pair
on the path.

Taking a spare gate
~~~~~~~~~~~~~~~~~~~

#. Find the pins that the fix changes by tracing the D cones of the
   registers whose function changes, and stop unless the trace finds
   exactly the pins that you expect. A net that also feeds other registers
   (an interrupt, a controller) keeps its driver, and only the pins inside
   the changed cones move.
#. Clear ``dont_touch`` on the gate and on its group's tie net, because the
   database refuses to connect or disconnect a pin of a ``dont_touch``
   cell or net.
#. Cut each input that the fix uses from the tie net and connect it to its
   new driver. Connect the output to its new loads, and cut those loads
   from their old driver where the fix replaces it.
#. Leave every unused input of the gate on the tie net. An open input is an
   undriven net, which sign-off's structure check fails.
#. Set ``dont_touch`` again on the gate and the tie net, keep the gate
   ``FIXED`` where it stands, and route the changed nets.

The tie net holds an unused input at 0, and a group has no tie-high cell.
An input that must be held at 1 is therefore never tied: join it to the
other input of its own AND term instead, so that the term reduces to that
input. Never take a 1 from a spare gate's constant output, which the
structure check fails. With these two rules a group's gates give these
functions:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Gate
     - Inputs tied or joined
     - Function of the others
   * - NOR2xp33
     - A or B tied
     - inverter
   * - XOR2xp5
     - A or B tied
     - buffer
   * - AOI21xp5
     - B tied
     - NAND2 of A1 and A2
   * - AOI21xp5
     - A2 joined to A1
     - NOR2 of A1 and B
   * - AOI22xp5
     - B1 and B2 tied
     - NAND2 of A1 and A2
   * - AOI22xp5
     - A2 joined to A1, B2 to B1
     - NOR2 of A1 and B1
   * - AOI22xp5
     - B2 joined to B1
     - ``not (A1 and A2 or B1)``
   * - OAI21xp5
     - A2 tied
     - NAND2 of A1 and B
   * - OAI22xp5
     - A2 and B2 tied
     - NAND2 of A1 and B1
   * - OAI22xp5
     - B1 joined to A1, B2 to A2
     - NOR2 of A1 and A2

A NAND2 with an input on the tie net, an OAI21 with B on it and an OAI22
with both inputs of a pair on it have a constant output of 1, which the
structure check also fails. Use these only with every input connected. An
OAI21 gives no NOR2, so a group gives at most five NOR2 functions and, with
them, three NAND2 functions.

Timing of spare gates
~~~~~~~~~~~~~~~~~~~~~

The spares are the kit's weakest sizes (xp33 and xp5), and the groups stand
22.5 um apart across the spine and 26.4 um along it. In release 1.4's
trial a NOR2 driving a wire from one group to the next took 163 ps at SS,
against about 50 ps within a group, and an all-ones tree whose first gates
stood in three groups missed setup by 193 ps, where a tree in two groups
met it with 48.6 ps. Plan the change so that each part of it stands in one group and
crosses to the next at most once:

* Let a strong released driver carry a long wire and meet the change at
  the group, rather than a spare gate driving it. In release 1.4 a spare
  inverter beside the counter, fed by the released ``BUFx6f`` 100 um away,
  met setup with 66.2 ps, where the released ``INVx1`` halfway along, driving
  the second half of the wire, left 6.0 ps.
* Drive a released gate of large fanout through the group's ``BUFx4f``.
  A spare gate's slow edge on the input of a ``NAND2x2`` with 19 loads cost
  more than the buffer's own delay.
* Choose the gate's input order from the trial's paths, because swapping
  the inputs of the last NAND2 moved the worst new path by 4.6 to 6.6 ps.
* A hold miss takes a spare buffer or inverter pair on the path. Release
  1.4 needed none: every new path is longer than the one it replaces.

Try each arrangement on the release's database first, routed and
extracted, and keep the one whose new paths leave the most slack at every
corner and mode (``make eco-trial`` gives release 1.4's table).

Taking a spare flop
~~~~~~~~~~~~~~~~~~~

A spare flop is an ``SDFHx1``, the design's scan flop, with CLK, D, SI and
SE on the tie net and QN unconnected. It is placed after scan stitching,
so it is on no chain, and no branch of the clock tree reaches it. It is not
``dont_touch``, but it keeps its ``FIXED`` place. Clear ``dont_touch`` on
the tie net before its pins are cut from it.

Clock the flop from a leaf net of the branch that clocks the registers it
works with, behind the same clock gate and the same enable. Never take the
nearest branch instead. In the bank's lane area that is the lane branch
(``u_lane_gate``), which is gated off during the capture, so a flop taken
for a capture fix and clocked there never loads. A flop on another branch
than its partners also sees the skew between the branches, against +8.6 ps
of bank hold at FF in release 1.2.

The flop has only the inverting output QN, so the logic that reads it takes
the inverse of its state, or a spare inverter follows it.

The flop joins a chain of its own clock (chains 0 to 7 on ``clk``, chain 8
on ``pclk``) between two neighbouring elements of that chain:

#. Connect SI to the output of the previous element, and SE to a leaf of
   the ``scan_en`` tree near the group.
#. Connect the next element's SI to the flop's QN, in place of the previous
   element's output.
#. Insert the flop at its place in the level's ``scan_chains.txt``.

Because SDFHx1 has only QN, the chain inverts at the new flop, as at every
flop of the kit (Scan, above), and the chain is one flop longer. A bank
flop lengthens its chain at the top by six, one in each bank. The scan
shift run and the floorplan check fail on a loaded flop that is on no
chain.

Time every new path of the flop at SS and FF, setup and hold, in the
functional and the shift mode, before you keep the change.

Holding the change to the metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release's RTL and scripts stay as they are, so that ``make`` rebuilds
the release's database from its commit. The fix is a script on that
database that writes its result to a build folder of its own, and any RTL
or test change that it needs is a patch in ``eco/`` that ``make`` applies
to a copy. The patched copy is synthesized only as the reference for
equivalence. The fix has a sign-off configuration of its own, which
includes the level's limits unchanged, names the patched copy as its design
and sets the fix's own goals after the trial and before its first layout
run that counts. It names the release's final database as the start of
sign-off's ``frozen`` check. Release 1.4's configuration at the top holds
these, each for the reason given in the file::

   [frozen]
   start = "build/imd3cal/final.def"
   keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
   layers = ["M8", "V8", "M9"]

The check compares the fix's final layout with that start. ``base_layers``
fails on any cell that was added, removed, moved or resized, fill included.
``pins`` fails on a changed pin shape, ``pin_order`` on a pin that changed
its edge or its place in the order, ``outline`` on a changed die or core,
``clock_tree`` on a changed tree cell, place or sink, and ``layers`` on any
changed wire, via or fill on the supply layers. The netlist and the other
wiring may differ. Add goals of 0 for ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized``, and a ceiling on ``nets_rerouted``.
The router reroutes neighbours of the changed nets as well as the changed
nets themselves: release 1.4 changed the pins of 48 nets and the router
rerouted 66, and the trial's arrangements rerouted 61 to 80. Derive the
ceiling from the trial's count with room for the neighbours.

Run the edit with a fixed thread count. The router's result depends on it,
and so does the timing of the neighbours: release 1.4's edit at three
threads left 8.1 ps of setup on an unchanged path that kept 9.7 ps at
four. ``make eco`` runs it on ``PNR_THREADS`` (4). For a fix in the bank
the start is ``build/cal_bank/final.def``, and the top is then timed again
with the bank's new views. While you work, time the fix with its own
configuration, ``--only timing`` and an ``--out`` folder of its own, since
a run empties its folder first. The fix is signed off by a whole run of
that configuration.

Release 1.1
-----------

Release 1.1 adds the saturation status (the interface description,
Saturation status) as a functional ECO on the routed top of release 1.0.1.
The bank is not rebuilt, and the top keeps its outline, pins, pin order and
power grid, so you can keep the placement and the routing that you made
around release 1.0.1. The top's timing views, netlist, parasitics and GDS
change, and you must take them together from the 1.1 build. Release 1.1 is
signed off at commit ``ccbe57e`` (the release history, Release 1.1).

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

At commit ``ccbe57e``, ``make`` builds the views of both releases. The ECO
starts from the routed top of release 1.0.1, which ``make handoff`` builds,
and ``make eco-handoff`` then builds the ECO top and writes its abstract,
its timing views and its constraints (``make eco-views``), one corner a
session, in the same way as the released views. The bank's views are the
files of release 1.0.1. The targets and paths below are those of that
commit.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Path
     - Against release 1.0.1
   * - GDS, merged with the banks' and the cells' layouts
     - ``eco-handoff``
     - ``build/imd3cal_eco/final.gds``
     - changed
   * - Abstract LEF
     - ``eco-views``
     - ``build/imd3cal_eco/views/imd3cal.lef``
     - identical
   * - Liberty, one file a corner
     - ``eco-views``
     - ``build/imd3cal_eco/views/imd3cal_{SS,TT,FF}.lib``
     - changed
   * - Routed netlist
     - ``eco-handoff``
     - ``build/imd3cal_eco/final.v``
     - changed
   * - Parasitics, one file a corner
     - ``eco-handoff``
     - ``build/imd3cal_eco/views/imd3cal_{SS,TT,FF}.spef``
     - changed
   * - Constraints, one file a mode
     - ``eco-views``
     - ``build/imd3cal_eco/views/imd3cal_{func,shift}.sdc``
     - identical
   * - Scan chain list
     - ``eco``
     - ``build/imd3cal_eco/scan_chains.txt``
     - changed
   * - Every bank view
     - ``bank-handoff``
     - ``build/cal_bank/``
     - identical, not rebuilt

``make eco-views-compare`` compares each of these top views with release
1.0.1's and writes ``build/imd3cal_eco/views/compare.rpt``. It fails if a
view is missing or cannot be read. The figures in this section come from
that target at commit ``778b0fc``, and the release run at ``ccbe57e``
built the same views and the same report, on the ECO layout of ``final.def``
5b7543c380aa against the released ``final.def`` 82a0af283274 (the run
record Release 1.1 hand-off views).

The abstract is identical in its size, in every pin's direction, use,
layer and shapes, and in its obstructions. The Liberty views keep the same
282 pins with the same capacitances and the same 541 timing arcs, but every
arc has moved a little, because the new flops load the ``clk`` tree. The
cell area in the views grows from 62,711.1 to 62,747.5 um².

Timing changes
~~~~~~~~~~~~~~

The table gives, for each corner, the arc that changed most and the
functional port arc that changed most. A positive change is a later
clock-to-output or a larger constraint.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc that changed most
     - 1.0.1 (ps)
     - 1.1 (ps)
     - Functional port arc that changed most
     - Change (ps)
   * - SS
     - ``scan_out[1]`` clock-to-output from ``clk``
     - 1,082.61
     - 1,096.44
     - ``coef_data[26]`` clock-to-output
     - +2.16
   * - TT
     - ``clk`` minimum pulse width
     - 133.83
     - 145.53
     - ``coef_data[26]`` clock-to-output
     - +1.53
   * - FF
     - ``clk`` minimum pulse width
     - 110.55
     - 122.82
     - ``coef_addr[1]`` clock-to-output
     - +1.08

The ``clk`` side of the block is about 1 to 2 ps later than in release
1.0.1. The clock-to-output of the coefficient port and the hold
constraints of the stream inputs grow by that much, and the setup
constraints of the stream inputs shrink by the same. At FF the worst hold
constraint of ``obs_data`` rises by 0.90 ps and that of ``tx_data`` by
1.13 ps. ``make eco-readback`` reads the 1.1 views back into a wrapper
and times them at the port budgets, as for release 1.0.1. All 20
comparisons passed, and the views agreed with the routed ECO top within
2.47 ps. The smallest hold margins are those of ``obs_data`` (5.92 ps) and
``tx_data`` (7.44 ps) at FF, against 5.84 and 7.60 ps in the read-back of
release 1.0.1. The APB arcs move by at most 1.60 ps and ``irq`` by
0.22 ps. The minimum ``clk`` period in the SS
view rises from 669.56 to 673.31 ps, still below the 678 ps period.

The largest changes are on ``scan_out``. The last flop of chain 1 now
shares its clock leaf net with ten of the new flops, so its clock arrives
later and with a slower edge. These arcs matter only in the shift mode,
with its 2.5 ns budgets.

Scan chains in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds 37 scan flops to the top's ``clk`` chains 1, 2, 5 and 6, each
stitched into the nearest chain. The bank chains and chain 8 are unchanged.
The lengths below are counted from the chain list of the released top
(``make top-place``) and from that of the ECO (``make eco``), both of the
layouts named above.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops in each bank
     - Top flops, 1.0.1
     - Top flops, 1.1
     - Shift length, 1.0.1
     - Shift length, 1.1
   * - 0
     - 812
     - 902
     - 902
     - 5,774
     - 5,774
   * - 1
     - 821
     - 902
     - 911
     - 5,828
     - 5,837
   * - 2
     - 821
     - 903
     - 914
     - 5,829
     - 5,840
   * - 3
     - 821
     - 902
     - 902
     - 5,828
     - 5,828
   * - 4
     - 820
     - 902
     - 902
     - 5,822
     - 5,822
   * - 5
     - 821
     - 903
     - 907
     - 5,829
     - 5,833
   * - 6
     - 821
     - 902
     - 915
     - 5,828
     - 5,841
   * - 7
     - 821
     - 903
     - 903
     - 5,829
     - 5,829
   * - 8
     -
     - 95
     - 95
     - 95
     - 95

Your patterns must follow the 1.1 chain list, since a chain's order changes
where new flops join it.

Release 1.2
-----------

Release 1.2 lowers the block's power with clock gates and keeps release
1.1's function and register map. Both levels were built again from the
RTL, so every view of both levels is new and you must take them together
from the 1.2 build. The outline, the pins and their order, the
obstructions, the power straps and both SDC files are those of release
1.1, so you can keep the placement, routing and power connections that you
made around release 1.1. Release 1.2 is signed off at commit ``2d97826``
(the release history, Release 1.2).

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

At commit ``2d97826``, ``make handoff`` builds the views at the paths of
the table in Views. ``make views-compare`` compares each level's views and
chain list with an earlier release's build, named by ``PREVIOUS_BANK`` and
``PREVIOUS_TOP``, and fails on any change of a pin or of the pin order.
Against release 1.1 (the release 1.0.1 bank and the release 1.1 top), on
the layouts of the release run (bank ``final.def`` 0cc02e4318f4, top
cd6151d1ee7a), it found:

.. list-table::
   :header-rows: 1

   * - View
     - Bank
     - Top
   * - Abstract LEF
     - identical
     - identical
   * - Liberty, SS, TT and FF
     - changed, the same 488 pins and 948 arcs
     - changed, the same 282 pins and 541 arcs
   * - Cell area in the Liberty
     - 9,186.3 to 9,129.1 um²
     - 62,747.5 to 62,327.3 um²
   * - Constraints, both modes
     - identical
     - identical
   * - GDS, netlist, parasitics
     - changed
     - changed
   * - Scan chain list
     - changed
     - changed

Every Liberty arc moved. The largest moves lie at the far corners of the
tables, where the block's new output drivers are stronger. At the budgets'
driver and load, ``make handoff-readback`` read the 1.2 views back into a
wrapper and timed them at the port budgets: all 20 compared groups agreed
with the routed top within 1.92 ps. The smallest margins are the
observation input's hold at FF (5.03 ps, against 5.92 ps in release 1.1),
the transmit input's hold at FF (11.69 ps, against 7.44 ps) and the
observation input's setup at SS (16.72 ps). The bank's views also name
different ``scan_out`` pins as the same signal as nine ``tap_out`` pins,
because the bank's chains now end on other flops.

Clock arrivals in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock tree was built again around the new gates, so the arrivals
at the port registers moved. Balance your tree to
these figures, measured by ``make clock-insertion`` on the release run's
layout, one corner a session. ``clk`` arrives about 32 ps later than in
release 1.0.1 at SS, and ``pclk`` about 56 ps earlier.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, 1.2 (ps)
     - Early to late, 1.2 (ps)
     - Mean arrival, 1.0.1 (ps)
   * - ``clk``
     - SS
     - 557.3
     - 518.6 to 596.1
     - 525.3
   * - ``clk``
     - TT
     - 410.4
     - 382.6 to 438.2
     - 387.0
   * - ``clk``
     - FF
     - 327.0
     - 305.4 to 348.6
     - 308.1
   * - ``pclk``
     - SS
     - 99.2
     - 90.8 to 107.5
     - 155.5
   * - ``pclk``
     - TT
     - 75.4
     - 69.3 to 81.4
     - 117.3
   * - ``pclk``
     - FF
     - 62.2
     - 57.5 to 66.9
     - 96.5

Power in release 1.2
~~~~~~~~~~~~~~~~~~~~

Standard-cell power of the top and its six banks in the testbench's two
windows, with the 24 SRAMs left out, from ``make power`` in the release
run. Release 1.1's figures are from ``make power-split`` on its own
layouts (``runs/power_split.rst``).

.. list-table::
   :header-rows: 1

   * - Window
     - Corner
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - Idle, engine disabled, streams running
     - SS 0.63 V 100 C
     - 8.621
     - 6.006
   * - Sustained, back-to-back iterations
     - SS 0.63 V 100 C
     - 71.286
     - 51.121
   * - Idle, engine disabled, streams running
     - TT
     - 8.126
     - 4.890
   * - Sustained, back-to-back iterations
     - TT
     - 86.615
     - 61.272

The 24 SRAMs draw 30.24 mW sustained and 3.10 mW idle at SS in both
releases. Sign-off's own power on the workload at TT, SRAMs included, was
14.19 mW for each bank and 98.53 mW for the whole block (114.11 mW in
release 1.1). The static drop that sign-off read at the top, fed at the
bump points of the section Power with each bank drawing its own run's
power, is 1.61% on VDD and 1.39% on VSS, and 0.30% and 0.21% in the bank,
so a bank's cells see at most 1.91% below the supply at your bumps.

Scan chains in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains keep their ports, clocks and order through the banks, but both
levels were stitched again. Your patterns must follow the 1.2 chain lists.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops in each bank
     - Top flops
     - Shift length, 1.2
     - Shift length, 1.1
   * - 0
     - 813
     - 907
     - 5,785
     - 5,774
   * - 1
     - 821
     - 907
     - 5,833
     - 5,837
   * - 2
     - 821
     - 907
     - 5,833
     - 5,840
   * - 3
     - 822
     - 907
     - 5,839
     - 5,828
   * - 4
     - 821
     - 907
     - 5,833
     - 5,822
   * - 5
     - 821
     - 907
     - 5,833
     - 5,833
   * - 6
     - 821
     - 907
     - 5,833
     - 5,841
   * - 7
     - 822
     - 907
     - 5,839
     - 5,829
   * - 8
     -
     - 95
     - 95
     - 95

Release 1.3
-----------

Release 1.3 adds spare cell groups to both levels for metal-only changes
(Metal-only changes above) and keeps release 1.2's function, register map,
outline, pins, pin order, obstructions, power grid and both SDC files. Both
levels were built again from the same RTL, so every view of both levels is
new and you must take them together from the 1.3 build. The placement,
routing and power connections that you made around release 1.2 still fit.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make views-compare`` against release 1.2's build found the abstract LEF
of each level identical (size, pins, pin order, obstructions), both modes'
constraints identical, and the same pins and arcs in every Liberty view
(488 pins at the bank, 282 pins and 541 arcs at the top). The cell area in
the top's Liberty rose from 62,327.3 to 62,772.1 um², spares included.
Every arc moved, most at the far corners of the tables. Read back into a
wrapper at the budgets' driver and load (``make handoff-readback``), all 20
compared groups agreed with the routed top within 1.93 ps. The smallest
margins are the observation input's hold at FF (5.55 ps, against 5.03 ps
in release 1.2), the observation input's setup at SS (11.40 ps, against
16.72 ps) and the transmit input's hold at FF (12.41 ps, against 11.69 ps).
``make crossing-slack`` passed all 48 crossings of the bank's ports.

Clock arrivals in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree was built again, so balance your tree to these figures from
``make clock-insertion``, one corner a session. ``clk`` arrives about 16 ps
earlier than in release 1.2 at SS, and ``pclk`` about 9 ps later.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, 1.3 (ps)
     - Early to late, 1.3 (ps)
     - Mean arrival, 1.2 (ps)
   * - ``clk``
     - SS
     - 541.7
     - 503.9 to 579.6
     - 557.3
   * - ``clk``
     - TT
     - 399.9
     - 372.7 to 427.2
     - 410.4
   * - ``clk``
     - FF
     - 319.3
     - 298.2 to 340.5
     - 327.0
   * - ``pclk``
     - SS
     - 108.0
     - 99.8 to 116.2
     - 99.2
   * - ``pclk``
     - TT
     - 82.1
     - 76.1 to 88.1
     - 75.4
   * - ``pclk``
     - FF
     - 67.5
     - 62.7 to 72.2
     - 62.2

Power and scan chains in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard-cell power from ``make power``, with the 24 SRAMs left out, is
51.649 mW sustained and 5.872 mW idle at SS (11.369%), and 7.490% at TT, in
the release run.
The spares add leakage alone, 16.1 uW at SS for the whole block
(``runs/spares_1_3.rst``). Sign-off's own power on the workload at TT,
SRAMs included, is 14.26 mW for each bank and 98.76 mW for the whole
block, and the static drop at the top is 1.62% on VDD and 1.39% on VSS
(0.29% and 0.17% in the bank).

The spare flops are on no chain, so the chains, their order and their
lengths are those of release 1.2 (bank 813, 821, 821, 822, 821, 821, 821
and 822 flops, top 907 on chains 0 to 7 and 95 on chain 8). Your release
1.2 patterns shift through release 1.3 unchanged in length, but take the
1.3 chain lists (``scan_chains.txt`` of each level) for the flop order.

Release 1.4
-----------

Release 1.4 makes ``ABANDONS`` saturate at 65,535 and reads revision 2 in
``ID`` (the interface description, Abandon count (1.4)). It is a metal-only ECO
on the routed release 1.3 top with 19 of its spare gates, made by the
procedure above. No cell was added, removed, moved or resized, fill
included, and the bank is release 1.3's, so the six banks in the 1.4 GDS
are the 1.3 banks. Release 1.4 is signed off at commit ``77465cd`` (the
release history, Release 1.4).

What you take anew
~~~~~~~~~~~~~~~~~~

The targets and paths below are those of commit ``77465cd``. The change
lies in the top's metal. Take the top's GDS, routed netlist,
parasitics and timing views from the 1.4 build together, and keep every
other view of release 1.3.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Path
     - Against release 1.3
   * - GDS, merged with the banks' and the cells' layouts
     - ``eco``
     - ``build/imd3cal_eco/final.gds``
     - changed on M1 to M7 and V1 to V6
   * - Routed netlist
     - ``eco``
     - ``build/imd3cal_eco/final.v``
     - changed: 19 spare gates connected, the same instances
   * - Parasitics, one file a corner
     - ``eco-handoff``
     - ``build/imd3cal_eco/views/imd3cal_{SS,TT,FF}.spef``
     - changed
   * - Liberty, one file a corner
     - ``eco-handoff``
     - ``build/imd3cal_eco/views/imd3cal_{SS,TT,FF}.lib``
     - changed by at most 0.61 ps an arc
   * - Abstract LEF
     - ``eco-handoff``
     - ``build/imd3cal_eco/views/imd3cal.lef``
     - identical
   * - Constraints, one file a mode
     - ``eco-handoff``
     - ``build/imd3cal_eco/views/imd3cal_{func,shift}.sdc``
     - identical
   * - Scan chain list
     - ``eco``
     - ``build/imd3cal_eco/scan_chains.txt``
     - identical
   * - Every bank view
     - ``bank-handoff``
     - ``build/cal_bank/``
     - identical, release 1.3's

The ECO rewired the top's signal layers M1 to M7 and the vias V1 to V6 on
66 nets, 48 of them with changed pins and 18 neighbours that the router
moved. Every cell layer, V0, the supply nets on every layer, V7, M8, V8
and M9, the pins and the bank instances are those of release 1.3
(sign-off's ``frozen`` check and ``make eco``'s layout comparison). The
placement, routing and power connections that you made around release 1.3
still fit, and so do your release 1.3 scan patterns, since no flop was
taken and the chains are unchanged.

``make eco-views-compare`` against the release 1.3 views found the
abstract LEF identical (size, 284 pins, pin order, 13 obstructions), both
modes' constraints identical and the chains unchanged. Every Liberty view
keeps its 282 pins, their capacitances, its 541 arcs and its cell area
(62,772.1 um²). At SS 362 arcs moved by 0.1 to 1.0 ps and none by more,
the largest being ``coef_data[9]``'s clock-to-output (+0.61 ps); the tree's
insertion moved by 0.3 ps. Read back into a wrapper at the budgets' driver
and load (``make eco-readback``), all 20 compared groups agreed with the
routed ECO top within 1.93 ps, as release 1.3's did. The clock arrivals of
release 1.3 stand. These figures come from the release run at
``77465cd`` (``runs/release_1_4_run.rst``).

Release 1.5
-----------

Release 1.5 mends two defects at the ports (the interface description,
marks "(1.5)"): a clear of ``CTRL.ENABLE`` no longer ends the wait for
``CTRL.APPLY``, and an access whose answer is crossing when the core reset
comes completes either with its own answer or with ``apb_pslverr`` and data
0, never OKAY with data 0. It keeps release 1.4's saturating abandon count,
register map and ``ID``, now in the sources themselves. The top was
implemented again from the sources with release 1.3's floorplan, pins, pin
order, power grid and port budgets, so its base layers are new. The bank is
release 1.3's, rebuilt exactly from the same sources. Release 1.5 is signed
off at commit ``d56fa12`` (the release history, Release 1.5).

What you take anew
~~~~~~~~~~~~~~~~~~

Take every view of the top from the 1.5 build together: the GDS, the routed
netlist, the parasitics, the Liberty views, the abstract, both SDC files
and the chain list (the table at the start of these notes). Every bank view
is identical to release 1.3's and 1.4's.

``make views-compare`` against release 1.3's build, whose abstract, pins,
constraints and chains release 1.4 kept, found the top's abstract LEF
identical (411.804 × 274.590 um, 284 pins, pin order, 13 obstructions),
both modes' constraints with the same commands and every chain of the same
length (eight of 907 flops on ``clk``, one of 95 on ``pclk``). Each Liberty
view keeps its 282 pins and 541 arcs. Its cell area fell from 62,772.1 to
62,761.5 um², and the input pins' loads moved by up to 0.27 fF. Every arc
moved, most at the far corners of the tables. The largest change is at
seven output ports whose port buffer the repair sized anew:
``coef_data[1]``, ``coef_addr[2]`` and ``coef_last`` now have a ``BUFx2``
(maximum load 92.16 fF, from 184.32), and ``coef_addr[0]``,
``coef_data[6]``, ``coef_data[9]`` and ``coef_data[16]`` a ``BUFx4`` (the
reverse). The largest clock-to-output value in ``coef_data[1]``'s SS table
rose from 1,013.3 to 1,051.5 ps. Check your load on these ports against
the new limits. The views also state ``scan_out[0]`` as the complement of
``coef_data[9]``, since the last flop of chain 0 drives both. Read back
into a wrapper at the budgets' driver and load (``make
handoff-readback``), all 20 compared groups agreed with the routed top
within 2.65 ps.

The top's tree was built again, so balance your tree to these figures from
``make clock-insertion``, one corner a session. ``clk`` arrives within
5 ps of release 1.3 and 1.4. ``pclk`` arrives about 91 ps later at SS,
because its tree came out two levels deeper (five levels, 13 leaf buffers
and 571 um of wire, against three levels and 293 um).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, 1.5 (ps)
     - Early to late, 1.5 (ps)
     - Mean arrival, 1.3 and 1.4 (ps)
   * - ``clk``
     - SS
     - 537.2
     - 500.1 to 574.3
     - 541.7
   * - ``clk``
     - TT
     - 399.2
     - 372.2 to 426.2
     - 399.9
   * - ``clk``
     - FF
     - 321.0
     - 299.8 to 342.1
     - 319.3
   * - ``pclk``
     - SS
     - 199.3
     - 185.3 to 213.3
     - 108.0
   * - ``pclk``
     - TT
     - 148.7
     - 138.6 to 158.9
     - 82.1
   * - ``pclk``
     - FF
     - 119.9
     - 112.0 to 127.9
     - 67.5

The base layers are new, so the placement, routing and power connections
that you made around release 1.4 still fit, but scan patterns must be made
again from the new chain list and netlist. These figures come from the
working build of the release commit, whose layouts the release run rebuilt
exactly (``runs/release_1_5_run.rst``).
