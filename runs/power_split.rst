Release 1.1 power by unit and by phase
======================================

Release 1.2 lowers the engine's sustained standard-cell power. Before any
design change, release 1.1's power is measured again on its own layouts
with the project's power scripts and the testbench, and split by unit and by
phase of the iteration, so that the measures can be chosen from where the
power goes. Every figure in this record comes from one run: the layouts of
release 1.1 built at commit ``ccbe57e`` (the bank's ``final.def``
7096256ed14a and the release 1.1 top's ``final.def`` 5b7543c380aa), read
with the testbench of commit ``f47ac1a`` and the power scripts committed
with this record.

Running the split
-----------------

The split reads the same dump of the bench's workload run as the power
check, so you run both with one set of variables that points at the layout
set and gives it a separate folder::

   make power-split power-split-selftest BUILD=FOLDER THREADS=4 CHECKS_THREADS=4 \
       CHECKS_FROM_SIGNOFF=no CHECKS_LAYOUTS=FOLDER/layout CHECKS_CELLS=FOLDER/cells/asap7_cells.v \
       CHECKS_BANK_DEF=BANK/final.def CHECKS_BANK_LEF=BANK/views/cal_bank.lef CHECKS_TOP_DEF=TOP/final.def \
       POWER_BUILD=FOLDER/power POWER_SPLIT_BUILD=FOLDER/split

``make power-split`` first runs the power check's sessions if their
reports are missing. It then writes the connectivity of both levels, lists
every cell's power in six windows at SS and TT (twelve sessions of about
90 s each at 4 threads), and sums the listings by unit. The tables are in ``summary.txt`` of the
split's folder. A later layout set is measured the same way into another
folder, so that its tables compare line by line with these.

The bench marks the phases of the first iteration of the sustained window
with four figures of the ``workload`` run: ``capture_start_ns``,
``correlation_start_ns`` (end of the capture), ``update_start_ns`` (end of
the correlation, 1,024/``LANES`` cycles later) and ``update_end_ns`` (the
edge that registers the first coefficient write of the set at the pins).
The coefficient burst runs from there to word 0 of the next iteration,
which is ``capture_start_ns`` plus ``iteration_cycles`` clock periods. The
script requires the phases to follow each other without a gap, the capture
to last 3,072 cycles, the correlation 1,024/``LANES`` cycles and the
sustained window a whole number of iterations.

.. list-table::
   :header-rows: 1

   * - Window
     - Start (ns)
     - End (ns)
     - Cycles
   * - Idle
     - 734.813
     - 3,785.813
     - 4,500
   * - Sustained, three iterations
     - 6,357.467
     - 13,814.111
     - 10,998
   * - Capture
     - 6,357.467
     - 8,440.283
     - 3,072
   * - Correlation
     - 8,440.283
     - 8,787.419
     - 512
   * - Update
     - 8,787.419
     - 8,830.811
     - 64
   * - Coefficient burst
     - 8,830.811
     - 8,843.015
     - 18

Baseline
--------

``make power`` on the release 1.1 layouts gave an idle ratio of 12.094% at
SS and 9.382% at TT, the same as the 12.09% and 9.38% that the record of
the whole release 1.1 sign-off gives. Every pin took its activity from the
dump. The SRAMs' power is reported apart and is left out, as the
specification asks (Clock gating and idle power).

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle (mW)
     - Sustained (mW)
     - Idle leakage (mW)
     - Sustained leakage (mW)
     - Idle over sustained
   * - SS 0.63 V 100 C
     - 8.621
     - 71.286
     - 2.344
     - 2.272
     - 12.094%
   * - TT
     - 8.126
     - 86.615
     - 0.224
     - 0.226
     - 9.382%

::

   FIGURE power_cells_idle_SS_mw 8.62134
   FIGURE power_cells_busy_SS_mw 71.2863
   FIGURE power_idle_ratio_pct_SS 12.094
   power: PASS

The 24 SRAMs draw 3.099 mW while idle and 30.250 mW sustained at SS, from
their typical-only views. For release 1.2, 90% of the sustained figure is
64.16 mW, so the measures must take at least 7.13 mW. With the idle figure
unchanged, the 15% limit holds down to 57.48 mW sustained, so a cut beyond
13.81 mW (19.4%) needs a cut of idle power beside it.

