Release 1.4 ECO: saturating abandon count on spare cells
========================================================

Release 1.4 makes ``ABANDONS`` saturate at 65,535 and reads revision 2 in
``ID`` (the interface description). The change is a metal-only ECO on the
release 1.3 top (``final.def`` 2bb3720037da, bank 924059d45636) with the
top's spare cells. The ECO stage (``flow/imd3cal_eco/edit.tcl``) traces the
pins that change, takes 19 spare gates, connects them and routes the
touched nets. ``flow/imd3cal_eco/final.tcl`` writes the final database,
netlist, parasitics and spare report. The figures below come from ``make
eco eco-trial`` in the working build at commit ``0f6f277`` (ECO
``final.def`` 97e5526dfd9f), from sign-off runs of both tops'
configurations with ``--only`` on those layouts, and from ``make
equiv-eco``. The release run (``runs/release_1_4_run.rst``) gives the
release commit's own figures.

Trial
-----

Each arrangement was edited into the release 1.3 database, routed with the
same router settings on four threads and extracted, and its paths were
timed at every corner of both modes (``make eco-trial``, table in
``build/imd3cal_eco/trial/trial.rpt``). The arrangements are defined in
``flow/imd3cal_eco/trial.tcl``. Before the change, the counter's enable
had 88.7 ps of setup slack at SS through the ``NAND2x2``'s not-abandon
input (``remap16210/A``), 103.0 ps through the ``AND2x4`` and 183.7 ps
through bit 13's gate. The top's worst setup at SS was +9.7 ps and its
worst hold at FF +6.1 ps, on the flow's own extraction.

.. code-block:: text

   arrangement                               setup SS  new nets  hold FF  new nets  markers  changed  rerouted  worst new net at SS
   first_tree                                  -193.1    -193.1      6.1      76.9        0       49        62  eco_full_0_1
   true_final_low                              -199.6    -199.6      6.1      78.2        0       51        74  eco_abandon
   true_final_high                              -43.2     -43.2      6.1      76.5        0       51        66  eco_abandon
   true_final_high_unbuffered                   -87.6     -87.6      6.1      76.4        0       50        65  eco_abandon
   true_inverter                                  4.3       4.3      6.1      77.0        0       49        62  eco_abandon
   true_inverter_split                          -39.4     -39.4      6.0      76.3        0       49        64  eco_abandon
   true_nor                                      -9.5      -9.5      6.1      77.7        0       51        73  eco_full_6_7_14_15
   true_nor_split                               -78.4     -78.4      6.1      76.1        0       51        61  eco_full_6_7_14_15
   true_full_nor                                -58.9     -58.9      6.1      75.6        0       49        62  eco_counting
   complement_released_inverter                  -0.6      -0.6      6.0      77.2        0       47        77  eco_not_counting
   complement_released_inverter_swapped           6.0       6.0      6.0      77.2        0       47        70  eco_not_counting
   complement_released_inverter_buffered        -14.9     -14.9      6.0      77.2        0       49        73  eco_counting_far
   complement_released_inverter_midway            2.2       2.2      6.0      77.2        0       48        70  eco_counting_far
   complement_spare_inverter_midway               8.9      15.7      6.0      76.4        0       48        80  eco_counting_far
   complement_spare_inverter_swapped              9.7      44.0      6.1      74.9        0       48        64  eco_counting_near
   chosen                                         9.7      48.6      6.1      76.2        0       48        66  eco_counting_near

The columns give the top's worst setup at SS and hold at FF, the worst
path through a new net at each, the router's markers, the nets whose pins
changed and the nets rerouted. The first tree spread its first gates over
three groups, and a ``NOR2xp33`` driving the 26 um wire from
``spare_top_4_1`` to ``spare_top_3_1`` took 162.6 ps. The true tree starts
from the incrementer's inverters and ends in an ``OAI21`` with the
abandon, which must then be formed from the released not-abandon, and the
best of its arrangements left 4.3 ps. The complement tree starts from the
QN outputs and the incrementer's own AND2 of bits 0 and 1, and gives the
AND of both halves to an ``AOI22`` together with the early input of the
released not-abandon ``OR2``. The late input, from the capture writer's
valid copies, then needs only an inverter and the final ``NAND2``. With the
released inverter of that net, which stands halfway along the wire, the
arrangement left 6.0 ps. With a spare inverter beside the counter, fed
by the released ``BUFx6f``, it left 66.2 ps on that path and 48.6 ps on
the tree, and the top's worst setup stayed at +9.7 ps. That arrangement was
chosen, with the final ``NAND2``'s inputs in the order that gave 4.6 ps
more.

