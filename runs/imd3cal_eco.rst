Release 1.1 ECO of the top
==========================

Release 1.1 adds the saturation status to the released routed top as a
functional ECO. The stage joins a small patch netlist to the released
database, places it in free sites, stitches its flops into the ``clk``
chains and routes the touched nets incrementally. The figures of the
closing run come from ``make eco eco-handoff`` on the released top of
release 1.0.1 (``build/imd3cal/final.odb``), whose layout
(``final.def`` 5b7543c380aa) the release run at commit ``ccbe57e`` built
again bit for bit and signed off (``runs/signoff_imd3cal_eco.rst``).
Figures of the two earlier runs are kept for comparison.

Running the stage
-----------------

``make`` builds release 1.0.1 and then release 1.1 (``make handoff
eco-handoff``). The ECO's own targets are::

   make eco-src eco-ref eco-patch
   make eco eco-handoff
   make eco-sim eco-mutants
   make equiv-eco equiv-eco-selftest eco-compare-selftest
   make eco-checks eco-readback

``eco-src`` applies ``eco/saturation.patch`` to a copy of the released
sources in ``build/eco/src`` and stops on any hunk that needs an offset or
fuzz. ``eco-ref`` synthesizes the patched top as the reference for
equivalence, with its inner stages kept as the proof's hints.
``eco-patch`` synthesizes ``eco/saturation_patch.sv`` alone. ``eco`` runs
the stages ``1_join``, ``2_repair``, ``3_route`` and ``final`` in
``build/imd3cal_eco`` and compares the result with the released DEF cell
by cell (``eco_changes.rpt``). Each stage saves its database and reruns
only when the checksum of its inputs changes. ``eco-handoff`` adds the
GDS, the parasitics of each corner and the views (``eco-views``,
``runs/imd3cal_eco_views.rst``). ``eco-sim`` runs all 13 runs of the
patched bench from the patched copy, and ``eco-mutants`` the answers to the
surviving mutants there. ``equiv-eco`` proves the final netlist against
the patched RTL (below), and ``equiv-eco-selftest`` runs the second step
of that proof on a copy of the netlist with one gate changed, which must be
found not equivalent. ``eco-compare-selftest`` leaves one removed filler
off the stage's list and must see the comparison fail. ``eco-checks`` runs
the own layout checks on the ECO top. CI runs all but ``eco-checks`` and
``eco-readback``.

The patch
---------

The patch synthesizes to 231 cells, 37 of them flops, with 212 nets of its
own (``build/eco/patch/saturation_patch.cells.rpt``). It has 110 data
inputs. 106 of them tap the QN nets of released registers, and four are
the released nets of the saturation's clip comparisons. Its 19 outputs
become the new D nets of ``u_registers.ack_rdata[16:0]``, ``ack_err`` and
``irq_level``, whose old D nets become patch inputs.

The released control registers keep their next-state functions.
``SATURATED`` is decoded and cleared on its own, the released refusal is
left as it is, the new read terms are ORed beside the released read word,
and ``ack_err`` falls only for an access to ``SATURATED``.

The clip flag of each coefficient is the OR of four comparisons that the
released update unit already forms for its saturation. They are joined by
net name, with the driving cell named as well, so that the join stops if
the released top is laid out again:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Net joined
     - Driver
     - Other copy
   * - ``clip_high_i`` (complement)
     - ``_12283_``
     - ``remap18783``
     - ``net4517`` (true)
   * - ``clip_low_i``
     - ``_12294_``
     - ``remap16854``
     -
   * - ``clip_high_q``
     - ``_12498_``
     - ``remap11235``
     - ``_12499_``
   * - ``clip_low_q`` (complement)
     - ``_12549_``
     - ``remap11238``
     - ``_12495_``

A trial joins file that named ``remap11235`` as the driver of ``_12294_``
stopped the join with ``join: net _12294_ is driven by {remap16854}, not
remap11235``.

