Bank synthesis: lane count and threshold flavours
=================================================

The first synthesis of the bank RTL decided two settings: the lane count,
which the plan sized at 50,000 cells a bank with two lanes, and the
threshold flavours that synthesis may choose from.

Runs
----

Each run used ``tools/synth.tcl`` on the bank's RTL with the functional
constraints at SS, in the form that ``make bank-synth`` uses::

   SYNTH_TOP=cal_bank SYNTH_FILES='<BANK_RTL>' SYNTH_SDC=flow/constraints/cal_bank_func.sdc \
   SYNTH_OUT=build/cal_bank/trial/synth_<flavours> SYNTH_VT='<flavours>' SYNTH_THREADS=4 \
   $(SYNTH) tools/synth.tcl

The one-lane run added ``SYNTH_DEFINES=IMD3CAL_ONE_LANE``. Figures are from
``cal_bank.cells.rpt`` and the synthesis estimate at the end of each log.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Flavours
     - Standard cells
     - Flops
     - RVT / LVT / SLVT
     - Cell area (um2)
     - Estimated slack at 678 ps
   * - 2
     - RVT LVT SLVT
     - 38,294
     - 6,398
     - 49.4 / 20.2 / 30.4 %
     - 5,327.0
     - +3 ps
   * - 2
     - RVT LVT
     - 40,581
     - 6,398
     - 62.1 / 37.9 / 0 %
     - 5,564.4
     - 0 ps
   * - 2
     - RVT
     - 44,218
     - 6,398
     - 100 / 0 / 0 %
     - 6,056.8
     - −106 ps
   * - 1
     - RVT LVT
     - 21,355
     - 3,696
     - not recorded
     - not recorded
     - +4 ps

The four SRAMs add 2,751.9 um2 in every run.

Decisions
---------

Two lanes stay. At 40,581 cells the bank lies 19% under the estimate of
50,000, while one lane would lie 57% under it.

Synthesis and layout use RVT and LVT (``BANK_VT``). With SLVT allowed, the
synthesis chose SLVT for 30.4% of the cells, above the specification's 25%
share, and SLVT leaks about 40 times as much as RVT at SS 100 C, which works
against the idle power ratio. RVT alone misses the clock by 106 ps.

Lines from the chosen run's log::

   Note: [FLOW-040] 40585 cells, 6398 of them registers, area 8316.3; the clock of 678 ps is met
   with 0 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from g_lane[0].u_lane.hold_pipe[1][37]$_DFF_P_/QN to
   g_lane[0].u_lane.ep_hi[2][14]$_DFF_P_/D

Not checked
-----------

No equivalence check of these netlists against the RTL was run. The count
includes the 2 instantiated clock gates and no scan flops, which the layout
swaps in later.
