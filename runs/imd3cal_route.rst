Top clock tree, routing and final views
=======================================

These runs took the placed top through its clock tree, routing, the ECO
stage, the final database, the merged GDS with the six banks and the
per-corner views. The flow's figures are the ``stage:`` lines of each stage
log and ``final_summary.rpt``, ``final_timing.rpt``, ``final_gate.rpt`` and
``cts_branches.rpt`` in ``build/imd3cal``, from ``make top-handoff
top-final`` at 4 threads. The sign-off figures are from the partial run::

   signoff run signoff/imd3cal.toml --only slack,electrical,clocks,placement,routing,grid,macros,ir \
       --out build/signoff/imd3cal-partial -j 4

The layout tool's own lines behind this record are in
``tools/logs/imd3cal_layout.txt``. The routed top is pictured in
``runs/imd3cal_routed.png``.

Routed top
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Partial sign-off
   * - Setup slack, func, SS, TT and FF
     - +3.6 ps, +104.0 ps, +155.0 ps
     - +2.1 ps, +105.0 ps, +155.0 ps
   * - Hold slack, both modes, SS, TT and FF
     - +27.5 ps, +15.6 ps, +6.2 ps
     - +27.1 ps, +16.9 ps, +7.7 ps
   * - Mean clock arrival at the clk registers, SS
     - 545.2 ps
     - 550.4 ps
   * - Worst port register off the mean (limit 30 ps)
     - 6.2 ps
     - 8.3 ps
   * - Worst clock slew at a register at TT (limit 60 ps)
     - 34.7 ps
     - 34.3 ps
   * - Router markers, wiring faults
     - 0, 0
     - 0, no open or short
   * - Static drop (limit 2.0%)
     -
     - 1.42% (10.0 mV)
   * - Standard cells (fillers and taps aside)
     - 53,392
     -
   * - RVT, LVT and SLVT shares
     - 60.4%, 39.6%, 0%
     -

Every group of the partial run passed: placement, grid, macros, electrical,
slack, routing, ir and clocks. The stage gate of the final stage passed all
seven items (``final_gate.rpt``).

A build of both levels from synthesis to hand-off in an empty build folder
(``make BUILD=... top-handoff top-final``) took 707 s at 4 threads and gave
the top's final DEF and netlist byte for byte. Its GDS differed only in the
dates of the file header, which the merge now leaves out.

Clock tree
----------

The clock enters on the west edge, 206 um from the centre of the spine. A
bank's registers see the clock about 214 ps after its ``clk`` pin at SS
(the middle of the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs of the bank's SS view at the pin's slew), and the nearest bank pin is
about 30 um and the farthest 170 um from the centre. The top's registers are
therefore clocked late, about 545 ps after the ``clk`` pin at SS, so that
each bank's registers meet them.

The tree builder, left to build from the ``clk`` port, did not place the
root gates as the specification asks, and did not balance the gated
branches: with the gates spread along the spine, the registers of ``clk``
arrived from 448 to 609 ps at SS, and the lag search's branch was the
latest. With the gates and the controller fenced at the centre it was worse
(240 to 710 ps over all sinks), because the gates' clock pins still hung at
different depths of one tree.

The flow now lays the root itself (``flow/imd3cal/clock_root.tcl``):

- three buffers carry ``clk`` along the spine to a root buffer at the centre
  of the root fence, which holds the gates, their enable flops and the
  controller;
- each root gate has a head buffer beside it that clocks the gate and its
  own enable flop, so that an enable flop and its gate see the same edge;
- a ninth head buffer clocks every other register (the free branch);
- the tree builder buffers each gate's output and the free branch as
  separate nets;
- each branch is then delayed at its head by a chain of buffers to the
  latest branch at SS, where a bank gate's branch counts the bank's own
  insertion behind its pin. Two rounds bring the nine branches within
  15 ps of each other (``cts_branches.rpt``).

The wake-up request register is on the free branch and the enable flops on
the gates' heads, which see the clock about 340 ps earlier at SS, so the
hop from the request to the enable flops has about half a period. It is an
ordinary one-cycle path, with no exception. On the final database its worst
setup slack is +114.3 ps at SS and +355.0 ps at FF, both at
``u_gate_control.bank_enable[0]``, timed in a session of its own on the
final parasitics.

The middle and APB fences are lifted at the start of the tree stage. The
tree's buffers join no fence, and with the middle fence in place the
builder legalized them in the channels, up to 70 um from their registers:
the correlation branch then had slews of 184 ps at its registers and 74 ps
of skew. The fences of the root and of the port registers at the ends stay
in the final database.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk registers at SS
     - Worst slew at a register, SS
   * - Builder from the port, gates spread
     - 448 to 609 ps
     - 142 ps
   * - Builder from the port, gates at the centre
     - (all sinks) 240 to 710 ps
     - 150 ps
   * - Own root, middle fence in place
     - branches 644 to 783 ps once delayed
     - 184 ps
   * - Own root, middle fence lifted (kept)
     - branches 555 to 570 ps
     - 50 ps

Routing
-------

The mirrored banks of the south row were placed with their pins 36 nm off
the M5 tracks, because the bank is 129.276 um wide, an odd number of half
tracks. The detailed router found no access point on 1,464 bank pins and
stopped. The floorplan now shifts each bank by less than a track so that
its ``clk`` pin, and with it every pin, lies on a track: banks 5 and 4 move
12 nm east and bank 3, which stands at the east edge of the die, 36 nm
west. The south row's channels are then 11.988 um and 11.940 um wide.