Of two copies, the one that settles earlier at SS was taken, by the
released top's routed timing (``final.spef``, func_SS). The comparisons
settle about 450 ps after the launching clock edge (``u_update.add_step`` through ``remap11235`` reaches
``_12498_`` at 1014.3 ps with the clock at 568.8 ps), and the patch's
constraints give them that input delay. The joined nets are not trusted by
name alone: the final netlist is proved against the patched RTL by
sign-off's ``equiv`` and ``rtl`` checks.

Cause and fix
-------------

Run A (``make eco eco-handoff``) was the first with the released
registers' functions kept. Its patch formed the clip flags again from ``base``, ``step``, ``half`` and ``add_step`` and
synthesized to 389 cells. Routed, it missed setup at SS by 32.6 ps (TNS
−655 ps) through that recomputation::

   stage: final new logic func_SS setup -32.6 ps, u_update.add_step$_DFF_P_/QN to u_update.sat_mask[2]$_DFFE_PP_/D

The recomputation repeats the 21-bit sum behind ``add_step``, which
leaves no room for the mask's own enable. The released top forms the same
comparisons for its saturation, with 59 to 94 ps of slack to ``coef_new``
in its routed timing (``final.spef`` of the released top, func_SS). The closing run joins those nets instead, which takes about
140 cells and the whole sum out of the mask's cone. The mask's D is then
two gates behind the comparison, and the clip path is no longer among the
worst. The worst path through the new logic is now the read data, and the
worst path of the top a released one whose register the patch taps::

   stage: final func_SS: setup 4.7 ps, tns 0.0 ps, hold 14.7 ps
   stage: final new logic func_SS setup 5.1 ps, u_registers.sel_lag_used$_DFFE_PP_/QN to u_registers.ack_rdata[5]$_DFFE_PP_/D
   stage: final new logic func_FF hold 16.8 ps, u_config.index[2]$_DFFE_PP_/QN to u_registers.saturated[1]$_SDFF_PP0_/SI

The top's worst path (``u_registers.sel_coef[16]`` to
``u_coef_port.index[3]``, +4.7 ps) is released logic. It lost 3.7 ps
against the released flow's +8.4 ps to the load of the patch on
``sel_coef[16]``.

With fewer cells and nets to route, the detailed router also moved fewer
released wires aside, and ``nets_rerouted`` fell from 2,515 to 868.

Results
-------

Flow figures are from each run's ``final_summary.rpt`` and
``eco_changes.rpt``. Sign-off figures of the first run are from
``build/so_eco_quick`` and of the closing run from ``build/so_eco_close``.
Run A was not given to sign-off. The released sign-off figures are those
that ``runs/signoff.csv`` records for the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top
     - First run, 431-cell patch
     - Run A, 389-cell patch
     - Closing run, 231-cell patch
   * - Setup at SS, flow (ps)
     - +8.4
     - +6.9
     - −32.6
     - +4.7
   * - Hold at FF, flow (ps)
     - +7.0
     - +7.1
     - +7.1
     - +6.8
   * - Setup, sign-off (ps)
     - +17.0
     - +11.5
     -
     - +9.6
   * - Hold, sign-off (ps)
     - +2.2
     - +2.1
     -
     - +2.5
   * - Worst setup through the new logic, SS (ps)
     -
     - +6.9
     - −32.6
     - +5.1
   * - Cells added (``cells_added``, goal 862)
     -
     - 690
     - 443
     - 279 (37 scan flops, 45 buffers, 1 hold cell)
   * - Cells moved (``cells_moved``, goal 0)
     -
     - 0
     - 0
     - 0
   * - Released cells resized
     -
     - 12
     - 13
     - 13
   * - Nets rerouted (``nets_rerouted``, goal 1,171)
     -
     - 2,515
     -
     - 868
   * - Fillers taken out, new fillers
     -
     - 3,110, 380
     - 2,043, 196
     - 1,389, 137
   * - Wire length, sign-off (um)
     - 610,353
     - 625,001
     -
     - 620,635