Attribution rule
----------------

The netlists keep hierarchical names for registers and clock gates, such as
``u_lag_search.best_lag[0]`` at the top and
``u_bank2/g_lane[1].u_lane.u_acc.linear_acc_i[10]`` in a bank.
Combinational cells carry the numbered names of synthesis (``_43534_``),
and the cells that the layout added carry the names of repair, the tree
builder and the release 1.1 patch (``rebuffer``, ``remap``, ``load_slew``,
``max_length``, ``input``, ``output``, ``hold``, ``clkbuf_``, ``eco_``). The
rules below are applied in order, and the first that applies takes the cell:

#. The SRAMs are counted apart.
#. A hold cell (``hold`` and a number) goes to the hold cells of its level.
#. A cell whose outputs all lie in the clock network goes to the branch of
   the nearest clock gate above it. Above the gates, a top cell goes to the
   root and trunk if it feeds a gate, and to the ungated branch if it does
   not. Below a top bank gate, a top cell belongs to the bank gates' part
   and a bank cell to that bank's tree.
#. A cell with a hierarchical name goes to the unit of its module or
   register (table below).
#. A top buffer or inverter with a synthesized or repair name goes to the
   spine buses when a chain of such cells joins it to a net that meets a bank
   pin.
#. Any other cell with a synthesized or repair name goes to the units of the
   named cells that its output reaches through such cells in its level,
   shared equally among them. A cell that reaches none goes to the units of
   the named cells that drive it, in the same way, and a cell that still has
   none (the tie cells of ``bank_id``) to the units that it reaches in the
   other level.

A cell that none of these rules takes stops the script, and so does a clock
cell with no single source. There is no remainder group. The rules took
46,771 cells by name, 245,289 by their fan-out, 3,446 by their fan-in, 18
across the levels, 3,249 into the spine, 9,478 hold cells, 2,667 clock cells
and 24 SRAMs. Of all cells, 2,979 are shared among two to seven units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Named cells
   * - Capture path
     - ``u_writer``, with the stream input registers and the ``wr_`` bus
   * - Spine buses
     - rule 5 alone
   * - Crossbar
     - ``u_crossbar``
   * - Lag search
     - ``u_lag_search``
   * - Update and coefficient port
     - ``u_update``, ``u_coef_port``
   * - Registers and APB bridge
     - ``u_registers``, ``u_apb_bridge``, ``u_irq_sync``, the APB reset
       synchronizer
   * - Controller
     - ``u_controller``, ``u_reader``, ``u_config``, ``u_gate_control``,
       ``u_reset_control``, the core reset synchronizer
   * - Memory-tap ring
     - the top's ``ring`` registers, and ``tap_out``, ``tap_data_q`` and
       ``tap_valid_q`` in each bank
   * - Write path
     - the bank's ``wr_`` input registers
   * - Read path
     - ``u_read``, the ``rd_`` and ``xb_`` input registers and the read
       and clear pipelines
   * - Lanes
     - ``g_lane[*].u_lane`` except ``u_acc``
   * - Accumulators
     - ``g_lane[*].u_lane.u_acc``
   * - Readout
     - ``u_readout``, ``acc_sel_q``, ``acc_ready``
   * - Configuration and control
     - the bank's ``u_config``, ``cfg_`` input registers, ``bank_id_q``,
       ``rst_q``, both gate enables and both gates (as endpoints)

A register that drives a spine bus stays in its unit, so the switching of
the long wire on its output counts with that unit and not with the spine.

The script checks that the units of each session add up to the session's
standard-cell figure within a millionth of the window's total power, that
the idle and sustained figures equal those of ``make power``, that the cell
groups equal the groups of the power report, and that at least 95% of the
pins took their activity from the dump. In this run the sums matched to
the fourth decimal in mW and all pins had their activity.

Power by unit
-------------

