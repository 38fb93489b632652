Spare groups of release 1.3
===========================

Both levels carry spare cell groups for metal-only changes (the
specification, Spare cells). The flow inserts them in a stage of its own
(``3_spares``) and writes a spare report beside each final database
(``build/cal_bank/spares.rpt``, ``build/imd3cal/spares.rpt``) with
``flow/common/spares.tcl``. ``make floorplan-check`` holds both reports to
the specification. The figures below come from the layouts of the flow at
commit ``998fbc2``, built in the working build (bank ``final.def``
924059d45636, top 2bb3720037da), and from ``make floorplan-check`` and
``make scan-bank scan-top scan-selftest`` on them at commit ``3f2b741``.
The release run (``runs/release_1_3_run.rst``) gives the release commit's
own figures.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - Groups, found and expected
     - 22 of 22 (4 × 5 and two side gaps)
     - 32 of 32 (16 × 2)
   * - Spare cells, ``FIXED``, masters as specified
     - 352
     - 512
   * - Flavour
     - LVT
     - RVT
   * - Cells set ``dont_touch`` (every spare but the flops)
     - 308
     - 448
   * - Largest shift from a grid point
     - 0.56 rows (``spare_bank_1_2``)
     - 0.60 rows (``spare_top_11_1``)
   * - Logic cells under the 25 um rule
     - 43,098
     - 48,716 (spine)
   * - Largest distance to a group
     - 20.142 um
     - 22.140 um
   * - Spare area
     - 37.529 um² (band: 6,032.9 + 37.5 = 6,070.5 um² of 5,850 to 6,280)
     - 54.588 um²
   * - Idle spare flops, counted apart from the chains
     - 44 (6,562 flops on chains)
     - 64 (7,351 flops on chains)
   * - Spare leakage, SS and TT
     - 2.601 and 0.297 uW a bank
     - 0.537 and 0.047 uW

The spares of the engine (six banks and the top) leak 16.1 uW at SS and
1.8 uW at TT, from ``report_power -instances`` on each level's final
netlist with one corner's Liberty loaded. That is 0.03% of the sustained
standard-cell power at SS.

From the bank's report::

    groups 22
    kind flop 44
    group spare_bank_1_2 grid 31.007 57.375 centre 31.023 57.240 shift 0.56 cells 16
    cell spare_bank_0_2_flop0 SDFHx1_ASAP7_75t_L FIXED 8.802 57.240 dont_touch 0 load 0
    area 37.529
    logic 43098 largest 20.142 cell _63697_ group spare_bank_2_2

From the top's report::

    groups 32
    group spare_top_11_1 grid 298.256 148.567 centre 298.350 148.500 shift 0.60 cells 16
    cell spare_top_0_0_tie0 TIELOx1_ASAP7_75t_R FIXED 9.072 125.820 dont_touch 1 load 36
    area 54.588
    logic 48716 largest 22.140 cell _57474_ group spare_top_12_1
    exempt u_update.in_i\[4\]\[34\]$_DFF_P_ SDFHx2_ASAP7_75t_R logic 137.484 58.320 67.230

Cells outside the spine
-----------------------

The top's cells outside the spine stand in the channels between the bank
columns and in the channel mouths. They are outside the 25 um rule and are
listed apart.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Class
     - Cells
     - Largest distance to a group
   * - Port buffers
     - 45
     - 130.626 um (``output9071``)
   * - Clock tree buffers
     - 6
     - 124.200 um (``clkbuf_0_pclk``)
   * - Repair buffers
     - 232
     - 130.410 um
   * - Logic
     - 121
     - 67.230 um (``u_update.in_i[4][34]``)

The 121 logic cells, 38 of them scan flops, are mostly update-path
registers that the placer puts in the channels beside the bank pins. A fix
to them has no spare group within 25 um and needs a longer new wire. This
is listed as open.

Checks seen failing
-------------------

The floorplan check refuses the bank's final database with
``spare_bank_1_0`` removed (21 of 22 groups, kind totals short, largest
distance 42.282 um), and with ``spare_bank_1_1_flop0`` driving a spare NAND
gate ("every loaded scan flop is on a chain" fails). The scan trace fails
on the same layout with "spare_bank_1_1_flop0 drives 1 load and is on no
chain", and the scan enable check stops on it. Unit cases refuse a report
with an unparsed line, a wrong master, a ``PLACED`` spare, a ``dont_touch``
flop, a shift of 3 rows, a distance of 26 um and an area above the band.