The chosen arrangement's two worst paths at SS, after routing and
extraction (``report_checks -fields {cap slew}`` on its database, columns
cap in fF, slew, delay and time in ps):

.. code-block:: text

   Startpoint: u_writer.tx_valid_spine$_SDFF_PP0_
   Endpoint: u_registers.abandons[1]$_DFFE_PP_
                  584.9  584.9   clock network delay (propagated)
            35.7    0.0  584.9 ^ u_writer.tx_valid_spine$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
     10.0   47.7   73.8  658.7 ^ u_writer.tx_valid_spine$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
     30.4   55.9   30.3  864.9 v rebuffer26924/Y (BUFx6f_ASAP7_75t_L)
      0.8   36.8   62.6  927.5 ^ spare_top_3_1_inv0/Y (INVx1_ASAP7_75t_R)
      1.1   31.9   28.1  955.5 v spare_top_3_1_nand1/Y (NAND2xp5_ASAP7_75t_R)
      5.1   21.8   40.6  996.1 v spare_top_3_1_buf0/Y (BUFx4f_ASAP7_75t_R)
     13.1   89.7   50.2 1046.3 ^ remap16210/Y (NAND2x2_ASAP7_75t_L)
      0.8   27.5   64.6 1110.9 ^ _64935_/Y (AO332x1_ASAP7_75t_R)
      0.6   12.8   23.7 1134.6 ^ _64936_/Y (AND2x2_ASAP7_75t_L)
            12.8    0.0 1134.7 ^ u_registers.abandons[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                        1134.7   data arrival time
                  508.0 1186.0   clock network delay (propagated)
                  -20.0 1166.0   clock uncertainty
                  -28.0 1200.9   library setup time
                        -1134.7   data arrival time
                          66.2   slack (MET)
   Startpoint: u_registers.abandons[4]$_DFFE_PP_
   Endpoint: u_registers.abandons[1]$_DFFE_PP_
                  582.6  582.6   clock network delay (propagated)
      7.3  122.0  138.6  721.2 ^ u_registers.abandons[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      1.2   67.7   68.0  789.2 v spare_top_3_0_nor0/Y (NOR2xp33_ASAP7_75t_R)
      1.5   51.7   46.1  835.4 ^ spare_top_3_0_nand0/Y (NAND2xp5_ASAP7_75t_R)
      3.9   91.2   68.0  903.4 v spare_top_3_0_oai1/Y (OAI22xp5_ASAP7_75t_R)
      0.8   51.8   45.0  948.4 ^ spare_top_3_1_aoi1/Y (AOI22xp5_ASAP7_75t_R)
      1.1   31.9   29.0  977.4 v spare_top_3_1_nand1/Y (NAND2xp5_ASAP7_75t_R)
      5.1   21.8   40.6 1018.0 v spare_top_3_1_buf0/Y (BUFx4f_ASAP7_75t_R)
     13.1   89.7   50.2 1068.2 ^ remap16210/Y (NAND2x2_ASAP7_75t_L)
      0.8   27.5   64.6 1132.8 ^ _64935_/Y (AO332x1_ASAP7_75t_R)
      0.6   12.8   23.7 1156.5 ^ _64936_/Y (AND2x2_ASAP7_75t_L)
            12.8    0.0 1156.5 ^ u_registers.abandons[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                        1156.5   data arrival time
                  508.0 1186.0   clock network delay (propagated)
                  -20.0 1166.0   clock uncertainty
                  -28.0 1207.0   library setup time
                        -1156.5   data arrival time
                          50.5   slack (MET)

No arrangement needed a hold fix: every new path is longer than the one it
replaces, and the new nets' worst hold at FF is 74.9 to 78.2 ps.

Spares taken
------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Group
     - Cell
     - Master
     - Function
   * - ``spare_top_3_0``
     - ``nor0``, ``nor1``
     - NOR2xp33
     - AND2 of bits 4 and 5, and of bits 2 and 3, on their QN outputs
   * - ``spare_top_3_0``
     - ``aoi0``
     - AOI21xp5
     - AND2 of bits 10 and 11 (A2 joined to A1)
   * - ``spare_top_3_0``
     - ``aoi1``
     - AOI22xp5
     - AND2 of bits 8 and 9 (A2 joined to A1, B2 to B1)
   * - ``spare_top_3_0``
     - ``nand0``, ``nand1``
     - NAND2xp5
     - not-AND4 of bits 2 to 5, and of bits 8 to 11
   * - ``spare_top_3_0``
     - ``oai1``
     - OAI22xp5
     - AND8 of the low half (B1 joined to A1, B2 to A2)
   * - ``spare_top_3_1``
     - ``nor0``, ``nor1``
     - NOR2xp33
     - AND2 of bits 12 and 13, and of bits 6 and 14
   * - ``spare_top_3_1``
     - ``oai1``
     - OAI22xp5
     - AND2 of bits 7 and 15 (B1 joined to A1, B2 to A2)
   * - ``spare_top_3_1``
     - ``nand0``
     - NAND2xp5
     - not-AND4 of bits 0, 1, 12 and 13, with the incrementer's AND2 of bits 0 and 1
   * - ``spare_top_3_1``
     - ``oai0``
     - OAI21xp5
     - not-AND4 of bits 6, 7, 14 and 15 (A2 tied low)
   * - ``spare_top_3_1``
     - ``aoi0``
     - AOI21xp5
     - AND8 of the high half (A2 joined to A1)
   * - ``spare_top_3_1``
     - ``aoi1``
     - AOI22xp5
     - not (full or the early input of not-abandon) (B2 joined to B1)
   * - ``spare_top_3_1``
     - ``inv0``
     - INVx1
     - the late input of not-abandon, inverted beside the counter
   * - ``spare_top_3_1``
     - ``nand1``
     - NAND2xp5
     - not-abandon or full, the counter's new hold condition
   * - ``spare_top_3_1``
     - ``buf0``
     - BUFx4f
     - drives the three counter pins
   * - ``spare_top_4_1``
     - ``oai0``
     - OAI21xp5
     - ``ID`` select or the saturated select with ``SATURATED`` bit 5
   * - ``spare_top_4_1``
     - ``nor1``
     - NOR2xp33
     - the status mask (no write, no busy apply, no core reset)

No spare flop was taken, so the clock tree, the chains and the scan checks
are those of release 1.3. Every taken gate stays ``FIXED`` and
``dont_touch``, and its unused inputs stay on its group's tie net. Excerpt
of the ECO database's spare report (``build/imd3cal_eco/spares.rpt``),
group ``spare_top_3_1``:

.. code-block:: text

   cell spare_top_3_1_flop0 SDFHx1_ASAP7_75t_R FIXED 85.536 148.230 dont_touch 0 load 0
   cell spare_top_3_1_flop1 SDFHx1_ASAP7_75t_R FIXED 86.886 148.230 dont_touch 0 load 0
   cell spare_top_3_1_tie0 TIELOx1_ASAP7_75t_R FIXED 88.236 148.230 dont_touch 1 load 13
   cell spare_top_3_1_nand0 NAND2xp5_ASAP7_75t_R FIXED 88.398 148.230 dont_touch 1 load 2
   cell spare_top_3_1_nand1 NAND2xp5_ASAP7_75t_R FIXED 88.614 148.230 dont_touch 1 load 1
   cell spare_top_3_1_nor0 NOR2xp33_ASAP7_75t_R FIXED 85.536 148.500 dont_touch 1 load 1
   cell spare_top_3_1_nor1 NOR2xp33_ASAP7_75t_R FIXED 85.752 148.500 dont_touch 1 load 1
   cell spare_top_3_1_aoi0 AOI21xp5_ASAP7_75t_R FIXED 85.968 148.500 dont_touch 1 load 1
   cell spare_top_3_1_oai0 OAI21xp5_ASAP7_75t_R FIXED 86.238 148.500 dont_touch 1 load 1
   cell spare_top_3_1_aoi1 AOI22xp5_ASAP7_75t_R FIXED 86.508 148.500 dont_touch 1 load 1
   cell spare_top_3_1_oai1 OAI22xp5_ASAP7_75t_R FIXED 86.832 148.500 dont_touch 1 load 1
   cell spare_top_3_1_xor0 XOR2xp5_ASAP7_75t_R FIXED 87.156 148.500 dont_touch 1 load 0
   cell spare_top_3_1_inv0 INVx1_ASAP7_75t_R FIXED 87.642 148.500 dont_touch 1 load 1
   cell spare_top_3_1_inv1 INVx1_ASAP7_75t_R FIXED 87.804 148.500 dont_touch 1 load 0
   cell spare_top_3_1_inv2 INVx1_ASAP7_75t_R FIXED 87.966 148.500 dont_touch 1 load 0
   cell spare_top_3_1_buf0 BUFx4f_ASAP7_75t_R FIXED 88.128 148.500 dont_touch 1 load 3
   group spare_top_3_1 grid 87.161 148.567 centre 87.183 148.500 shift 0.33 cells 16

``runs/imd3cal_1_4_spares.png`` shows the counter's part of the top
(x 76 to 126 um, y 120 to 156 um) with the changed nets, the taken spares
outlined thick and the idle ones thin.

Nets changed
------------

The trace found exactly the expected pins: not-abandon (``net4228``)
enters the 16 counter flops' D cones at ``remap16210/A``, ``_44544_/A``
and ``_64965_/B1``. Bit 4's ``ID`` select (``net686``) enters the read word's
D cone at ``_64270_/A1`` and ``_64270_/B1``, which are joined to ``A2``
and ``B2``. Bit 5's saturated status (``_30136_``) and its mask
(``_30023_``) enter ``_64291_`` at ``A2`` and ``A3``, which take the two
new gates of ``spare_top_4_1``. The stage changed the pins of 48 nets:

.. code-block:: text

   _04884_ _04885_ _04982_ _04983_ _04984_ _04985_ _04986_ _04987_ _04988_ 
   _04989_ _04990_ _04991_ _04992_ _04993_ _04994_ _04995_ _09143_ _30023_ 
   _30136_ eco_counting_far eco_counting_near eco_full_10_11 
   eco_full_12_13 eco_full_2_3 eco_full_4_5 eco_full_6_14 eco_full_7_15 
   eco_full_8_9 eco_full_high eco_full_low eco_not_counting 
   eco_not_counting_local eco_not_full_0_1_12_13 eco_not_full_2_5 
   eco_not_full_6_7_14_15 eco_not_full_8_11 eco_status5 eco_status5_mask 
   net10704 net13828 net24280 net4228 net5615 net652 net686 
   spare_top_3_0_tie spare_top_3_1_tie spare_top_4_1_tie 

They are 21 new nets, the 16 counter flops' QN nets and the incrementer's
AND2 that the tree taps, the nets that lost or gained a pin, and the three
groups' tie nets. The router also rerouted 18 neighbours, 66 nets in all,
and no clock or supply net (``make eco-compare``, ``changes.rpt``).

Frozen figures
--------------

Sign-off's ``frozen`` check on the ECO top (``--only
frozen,goals,slack,structure,equiv,electrical,clocks,parasitics,corners``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 159 s
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 66

The goals were fixed after the trial and before that run: 0 for each cell
figure and at most 200 nets rerouted (``signoff/imd3cal_eco.toml``).

Timing before and after
-----------------------

Sign-off's ``slack`` check on the release 1.3 top and on the ECO top, in
the same build, with sign-off's own extraction, OCV derates and 20 ps of
setup uncertainty (ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.3
     - Setup, 1.4
     - Hold, 1.3
     - Hold, 1.4
   * - func SS
     - +10.1
     - +10.1
     - +19.3
     - +19.3
   * - func TT
     - +112.1
     - +111.9
     - +10.9
     - +10.7
   * - func FF
     - +158.2
     - +158.2
     - +1.6
     - +1.6
   * - shift SS
     - +1871.5
     - +1871.5
     - +19.3
     - +19.3
   * - shift TT
     - +2075.1
     - +2075.1
     - +10.9
     - +10.7
   * - shift FF
     - +2187.6
     - +2187.6
     - +1.6
     - +1.6

The worst paths of both tops are the same paths, none through the change.
The ECO's new paths keep 48.6 ps of setup at SS and 76.2 ps of hold at FF
on the flow's extraction. The flat run across both levels
(``make eco-checks``) gave +6.8 ps setup and +6.6 ps hold, against +7.3
and +6.6 ps on the release 1.3 top.

Proof
-----

``make equiv-eco`` proves the ECO's final netlist equal to the patched RTL
in two steps: the patched RTL against its resynthesis with the synthesis
stages as hints, then that netlist against the ECO netlist register by
register, with ``scan_en`` and ``test_mode`` at 0 (8 s in all). Its self
test fails on a changed gate and on the release 1.3 netlist, which lacks
the fix.

What was not run
----------------

The route of the same edit depends on the thread count. An edit run on
three threads, outside make, left 8.1 ps of setup on ``u_bank2/wr_en``, an
unchanged path that keeps 9.7 ps at four threads, so ``make eco`` runs on
``PNR_THREADS`` (4) and the trial's figures hold only at that count. No
arrangement with a spare flop, and none using groups beyond
``spare_top_3_0``, ``spare_top_3_1``, ``spare_top_4_1`` and ``spare_top_5_1``, was
tried.