Power in mW from the run named above, SRAMs apart. The share is that of
the sustained window at SS.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Idle SS
     - Idle leakage SS
     - Sustained SS
     - Sustained leakage SS
     - Share
     - Idle TT
     - Sustained TT
   * - Capture path
     - 2,690
     - 2.146
     - 0.014
     - 3.008
     - 0.014
     - 4.22%
     - 2.670
     - 3.755
   * - Spine buses
     - 3,249
     - 0.083
     - 0.081
     - 2.880
     - 0.049
     - 4.04%
     - 0.010
     - 3.516
   * - Crossbar
     - 2,205
     - 0.015
     - 0.014
     - 1.568
     - 0.013
     - 2.20%
     - 0.003
     - 1.951
   * - Lag search
     - 17,939
     - 0.157
     - 0.156
     - 5.487
     - 0.150
     - 7.70%
     - 0.016
     - 6.658
   * - Update and coefficient port
     - 14,406
     - 0.344
     - 0.212
     - 4.082
     - 0.193
     - 5.73%
     - 0.188
     - 4.857
   * - Registers and APB bridge
     - 5,178
     - 1.600
     - 0.059
     - 1.606
     - 0.058
     - 2.25%
     - 1.945
     - 1.953
   * - Controller
     - 879
     - 0.242
     - 0.008
     - 0.264
     - 0.008
     - 0.37%
     - 0.291
     - 0.318
   * - Memory-tap ring
     - 1,453
     - 0.016
     - 0.016
     - 0.850
     - 0.015
     - 1.19%
     - 0.002
     - 1.026
   * - Write path
     - 2,705
     - 0.012
     - 0.011
     - 4.229
     - 0.007
     - 5.93%
     - 0.002
     - 5.298
   * - Read path
     - 4,167
     - 0.027
     - 0.025
     - 2.502
     - 0.023
     - 3.51%
     - 0.004
     - 3.113
   * - Lanes
     - 154,123
     - 1.130
     - 1.121
     - 17.631
     - 1.139
     - 24.73%
     - 0.119
     - 20.572
   * - Accumulators
     - 72,386
     - 0.384
     - 0.380
     - 5.137
     - 0.407
     - 7.21%
     - 0.040
     - 5.969
   * - Readout
     - 12,801
     - 0.070
     - 0.068
     - 2.387
     - 0.064
     - 3.35%
     - 0.009
     - 2.895
   * - Configuration and control
     - 4,592
     - 0.023
     - 0.022
     - 2.224
     - 0.020
     - 3.12%
     - 0.004
     - 2.760
   * - Hold cells, top
     - 1,120
     - 0.219
     - 0.005
     - 0.248
     - 0.004
     - 0.35%
     - 0.271
     - 0.309
   * - Hold cells, banks
     - 8,358
     - 0.024
     - 0.023
     - 3.149
     - 0.015
     - 4.42%
     - 0.003
     - 3.922
   * - Clock root and trunk
     - 61
     - 0.287
     - 0.001
     - 0.287
     - 0.001
     - 0.40%
     - 0.355
     - 0.355
   * - Clock, ungated branch
     - 154
     - 1.689
     - 0.003
     - 1.689
     - 0.003
     - 2.37%
     - 2.147
     - 2.147
   * - Clock, bank gates to bank pins
     - 29
     - 0.005
     - 0.002
     - 0.259
     - 0.001
     - 0.36%
     - 0.004
     - 0.322
   * - Clock, lag search branch
     - 104
     - 0.007
     - 0.006
     - 1.271
     - 0.003
     - 1.78%
     - 0.001
     - 1.606
   * - Clock, correlation branch
     - 103
     - 0.006
     - 0.005
     - 1.803
     - 0.002
     - 2.53%
     - 0.001
     - 2.303
   * - Clock, APB branch
     - 14
     - 0.024
     - 0.001
     - 0.024
     - 0.001
     - 0.03%
     - 0.030
     - 0.030
   * - Clock, bank trees
     - 564
     - 0.031
     - 0.030
     - 5.489
     - 0.013
     - 7.70%
     - 0.003
     - 6.953
   * - Clock, lane branches
     - 1,596
     - 0.079
     - 0.077
     - 2.987
     - 0.067
     - 4.19%
     - 0.008
     - 3.750
   * - Clock, write branches
     - 42
     - 0.003
     - 0.003
     - 0.227
     - 0.002
     - 0.32%
     - 0.000
     - 0.280
   * - Standard cells
     -
     - 8.621
     - 2.344
     - 71.286
     - 2.272
     -
     - 8.126
     - 86.615
   * - SRAMs, apart
     - 24
     - 3.099
     - 3.094
     - 30.250
     - 3.094
     -
     - 3.099
     - 30.251

