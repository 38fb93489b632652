Release 1.2 power measures
==========================

Release 1.2 lowers the engine's sustained standard-cell power with clock
gates, keeps release 1.1's function and register map, and must meet three
limits at SS 0.63 V 100 C (the specification, Releases): sustained power at
most 64.16 mW, idle power at most 8.621 mW and idle over sustained at most
15%. Each measure was built into both levels from the RTL, routed, and
measured with ``make power`` and ``make power-split`` exactly as release
1.1's baseline was (``runs/power_split.rst``): the locked bench's workload
on the final netlists of both levels with their own extraction, standard
cells only, SRAMs apart.

Layouts measured
----------------

Each column below is one routed layout set. The measures are cumulative in
the plan's order, apart from the segment trial, which adds segment gating
to the release candidate.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Column
     - Commit (RTL and flow)
     - Bank, top ``final.def``
     - What it adds
   * - 1.1
     - ``ccbe57e``
     - 7096256ed14a, 5b7543c380aa
     - release 1.1 as released, from ``runs/power_split.rst``
   * - Base
     - ``f47ac1a``
     - 7096256ed14a, 83538c5f5617
     - release 1.1's function in the sources, both levels rebuilt
   * - Groups
     - ``7500549``
     - b6e6e86ad6c1, 2113c2445269
     - bank register groups gated by phase: configuration, readout, read
       path with the crossbar pin registers, and the write pin registers
       (their gate in RVT, missing setup by 4.2 ps, measured with the
       flow's gate waived)
   * - Correlation
     - ``ab652c8``
     - b6e6e86ad6c1, c3a99bddc803
     - the correlation branch clocked from the read start to the end of the
       update only
   * - Ungated
     - ``9fa33f5``
     - 0cc02e4318f4, cd6151d1ee7a
     - the register storage and writer stage gates on the ungated branch,
       the LVT write pin gate and the top's clock root for unit gates: the
       release candidate
   * - Segments
     - ``9fa33f5`` with segment gating
     - 0c57ae4f1c41, 3a4b593fbf99
     - 16 segment gates in each lane; a trial, with the top's failing
       setup waived

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 1.1
     - Base
     - Groups
     - Correlation
     - Ungated
     - Segments
   * - Sustained, SS (mW)
     - 71.286
     - 70.902
     - 58.069
     - 52.692
     - **51.121**
     - 48.747
   * - Idle, SS (mW)
     - 8.621
     - 8.301
     - 8.411
     - 8.397
     - **6.006**
     - 5.887
   * - Idle over sustained, SS
     - 12.094%
     - 11.707%
     - 14.485%
     - 15.936% (fails)
     - **11.748%**
     - 12.077%
   * - Sustained, TT (mW)
     - 86.615
     - 86.258
     - 70.010
     - 63.250
     - 61.272
     - 58.346
   * - Idle, TT (mW)
     - 8.126
     - 7.796
     - 7.939
     - 7.930
     - 4.890
     - 4.811
   * - Idle over sustained, TT
     - 9.382%
     - 9.038%
     - 11.340%
     - 12.537%
     - 7.980%
     - 8.246%

The release candidate takes 20.17 mW (28.3%) off release 1.1's sustained
power and 2.62 mW (30.3%) off its idle power. Its capture phase, 84% of
the iteration, fell from 49.11 to 27.89 mW at SS, and its correlation phase
from 204.56 to 187.46 mW. The 24 SRAMs draw 30.24 mW sustained and 3.10 mW
idle at SS in every column, apart from the figures.

Every figure of this record comes from the run of its column: ``make power
power-split CHECKS_THREADS=4`` in a build of that commit, after ``make
handoff THREADS=4``. The unit tables are written by
``tests/power/compare_split.py`` from the six splits' ``summary.txt``.

Sustained power by unit, SS (mW)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - Base
     - Groups
     - Correlation
     - Ungated
     - Segments
   * - Capture path
     - 3.007
     - 2.978
     - 2.996
     - 2.984
     - 2.816
     - 2.860
   * - Spine buses
     - 2.880
     - 2.859
     - 2.960
     - 2.757
     - 2.762
     - 2.770
   * - Crossbar
     - 1.568
     - 1.629
     - 1.569
     - 0.562
     - 0.529
     - 0.474
   * - Lag search
     - 5.487
     - 5.247
     - 5.213
     - 5.310
     - 5.228
     - 5.146
   * - Update and coefficient port
     - 4.082
     - 4.035
     - 3.630
     - 0.863
     - 0.871
     - 0.765
   * - Registers and APB bridge
     - 1.606
     - 1.593
     - 1.593
     - 1.575
     - 0.492
     - 0.493
   * - Controller
     - 0.264
     - 0.267
     - 0.262
     - 0.262
     - 0.250
     - 0.253
   * - Memory-tap ring
     - 0.850
     - 0.851
     - 0.829
     - 0.850
     - 0.817
     - 0.824
   * - Write path
     - 4.229
     - 4.228
     - 2.338
     - 2.341
     - 2.289
     - 2.368
   * - Read path
     - 2.502
     - 2.499
     - 1.003
     - 1.032
     - 1.021
     - 1.008
   * - Lanes
     - 17.631
     - 17.631
     - 17.527
     - 17.527
     - 17.541
     - 17.637
   * - Accumulators
     - 5.137
     - 5.137
     - 5.124
     - 5.124
     - 5.126
     - 2.814
   * - Readout
     - 2.387
     - 2.388
     - 0.322
     - 0.323
     - 0.328
     - 0.297
   * - Configuration and control
     - 2.224
     - 2.224
     - 0.429
     - 0.429
     - 0.438
     - 0.448
   * - Hold cells, top
     - 0.248
     - 0.187
     - 0.228
     - 0.222
     - 0.351
     - 0.373
   * - Hold cells, banks
     - 3.149
     - 3.149
     - 1.506
     - 1.506
     - 1.562
     - 1.801
   * - Clock root and trunk
     - 0.287
     - 0.281
     - 0.297
     - 0.288
     - 0.449
     - 0.410
   * - Clock, ungated branch
     - 1.689
     - 1.529
     - 1.557
     - 1.582
     - 0.839
     - 0.741
   * - Clock, bank gates to pins
     - 0.259
     - 0.260
     - 0.268
     - 0.277
     - 0.261
     - 0.286
   * - Clock, lag search branch
     - 1.270
     - 1.189
     - 1.262
     - 1.258
     - 1.198
     - 1.267
   * - Clock, correlation branch
     - 1.802
     - 2.019
     - 1.821
     - 0.283
     - 0.294
     - 0.319
   * - Clock, APB branch
     - 0.024
     - 0.018
     - 0.017
     - 0.018
     - 0.018
     - 0.028
   * - Clock, bank tree
     - 5.489
     - 5.489
     - 1.687
     - 1.687
     - 1.677
     - 2.052
   * - Clock, lane branch
     - 2.987
     - 2.987
     - 3.041
     - 3.041
     - 2.997
     - 1.994
   * - Clock, write branch
     - 0.227
     - 0.227
     - 0.225
     - 0.225
     - 0.227
     - 0.228
   * - Clock, write pin branch
     - 
     - 
     - 0.214
     - 0.214
     - 0.246
     - 0.206
   * - Clock, read branch
     - 
     - 
     - 0.135
     - 0.135
     - 0.128
     - 0.114
   * - Clock, configuration branch
     - 
     - 
     - 0.007
     - 0.007
     - 0.009
     - 0.007
   * - Clock, readout branch
     - 
     - 
     - 0.011
     - 0.011
     - 0.014
     - 0.010
   * - Clock, register storage branch
     - 
     - 
     - 
     - 0.000
     - 0.003
     - 0.003
   * - Clock, writer stage branch
     - 
     - 
     - 
     - 0.000
     - 0.338
     - 0.404
   * - Clock, segment branches
     - 
     - 
     - 
     - 
     - 
     - 0.346
   * - Standard cells
     - 71.286
     - 70.902
     - 58.069
     - 52.692
     - 51.121
     - 48.747

Idle power by unit, SS (mW)
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.1
     - Base
     - Groups
     - Correlation
     - Ungated
     - Segments
   * - Capture path
     - 2.146
     - 2.114
     - 2.136
     - 2.123
     - 1.327
     - 1.382
   * - Spine buses
     - 0.083
     - 0.080
     - 0.079
     - 0.073
     - 0.074
     - 0.079
   * - Crossbar
     - 0.015
     - 0.016
     - 0.016
     - 0.013
     - 0.013
     - 0.014
   * - Lag search
     - 0.157
     - 0.123
     - 0.124
     - 0.131
     - 0.125
     - 0.087
   * - Update and coefficient port
     - 0.344
     - 0.328
     - 0.338
     - 0.333
     - 0.346
     - 0.256
   * - Registers and APB bridge
     - 1.600
     - 1.595
     - 1.591
     - 1.578
     - 0.491
     - 0.491
   * - Controller
     - 0.242
     - 0.246
     - 0.245
     - 0.249
     - 0.242
     - 0.244
   * - Memory-tap ring
     - 0.016
     - 0.016
     - 0.017
     - 0.017
     - 0.016
     - 0.016
   * - Write path
     - 0.012
     - 0.012
     - 0.017
     - 0.017
     - 0.018
     - 0.018
   * - Read path
     - 0.026
     - 0.026
     - 0.022
     - 0.022
     - 0.024
     - 0.026
   * - Lanes
     - 1.130
     - 1.130
     - 1.104
     - 1.104
     - 1.097
     - 1.095
   * - Accumulators
     - 0.384
     - 0.384
     - 0.398
     - 0.398
     - 0.393
     - 0.397
   * - Readout
     - 0.070
     - 0.070
     - 0.072
     - 0.072
     - 0.072
     - 0.076
   * - Configuration and control
     - 0.023
     - 0.023
     - 0.023
     - 0.023
     - 0.024
     - 0.023
   * - Hold cells, top
     - 0.219
     - 0.154
     - 0.204
     - 0.200
     - 0.278
     - 0.288
   * - Hold cells, banks
     - 0.024
     - 0.024
     - 0.024
     - 0.024
     - 0.022
     - 0.032
   * - Clock root and trunk
     - 0.287
     - 0.281
     - 0.297
     - 0.288
     - 0.449
     - 0.410
   * - Clock, ungated branch
     - 1.689
     - 1.529
     - 1.557
     - 1.582
     - 0.839
     - 0.741
   * - Clock, bank gates to pins
     - 0.004
     - 0.004
     - 0.005
     - 0.005
     - 0.004
     - 0.005
   * - Clock, lag search branch
     - 0.006
     - 0.005
     - 0.006
     - 0.006
     - 0.006
     - 0.006
   * - Clock, correlation branch
     - 0.006
     - 0.008
     - 0.006
     - 0.006
     - 0.007
     - 0.008
   * - Clock, APB branch
     - 0.024
     - 0.018
     - 0.017
     - 0.018
     - 0.018
     - 0.028
   * - Clock, bank tree
     - 0.030
     - 0.030
     - 0.010
     - 0.010
     - 0.009
     - 0.013
   * - Clock, lane branch
     - 0.079
     - 0.079
     - 0.086
     - 0.086
     - 0.083
     - 0.059
   * - Clock, write branch
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.003
   * - Clock, write pin branch
     - 
     - 
     - 0.004
     - 0.004
     - 0.005
     - 0.004
   * - Clock, read branch
     - 
     - 
     - 0.004
     - 0.004
     - 0.004
     - 0.003
   * - Clock, configuration branch
     - 
     - 
     - 0.002
     - 0.002
     - 0.004
     - 0.003
   * - Clock, readout branch
     - 
     - 
     - 0.004
     - 0.004
     - 0.005
     - 0.003
   * - Clock, register storage branch
     - 
     - 
     - 
     - 0.000
     - 0.003
     - 0.003
   * - Clock, writer stage branch
     - 
     - 
     - 
     - 0.000
     - 0.002
     - 0.003
   * - Clock, segment branches
     - 
     - 
     - 
     - 
     - 
     - 0.073
   * - Standard cells
     - 8.621
     - 8.301
     - 8.411
     - 8.397
     - 6.006
     - 5.887

Measures
--------

Bank register groups gated by phase (kept)
   Four gates under each bank's root. The configuration registers open one
   edge after a ``cfg_valid`` at the pins; the readout opens for the two
   edges after the lanes' busy falls and while ``acc_sel`` or its pin
   register is not 0, so that index 0 and index 16 are taken; the read path
   and the crossbar pin registers open from a read at the pins until the
   read pipeline has drained, an abort included; the write pin registers
   open on ``wr_en | wr_en_q`` from the pins. It took 12.83 mW: the bank
   trees fell from 5.49 to 1.69 mW, configuration and control from 2.22 to
   0.43 mW, readout from 2.39 to 0.32 mW, read path from 2.50 to 1.00 mW,
   write path from 4.23 to 2.34 mW and the bank hold cells from 3.15 to
   1.51 mW. The idle ratio rose to 14.49%, under its limit.

   The write pin gate's enable comes from the ``wr_en`` pin within the
   input budget, while the tree places the gate near its root, about
   160 ps ahead of the port registers' mean arrival. With the RVT cell's
   61 ps enable setup the routed bank missed by 4.2 ps at SS. The LVT cell
   (45 ps) gives +7.2 ps in the bank's own run and in flat timing.

Correlation branch shut during the capture (kept)
   The branch's enable had followed the banks' wake request. It now covers
   the read start, the READ, DRAIN_WAIT and UPDATE states and the update's
   busy, and the core reset. It took 5.38 mW: the update from 3.63 to
   0.86 mW, the crossbar from 1.57 to 0.56 mW and the branch's tree from
   1.82 to 0.28 mW. The idle ratio rose to 15.94%, over its limit, so the
   ungated branch followed as the first idle measure.

Ungated branch (kept)
   The register file's settings and coefficient set (745 flops) load only
   at an executed write or a commit, and the capture writer's stage data
   and write bus (572 flops) only while words move. Each got a gate with a
   timed enable, opened by the core reset and ``scan_en`` too. Idle power
   fell from 8.40 to 6.01 mW: the registers and APB bridge from 1.58 to
   0.49 mW, the capture path from 2.12 to 1.33 mW and the ungated branch's
   tree from 1.58 to 0.84 mW. Sustained power fell another 1.57 mW, and the
   idle ratio came to 11.75%. The top's clock root builder
   now gives such a unit gate a head buffer of its own.

Segment gating (tried, not kept)
   Sixteen gates in each lane, the enable of segment k of tap 0 being
   ``~rst_n | clear | (term_en & tap0_seg == k)`` and of tap 1 the same with
   ``tap1_en``, passed the bank test and every bench run at both lane
   counts. Routed, it took 2.37 mW more (accumulators 5.13 to 2.81 mW, lane
   branches 3.00 to 1.99 mW), but the bank's tree grew from 236 to 523
   cells, its hold cells from 1,307 to 1,933, its insertion delay at SS by
   about 40 ps, and its bank setup fell to +4.0 ps. The top built on it
   missed setup by 121 ps at SS on the stream input registers
   (``obs_valid`` to ``u_writer.obs_data_q``); the cause was not traced.
   It is not kept, because the limits are met without it, with 13.04 mW of
   sustained power and 2.62 mW of idle power to spare, and its top did not
   close.

Bank hold cells in front of the SRAM pins
   In release 1.1, 1,440 bank hold cells (240 a bank) delay the inputs of
   the SRAMs, 2.31 mW at SS sustained. Their cause, read from the paths at
   FF: the SRAM view gives a flat 50 ps hold time at every corner, being a
   typical-only view, and the SRAM clock pins, under the write gate's
   branch, arrive within a few picoseconds of the registers that launch
   their inputs, with the derates acting on the two separate branches. A
   register's clock-to-output and the short wire to the pin give about
   50 ps, short of the 50 ps hold time, the 8 ps hold uncertainty and the
   derates. That part of the figure rests on the typical-only view and is
   an estimate. Two fixes at the cause were tried on the bank alone and
   neither was kept. Removing the one padding buffer between the write
   gate and its first branching buffer moved the SRAM clocks by under
   2 ps, because the gate then drove the longer net itself (hold cells
   before SRAM pins 280 a bank against 288). Driving the four clock pins
   from one buffer behind the gate, placed at their centre, left the tree
   stage at −88.1 ps of hold at FF, against −17.3 ps without it, and
   raised the bank's hold cells from 1,307 to 2,405. In the release candidate the write pin gate holds the
   write data still except at a write to the bank, so the 1,728 hold cells
   before the SRAM pins draw 0.81 mW at SS, against 2.31 mW.

Threshold voltage swap (not taken)
   Leakage is 2.26 mW of the release candidate's 51.12 mW sustained power
   at SS. The swap was not taken, since the limits are met with margin and
   the bank keeps only 7.2 ps of setup in its own run and flat.

Capture path, spine buses and lag search (not taken)
   They take a new word in every capture cycle; no group of 16 or more
   registers that holds across many cycles was found beyond the writer
   stages gated above.