The global route ended without overflow. Its first pass overflowed on
10,634 gcell edges, which the tool's extra rounds cleared. The tightest
place is at (108.3, 114.0) um, at the south edge of the spine under bank 5,
at 117% of what detailed routing can fill, and 1.1% of the die is above
100%. Across the spine's narrowest cut, in the middle of the western
channel at x = 135.27 um, the routed top has these wires
(``flow/imd3cal/spine_cut.py`` on ``final.def``)::

   layer    nets  tracks   used
   M2        416    1169  35.6%
   M4        588     939  62.6%
   M6        413     705  58.6%
   all      1417    2813  50.4%
   1404 distinct nets cross the cut

The count includes the spine's own short nets that happen to cross the line,
not only the 650 signals between the columns that the specification
estimates. The detailed route left no marker and no wiring fault, and the
ECO stage none either.

Power grid and feed points
--------------------------

The top's grid has M1 and M2 rails, M7 straps of 0.544 um at 10.8 um that
join the banks' M6 supply pins, and M8 and M9 straps of 1.6 um at 25 um.
Chip power feeds it at bumps: each rail has a bump every 50 um in x and y,
the two rails' grids offset by 37.5 um in x and 25 um in y, 48 VDD and 40
VSS bumps on the die. A bump feeds its rail through the M9 strap under its
16 um pad, given to sign-off as points 4 um apart along that strap
(``flow/imd3cal/bumps.py`` writes them into ``signoff/imd3cal.toml`` from
the grid, and ``make floorplan-check`` compares them with the final DEF).
With these sources the partial run read a static drop of 1.42% at the top,
against its share of 2.0%.

Threshold flavours
------------------

With SLVT open to repair, the routed top had 25.8% SLVT cells (14,425 of
55,936), over the specification's 25%, with +4.5 ps of setup at SS. Repair
on global routes had resized 14,267 cells and moved 5,330 of them to a
faster flavour, most on paths that already met. SLVT is now barred from
repair at the top, as at the bank. The top then closed with +3.6 ps at SS
and no SLVT cell, and 2,544 fewer cells.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Own clock root, middle fence lifted for the tree
     - registers of ``clk`` 448 to 609 ps at SS
     - branches 555 to 570 ps
   * - South banks' pins on the M5 tracks
     - detailed route stopped, 1,464 pins without access
     - 0 markers
   * - SLVT barred from repair
     - 25.8% SLVT, 55,936 cells, setup +4.5 ps at SS
     - 0% SLVT, 53,392 cells, setup +3.6 ps at SS

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func SS
     - Hold, FF
     - Cells added
   * - Placed (ideal clocks, SS only)
     - −61.6 ps
     - +41.1 ps at SS
     - 222 port buffers
   * - Clock tree, before repair
     - −101.0 ps
     - −197.1 ps
     - 473 clock cells
   * - Clock tree, repaired
     - +7.1 ps
     - +4.9 ps
     - 1,604
   * - Global route, repaired
     - +1.2 ps
     - +9.3 ps
     - 4,609
   * - Detailed route, extracted
     - +3.9 ps
     - +0.8 ps
     -
   * - ECO
     - +3.6 ps
     - +6.2 ps
     - 1,276

Most cells added after the tree are hold buffers. The branches part at the
root, so on a path between two branches nearly all of the insertion is not
shared. At FF, where hold binds, that is about 300 ps, and derates of 5%
each way put the launching and capturing clocks about 30 ps apart (worked
from the derates, not measured). The banks' insertion behind their pins sets
that depth.

Gate of both levels
-------------------

The final stage of each level ends in ``stage_gate`` (``flow/common/gate.tcl``),
which stops the stage on negative setup or hold slack in any scene, on
router markers or wiring faults that ``signoff/pending`` does not list, on
an unconstrained endpoint or a constraint that matches nothing, on a macro
that is unplaced, turned, outside the die or overlapping another, and on a
supply pin off its net or a supply net in pieces. An input port that drives
nothing, and an end that only a ``set_max_delay`` from an unclocked port
reaches (the reset synchronizers and the chain heads in functional mode),
count as constrained. The early sign-off of the placed top passed its
constrained check with these constraints. Before
this, the bank's ECO stage stopped on router markers and wiring faults and
its stages on illegal placement, and nothing stopped on slack.

``make gate-selftest`` runs the gate on the routed bank and on five faulty
copies of its inputs: a scene with −1 ps of setup, a router marker, a
constraint on a port that does not exist, an SRAM moved onto another, and a
supply pin taken off its net. The gate let the clean bank pass and stopped
on each of the five. The bank, rebuilt from synthesis with the gate in its
final stage, gave the same final DEF, netlist, views and GDS, byte for byte.

Not checked
-----------

- The full sign-off was not run. Of its groups, only the eight above were.
- The final netlist was not proved equal to the synthesized one or the RTL.
- The scan chains of the routed top were not shifted in simulation.
- Flat timing across both levels was not run on the routed top. The flow
  keeps the 6 ps hold margin for it at FF.
- Idle and full power were not measured on the routed top.
- The SLVT and LVT shares of the routed netlist were not checked by the
  share check of the project, only counted by the final stage.