The six banks draw between 7.787 and 7.804 mW each in the sustained window
at SS. Their read paths draw 0.420, 0.411, 0.420, 0.419, 0.410 and 0.422 mW
(banks 0 to 5), and their trees are equal to the last digit, as they must be
with one bank layout and the same clock activity.

The registers of each clock branch, with the internal power of their flops
at SS:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Idle (mW)
     - Sustained (mW)
     - Units
   * - Ungated
     - 2,094
     - 3.216
     - 3.629
     - registers and APB bridge 1,003, capture path 857, controller 147,
       coefficient port 87
   * - Lag search
     - 2,176
     - 0.000
     - 2.986
     - lag search
   * - Correlation
     - 2,950
     - 0.001
     - 4.695
     - update 2,154, crossbar 796
   * - Bank trees
     - 5,772
     - 0.002
     - 9.187
     - configuration and control 1,452, read path 1,410, readout 1,338,
       write path 828, lanes 408, memory-tap ring 336
   * - Lane branches
     - 33,576
     - 0.004
     - 9.613
     - lanes 18,888, accumulators 14,688

The root and trunk clock the 8 gate enable flops, the bank gates' part the
28 ring registers and the APB branch 95 flops. Leakage at SS comes from
153,494 LVT cells (2.023 mW idle) and 157,424 RVT cells (0.321 mW). There
is no SLVT cell.

The hold cells are sorted by what they reach through cells with synthesized
names. At SS, 1,440 bank hold cells in front of SRAM pins draw 2.307 mW of
the 3.398 mW of all hold cells in the sustained window, and 1,692 in front
of the write path's registers 0.573 mW. The 529 top hold cells in front of
the capture path draw 0.217 mW in both windows, because the streams run
while the engine idles.

Power by phase
--------------

