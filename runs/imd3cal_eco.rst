Release 1.1 ECO of the top
==========================

Release 1.1 adds the saturation status to the released routed top as a
functional ECO. The stage joins a small patch netlist to the released
database, places it in free sites, stitches its flops into the ``clk``
chains and routes the touched nets incrementally. The current figures come
from one ``make eco eco-handoff`` run on the released top of release 1.0.1
(``build/imd3cal/final.odb``), called the closing run below, followed by
``signoff run signoff/imd3cal_eco.toml --only
frozen,equiv,rtl,slack,goals,routing,electrical -j 4 --out
build/so_eco_close``. Figures of the two earlier runs are kept for
comparison.

Running the stage
-----------------

Build the released top first with ``make handoff``, since the ECO reads it
and never asks the released flow to run. Then::

   make eco-src eco-ref eco-patch
   make eco eco-handoff
   make equiv-eco equiv-eco-selftest

``eco-src`` applies ``eco/saturation.patch`` to a copy of the released
sources in ``build/eco/src`` and stops on any hunk that needs an offset or
fuzz. ``eco-ref`` synthesizes the patched top as the reference for
equivalence. ``eco-patch`` synthesizes ``eco/saturation_patch.sv`` alone.
``eco`` runs the stages ``1_join``, ``2_repair``, ``3_route`` and ``final``
in ``build/imd3cal_eco`` and compares the result with the released DEF cell
by cell (``eco_changes.rpt``). Each stage saves its database and reruns only
when the checksum of its inputs changes. ``equiv-eco`` proves the final
netlist against the patched RTL, and ``equiv-eco-selftest`` runs the same
proof on a copy of the netlist with one gate changed, which must be found
not equivalent. Neither passes yet (see the last section).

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
not in the run.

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

What failed or was not checked
------------------------------

- ``make equiv-eco`` still gives no answer, so the project's own proof of
  the ECO's netlist is open. These jobs were tried, each in its own folder
  under ``build/equiv``:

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
     * - Registers paired one to one (``eco_paired``)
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

  The first job has the same netlist, reference, hints and job as the
  ``top_place`` check that passes in CI in 17 s, apart from the budget.
  The only difference seen between the logs is that here no stage of the
  hints was read, since each stage instantiates ``cal_bank``, which only
  the reference's box file defines. With the box definitions added the
  stages were read, but the search still found no relation between the
  registers. The paired job fails because the reference's word registers
  carry no RTL names. Sign-off's ``equiv`` and ``rtl`` checks are the
  proofs of the ECO's netlist that passed.
- ``make equiv-eco-selftest EQUIV_BUDGET=420`` failed: with instance
  ``_43005_`` changed from NAND2x1 to AND2x2, the proof gave no answer
  (exit 2, search share used at 346 s) where exit 1 was expected. The
  self test can pass only once ``equiv-eco`` decides.
- The ``goals`` check was not run beside ``bench`` and ``size``, so its
  three released goals are unmet for want of figures.
- The closing patch's ``nets_rerouted`` of 868 meets the goal of 1,171 but
  not the 702 that the goal's own rule gives for a 231-cell patch. The
  special-net method (held nets made special wires in a scratch session
  from the DEF, the changed nets routed, their wiring spliced back) was not
  tried.
- The bench, coverage, mutants, DRC, LVS, IR drop and the whole sign-off
  run were not run on the ECO top.

First whole run of the ECO's configuration
------------------------------------------

``signoff run signoff/imd3cal_eco.toml -j 8 --out build/so_eco_whole`` ran
at commit ``6a1162a`` on the ECO layout of the closing run, beside the
bank's whole run in the same build, without ``--record``. It said SIGNOFF
FAIL with 25 checks passed, among them frozen, equiv, rtl, slack (setup
+9.6 ps at SS, hold +2.5 ps at FF), routing, lvs, drc (no judged marker in
236 windows), grid, ir, power, clocks, crossings, levels and goals (8 of 8:
279 cells added, 0 moved, 868 nets routed again). These failed, all on the
bench's set-up rather than on the layout::

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  bench        16 of 17 items passed
           fail run/test=model_case_replay: BENCH FAIL ...
   ERROR record       runs/signoff.csv has no row for imd3cal_eco

The sign-off bench runs from the project's root, where ``tests/cases``
holds only the released cases, so ``model_case_replay`` did not find the
patch's ``clip_mask`` case (``$readmem file not found``) and failed. The
same cause failed coverage, mutants and the gate-level runs of that case.
The configuration also lists the 11 released runs and the 2 new ones, one
more than the command takes. Both are for the next change: the patched
bench must take its case folder from a plusarg, and the two new runs must
fit the twelve, for example as one run.

``make eco-checks`` ran beside it on the same layout. Flat timing passed
(setup +4.7 ps at SS, hold +6.8 ps at FF), latency 6 cycles from every bank
at 64 lags, scan shift of the top, idle ratio 12.10% at SS and 9.39% at TT,
threshold shares and the floorplan check. The four-state run failed on the
``ID`` read (0x1D3C_0216 against 0x1D3C_0206), because the check still runs
the released four-state bench rather than the patched one.