The sign-off run of the closing run passed ``frozen`` (5 of 5), ``rtl``
(6 of 6), ``equiv`` (6 of 6), ``slack`` (36 of 36), ``routing`` (6 of 6)
and ``electrical`` (13 of 13). ``equiv`` and ``rtl`` compared with
``scan_en`` and ``test_mode`` at 0 and left the nine ``scan_out`` outputs
out. ``goals`` ended in error: its three ECO goals passed (``cells_added``
279 of at most 862, ``cells_moved`` 0 of 0, ``nets_rerouted`` 868 of at
most 1,171), but the three goals that the configuration takes from the
released limits (``bench_iteration_cycles``, ``bench_lanes_per_bank`` and
``die_area_um2``) had no figure, because the bench and size checks were
not in the run. The release run had them and passed all eight goals.

``make scan-top SCAN_TOP_DB=build/imd3cal_eco/final.odb
SCAN_TOP=build/eco/scan_top`` traced and shifted all nine chains of the
closing run's top (``9 passed, 0 failed``). The new flops lengthen the
chains of ``clk`` unevenly, so that they now hold 902 to 915 flops.

The goals were fixed from the first, 431-cell patch and are left as they
are. The closing patch has 231 cells, 212 nets and 110 data inputs. By the
rule that set the goals, it would give 462 for ``cells_added``, which
279 meets, and 702 for ``nets_rerouted`` (212 + 19 + 19 + 110 + 3 × 37 +
231), which 868 does not meet. The closing run meets the goals as set, not
the tighter figures that the smaller patch would give.

Equivalence of the final netlist
--------------------------------

``make equiv-eco`` proves the routed netlist of the ECO, after scan, equal
to the patched RTL with ``scan_en`` and ``test_mode`` at 0, in two steps:

#. The patched RTL against its own synthesis (``build/eco/ref/imd3cal.v``),
   with the inner stages of that synthesis as hints, as the released top's
   synthesis is proved (``eco_ref``, 4 to 6 s).
#. That netlist against the ECO's final netlist, register by register
   (``eco_final``, 3 s). Registers pair by their names with the cell kind
   that synthesis appends left off, because the patch's own synthesis
   gives the 19 flops of ``SATURATED``, its enable and its status bit the
   kinds ``$_SDFF_PP0_`` and ``$_SDFFE_PP0P_``, where the whole top's gives
   ``$_DFF_P_`` and ``$_DFFE_PP_``. All 7,351 registers pair.

Together they prove the final netlist equal to the patched RTL. The self
test changed instance ``_43005_`` from NAND2x1 to AND2x2, and the second
step found the difference at ``u_controller.state[0]`` (exit 1).

Before, a single proof of the final netlist against the patched RTL gave
no answer in every form tried:

.. list-table::
   :header-rows: 1

   * - Job
     - Netlist
     - Budget (s)
     - Result
   * - Released ``equiv-top`` job (``eco_released_place``)
     - released ``final.odb``
     - 600
     - no answer, search share used at 423 s
   * - Released job (``eco_topjob``)
     - ECO ``final.odb``
     - 1,200
     - no answer after 503 s
   * - Registers paired one to one against the RTL (``eco_paired``)
     - ECO ``final.v``
     - 300
     - no answer at once, 13,910 registers without partner
   * - ECO job, box definitions added to every hint stage (``eco_boxes``)
     - ECO ``final.v``
     - 600
     - no answer, search share used at 483 s
   * - As above, ``rst_n`` and ``presetn`` held as reset for 8 cycles (``eco_reset``)
     - ECO ``final.v``
     - 300
     - no answer, search share used at 287 s
   * - Released job with ``scan_en`` alone held (``test_mode`` free)
     - ECO ``final.v``
     - 600
     - no answer, search share used at 443 s
   * - ECO job with the stages of the patched top's synthesis as hints
     - ECO ``final.v``
     - 900
     - no answer after 417 s
   * - As above, the 19 registers renamed to the whole top's kinds
     - copy of ECO ``final.v``
     - 600
     - stopped after 10 minutes without an answer