Power in mW at SS over each phase of the sustained window's first
iteration. The weighted column weighs the four phases by their cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Capture
     - Correlation
     - Update
     - Burst
     - Weighted
     - Sustained
   * - Cycles
     - 3,072
     - 512
     - 64
     - 18
     - 3,666
     -
   * - Share of the iteration
     - 83.80%
     - 13.97%
     - 1.75%
     - 0.49%
     -
     -
   * - Capture path
     - 3.164
     - 2.289
     - 2.271
     - 2.307
     - 3.022
     - 3.008
   * - Spine buses
     - 2.810
     - 3.647
     - 1.316
     - 0.071
     - 2.887
     - 2.880
   * - Crossbar
     - 1.266
     - 3.453
     - 1.919
     - 1.299
     - 1.583
     - 1.568
   * - Lag search
     - 6.504
     - 0.324
     - 0.192
     - 0.192
     - 5.500
     - 5.487
   * - Update and coefficient port
     - 3.732
     - 6.765
     - 6.997
     - 3.912
     - 4.214
     - 4.082
   * - Registers and APB bridge
     - 1.617
     - 1.603
     - 1.651
     - 1.599
     - 1.616
     - 1.606
   * - Controller
     - 0.265
     - 0.290
     - 0.275
     - 0.271
     - 0.269
     - 0.264
   * - Memory-tap ring
     - 0.655
     - 2.011
     - 1.252
     - 0.672
     - 0.855
     - 0.850
   * - Write path
     - 4.804
     - 1.371
     - 1.264
     - 1.260
     - 4.245
     - 4.229
   * - Read path
     - 2.216
     - 4.436
     - 2.766
     - 2.181
     - 2.535
     - 2.502
   * - Lanes
     - 2.226
     - 107.091
     - 51.024
     - 2.191
     - 17.723
     - 17.631
   * - Accumulators
     - 0.516
     - 32.224
     - 17.551
     - 0.498
     - 5.242
     - 5.137
   * - Readout
     - 2.102
     - 4.731
     - 4.642
     - 2.154
     - 2.514
     - 2.387
   * - Configuration and control
     - 2.256
     - 2.299
     - 2.284
     - 2.310
     - 2.262
     - 2.224
   * - Hold cells, top
     - 0.219
     - 0.417
     - 0.292
     - 0.216
     - 0.248
     - 0.248
   * - Hold cells, banks
     - 3.478
     - 1.601
     - 0.624
     - 0.021
     - 3.149
     - 3.149
   * - Clock root and trunk
     - 0.287
     - 0.287
     - 0.287
     - 0.287
     - 0.287
     - 0.287
   * - Clock, ungated branch
     - 1.689
     - 1.689
     - 1.689
     - 1.689
     - 1.689
     - 1.689
   * - Clock, bank gates to bank pins
     - 0.259
     - 0.259
     - 0.261
     - 0.266
     - 0.259
     - 0.259
   * - Clock, lag search branch
     - 1.509
     - 0.045
     - 0.006
     - 0.006
     - 1.271
     - 1.271
   * - Clock, correlation branch
     - 1.803
     - 1.804
     - 1.817
     - 1.853
     - 1.803
     - 1.803
   * - Clock, APB branch
     - 0.024
     - 0.024
     - 0.024
     - 0.024
     - 0.024
     - 0.024
   * - Clock, bank trees
     - 5.490
     - 5.495
     - 5.532
     - 5.641
     - 5.492
     - 5.489
   * - Clock, lane branches
     - 0.082
     - 19.633
     - 10.449
     - 0.080
     - 2.993
     - 2.987
   * - Clock, write branches
     - 0.138
     - 0.768
     - 0.252
     - 0.006
     - 0.227
     - 0.227
   * - Standard cells
     - 49.111
     - 204.556
     - 116.635
     - 31.007
     - 71.910
     - 71.286

The phases weighed by their cycles must agree with the sustained window
within 2%, because the window holds three iterations and the phases are
taken on the first. They gave 71.910 mW against 71.286 mW at SS (+0.875%)
and 86.823 mW against 86.615 mW at TT (+0.241%). The capture phase
carries 57% of the sustained energy at SS and the correlation 40%.

The lanes draw 51.0 mW in the update phase because the phase marks are
taken at the pins. The reads start after the lag decision and the
configuration broadcast, some cycles after the capture ends at the pins, so
the last cycles of lane work fall into the update phase.

Largest consumers
-----------------

At SS the three largest units of the sustained window are:

#. The lanes, 17.631 mW (24.7%), almost all of it in the correlation,
   where they draw 107.1 mW.
#. The bank clock trees, 5.489 mW (7.7%), which run in every phase and
   clock 5,772 flops, whose internal power adds 9.187 mW.
#. The lag search, 5.487 mW (7.7%), almost all of it in the capture.

The second and third differ by 2 uW, so their order is not significant.
The accumulators (5.137 mW) follow. TT gives the same order.

Bounds of the measures
----------------------

Each bound is the most that the measure could take from the window. It
counts no power of new gates or enable logic, and the bounds overlap, so they
do not add up. The ratio columns give idle over sustained at SS with the
sustained figure cut by the bound, first with the idle figure kept and then
with it cut by the measure's idle bound.

.. list-table::
   :header-rows: 1

   * - Measure
     - Sustained bound (mW)
     - Share
     - Idle bound (mW)
     - Ratio, idle kept
     - Ratio, idle cut
   * - Segment gating of the lane accumulators
     - 5.654
     - 7.93%
     - 0.004
     - 13.14%
     - 13.13%
   * - Gating of capture path, spine buses and lag search
     - 12.430
     - 17.44%
     - 2.135
     - 14.65%
     - 11.02%
   * - The ungated branch
     - 5.314
     - 7.45%
     - 4.902
     - 13.07%
     - 5.64%
   * - Hold cells
     - 3.398
     - 4.77%
     - 0.243
     - 12.70%
     - 12.34%
   * - Threshold voltage swap
     - 1.964
     - 2.76%
     - 2.023
     - 12.44%
     - 9.52%
   * - Correlation branch shut during capture
     - 5.390
     - 7.56%
     - 0
     - 13.08%
     - 13.08%
   * - Bank configuration and readout registers gated
     - 6.829
     - 9.58%
     - 0.001
     - 13.38%
     - 13.37%