The hints of a synthesis lead from its RTL to its own netlist. The
released top's stages do not start from the patched RTL, and those of the
patched top's synthesis do not end at the ECO's netlist, whose cells are
the released synthesis's with the patch joined. The first released job
gave no answer where ``make equiv-top`` with the same netlist passes in
20 s; the difference between the two was not traced.

Bench and mutants
-----------------

The sign-off command runs the bench from the project's root and takes at
most 12 runs. The patched bench therefore reads its case files from the
folder that ``+case_dir=`` names (the patched copy's
``build/eco/src/tests/cases``), and the two new runs are one,
``saturation``, whose race part now also judges ``irq`` with
``IRQ_ENABLE`` at 0x4 left by the status part. The patched bench passes
all 13 runs of ``make eco-sim`` (39 to 42 s). The released RTL failed the
two new runs when they were still apart, and it fails the merged run at
its first read (``MISMATCH ID read 1d3c0206 after the core reset``, the
patched bench built by hand against the released RTL).

Sign-off's mutant check on the patched bench caught 28 of 30 (19 of 20 in
control). Its three survivors are those of release 1.0.1, in files that
the patch leaves as they are: ``make eco-mutants`` kills numbers 21 and 90
with the patched bench, and number 28 is answered by the bank's proof
(``runs/mutants.rst``).

Release run
-----------

``make signoff THREADS=8`` from a clean clone at commit ``ccbe57e`` built
the ECO again, with the same ``final.def`` (5b7543c380aa) as the closing
run, and said SIGNOFF PASS for the ECO's configuration with 30 checks
passed, beside SIGNOFF PASS for the bank and for the released top
(``runs/signoff_imd3cal_eco.rst``). The own scripts on the ECO's layout
passed in the same ``make``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup at SS, sign-off (ps)
     - +17.0
     - +9.6
   * - Hold at FF, sign-off (ps)
     - +2.2
     - +2.5
   * - Flat timing, setup at SS (ps)
     - +6.4
     - +4.7
   * - Flat timing, hold at FF (ps)
     - +7.1
     - +6.8
   * - Worst setup through the new logic, SS, flow (ps)
     -
     - +5.1 (``sel_lag_used`` to ``ack_rdata[5]``)
   * - Worst hold through the new logic, FF, flow (ps)
     -
     - +16.8 (``u_config.index[2]`` to ``saturated[1]``, scan in)
   * - Hold cells added
     -
     - 1
   * - Idle ratio at SS, TT (%)
     - 12.04, 9.32
     - 12.09, 9.38
   * - Latency at 64 lags (cycles)
     - 6
     - 6
   * - Synthesized cells, buffers and ties aside (sign-off ``size``)
     - 39,007
     - 40,207 (the resynthesized reference, not the layout)
   * - Static drop, VDD and VSS (%)
     - 1.79, 1.56
     - 1.79, 1.56
   * - Power on the workload, TT (mW)
     - 114.0
     - 114.1

What was not checked
--------------------

- The configuration does not name under ``[frozen] except`` the 1,389
  fillers that new and resized cells replaced. With them listed, signoff
  1.6d fails ``frozen`` (``1389 frozen.except names that match no
  change``, ``--only frozen`` at commit ``560ca7c``), since its check does
  not count fillers. ``signoff/pending`` holds the item as a ``tool:`` row,
  and the stage's own comparison holds every removed filler to its list
  (``eco_changes.rpt``: 1,389 removed, none off the list); ``make
  eco-compare-selftest`` leaves one filler off the list and sees the
  comparison fail. With the row in place, ``frozen`` passes with a note
  that nothing fails under it.

- The closing patch's ``nets_rerouted`` of 868 meets the goal of 1,171 but
  not the 702 that the goal's own rule gives for a 231-cell patch. The
  special-net method (held nets made special wires in a scratch session
  from the DEF, the changed nets routed, their wiring spliced back) was not
  tried.
- The DRC deck ran on 236 of the 1,176 windows of the ECO top, the release
  run's own draw, and no other seed was drawn on it.
- The 13 released cells that the repair resized are not marked in the
  picture of the spine (``runs/imd3cal_eco_spine.png``), which shows the
  279 new cells.