The reasoning behind each bound:

- Segment gating can at most remove the dynamic power of 16 of the 17
  accumulators of each lane, and the part of the lane branches that clocks
  them (43.7% of their flops). In each correlation cycle two of the 16 are
  written and their adders still toggle, so the saving is smaller.
- Gating the capture path, the spine buses and the lag search can at most
  remove all their dynamic power and the lag search branch. Only 0.96 mW of
  their power falls outside the capture (from the phase table), and during
  the capture these units take a new word every cycle, so the bound is far
  above what gating registers that hold can reach.
- The ungated branch bounds its tree (1.689 mW) and the internal power of
  its 2,094 flops (3.629 mW sustained, 3.216 mW idle). The capture path's
  857 flops are among them and load every valid stream word while the
  engine is disabled, which gives the capture path its 2.146 mW of idle
  power.
- Removing all hold cells bounds the hold measure. Two thirds of it lies
  in front of the SRAM pins, whose views are typical only, so that part is
  an estimate.
- A swap to RVT can remove no more than the leakage of the 153,494 LVT
  cells, 2.0 mW at SS and 0.2 mW at TT.
- The correlation branch clocks 2,950 flops of the update and the crossbar
  and runs through the capture, because its enable follows the banks' wake
  request. A gate shut during the capture bounds at its tree and those
  flops' internal power over the capture phase. This measure is not in the
  plan.
- The banks' configuration and readout registers (2,790 flops) sit on the
  bank trees and hold their value for most of an iteration. Gating them
  bounds at their internal power and their share of the bank trees (48.3%
  of the flops). This measure is not in the plan.

No bound alone takes the ratio above 15% at SS. Only the bound of the
capture path, spine buses and lag search comes near it with idle power
kept, at 14.65%. Several measures that cut sustained power alone will
together need the ungated branch or the threshold swap to cut idle power
as well (see Baseline).

Twelve of the 64 ``xb_data`` bits of each bank have no load in the bank,
because the lanes round to 12 bits. The crossbar's registers and the spine's
repeaters still drive them. Their power was not measured apart.

Folded base
-----------

The base that release 1.2 starts from holds release 1.1's function in its
sources and was implemented again from them at commit ``f47ac1a`` (the
bank's ``final.def`` 7096256ed14a, the released bank again, and the top's
``final.def`` 83538c5f5617; ``runs/base_1_2.rst``). It was measured with
the same scripts, bench and variables into a folder of its own, and its
self checks passed in the same way.

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle (mW)
     - Sustained (mW)
     - Idle over sustained
   * - SS 0.63 V 100 C
     - 8.301
     - 70.902
     - 11.707%
   * - TT
     - 7.796
     - 86.258
     - 9.038%

The bank draws the same power to the last digit, as its layout is the
released one. The top's units differ because the top was placed, clocked
and routed again. Its sustained power at SS is 0.38 mW lower and its idle
power 0.32 mW lower than release 1.1's, mostly in the ungated branch's tree
(1.529 against 1.689 mW, with 126 tree cells against 154), the lag search
and the top's hold cells (1,037 against 1,120). The correlation branch's
tree draws 0.22 mW more. The three largest consumers stay the same: the
lanes (17.631 mW), the bank trees (5.489 mW) and the lag search
(5.247 mW). Release 1.2's targets remain set against release 1.1's
figures above, not the base's.

Power in mW by unit, SS, SRAMs apart:

.. list-table::
   :header-rows: 1

   * - Unit
     - Idle SS, 1.1
     - Idle SS, base
     - Sustained SS, 1.1
     - Sustained SS, base
     - Change
   * - Capture path
     - 2.146
     - 2.114
     - 3.007
     - 2.978
     - -0.029
   * - Spine buses
     - 0.083
     - 0.080
     - 2.880
     - 2.859
     - -0.021
   * - Crossbar
     - 0.015
     - 0.016
     - 1.568
     - 1.629
     - +0.061
   * - Lag search
     - 0.157
     - 0.123
     - 5.487
     - 5.247
     - -0.240
   * - Update and coefficient port
     - 0.344
     - 0.328
     - 4.082
     - 4.035
     - -0.046
   * - Registers and APB bridge
     - 1.600
     - 1.595
     - 1.606
     - 1.593
     - -0.013
   * - Controller
     - 0.242
     - 0.246
     - 0.264
     - 0.267
     - +0.002
   * - Memory-tap ring
     - 0.016
     - 0.016
     - 0.850
     - 0.851
     - +0.001
   * - Write path
     - 0.012
     - 0.012
     - 4.229
     - 4.228
     - -0.000
   * - Read path
     - 0.026
     - 0.026
     - 2.502
     - 2.499
     - -0.003
   * - Lanes
     - 1.130
     - 1.130
     - 17.631
     - 17.631
     - +0.000
   * - Accumulators
     - 0.384
     - 0.384
     - 5.137
     - 5.137
     - +0.000
   * - Readout
     - 0.070
     - 0.070
     - 2.387
     - 2.388
     - +0.001
   * - Configuration and control
     - 0.023
     - 0.023
     - 2.224
     - 2.224
     - +0.000
   * - Hold cells, top
     - 0.219
     - 0.154
     - 0.248
     - 0.187
     - -0.061
   * - Hold cells, banks
     - 0.024
     - 0.024
     - 3.149
     - 3.149
     - +0.000
   * - Clock root and trunk
     - 0.287
     - 0.281
     - 0.287
     - 0.281
     - -0.005
   * - Clock, ungated branch
     - 1.689
     - 1.529
     - 1.689
     - 1.529
     - -0.160
   * - Clock, bank gates to pins
     - 0.004
     - 0.004
     - 0.259
     - 0.260
     - +0.001
   * - Clock, lag search branch
     - 0.006
     - 0.005
     - 1.270
     - 1.189
     - -0.081
   * - Clock, correlation branch
     - 0.006
     - 0.008
     - 1.802
     - 2.019
     - +0.217
   * - Clock, APB branch
     - 0.024
     - 0.018
     - 0.024
     - 0.018
     - -0.006
   * - Clock, bank tree
     - 0.030
     - 0.030
     - 5.489
     - 5.489
     - +0.000
   * - Clock, lane branch
     - 0.079
     - 0.079
     - 2.987
     - 2.987
     - +0.000
   * - Clock, write branch
     - 0.003
     - 0.003
     - 0.227
     - 0.227
     - +0.000
   * - Standard cells
     - 8.621
     - 8.301
     - 71.286
     - 70.902
     - -0.384


Self test
---------

``make power-split-selftest`` gives one capture writer register a name that
no unit takes, adds 1 mW to one cell of a copy of the idle listing, and
starts a copy of the capture phase one cycle late. The summary failed on
each, as it must::

   power split: stray_register (SDFHx2_ASAP7_75t_L): no unit for its name
   power split: cells that no rule takes: 1
   power split: .../selftest/scaled/idle-SS.groups: the units add up to 9.621339 mW, the window's standard cells 8.621339 mW
   power split: the capture phase starts at 6358145 ps, the sustained window at 6357467 ps
   power-split-selftest: PASS

Not checked
-----------

- The phase marks are the bench's view at the pins, and the internal
  pipelines lag them by a few cycles, so the correlation and update phases
  overlap at their boundary (see Power by phase). The commit is not seen at
  the pins, so the update phase ends two cycles after it, where the first
  coefficient write is registered at the pins.
- The phases cover the first iteration only. The other two iterations were
  not split, and their data differ.
- The equal sharing of rule 6 is a convention and not a measurement. It
  moves at most the power of the 2,979 shared cells between units.
- The bounds are upper bounds from the split and no measure was tried.
- FF was not run, glitches are not counted because the gate-level run has
  no cell delays, the parasitics are the checks' own extraction and not
  sign-off's, and the SRAM figures rest on typical-only views.
