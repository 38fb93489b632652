Release 1.1 ECO of the top
==========================

Release 1.1 adds the saturation status to the released routed top as a
functional ECO. The stage joins a small patch netlist to the released
database by register name, places it in free sites, stitches its flops into
the ``clk`` chains and routes the touched nets incrementally. The figures
below come from one ``make eco eco-handoff`` run on the released top of
release 1.0.1 (``build/imd3cal/final.odb``), followed by
``signoff run signoff/imd3cal_eco.toml --only frozen,slack,routing,electrical
-j 4 --out build/so_eco_quick``.

Running the stage
-----------------

Build the released top first with ``make handoff``, since the ECO reads it
and never asks the released flow to run. Then::

   make eco-src eco-ref eco-patch
   make eco eco-handoff
   make equiv-eco

``eco-src`` applies ``eco/saturation.patch`` to a copy of the released
sources in ``build/eco/src`` and stops on any hunk that needs an offset or
fuzz. ``eco-ref`` synthesizes the patched top as the reference for
equivalence. ``eco-patch`` synthesizes ``eco/saturation_patch.sv`` alone.
``eco`` runs the stages ``1_join``, ``2_repair``, ``3_route`` and ``final``
in ``build/imd3cal_eco`` and compares the result with the released DEF cell
by cell (``eco_changes.rpt``). Each stage saves its database and reruns only
when the checksum of its inputs changes.

The patch
---------

The patch synthesizes to 431 cells, 37 of them flops, with 412 nets of its
own (``build/eco/patch/saturation_patch.cells.rpt``). Its 179 data inputs
tap the QN nets of released registers, and its 19 outputs become the new D
nets of ``u_registers.ack_rdata[16:0]``, ``ack_err`` and ``irq_level``,
whose old D nets become patch inputs. The released netlist names no net of
the saturation comparison, so the patch forms the clip flags again from
``base``, ``step``, ``half`` and ``add_step``. A first version, written as the
RTL's 21-bit sum and compare, missed its 678 ps by 90 ps once routed. The
final version takes both carries out of bit 14 and both upper sums in
parallel and lets ``add_step`` pick last, which cost 72 cells more and gave
32 ps at synthesis.

Cause and fix per stage
-----------------------

The join places the 431 cells at the mean of their neighbours and then into
the nearest free sites, taking out 1,759 fillers. On placement estimates the
new logic misses by 598 ps, because the patch is mostly x1 RVT and the read
data terms run from the controller at the centre to ``ack_rdata`` 100 um
east::

   stage: joined new logic func_SS setup -597.6 ps, u_controller.state[0]$_DFFE_PP_/QN to u_registers.ack_rdata[14]$_DFFE_PP_/D

Repair on placement estimates, with every released cell and net held, adds
72 cells and sizes the patch, which leaves +13.0 ps on estimates. The first
extracted timing after incremental routing reads −53.0 ps on the clip path
(``u_update.base_i[0]`` to ``u_update.sat_mask[9]``), where the patch's
load slows the released x1 flops that it taps. The routed rounds repair on
extracted wires: the first sizes 12 released cells in place (6 more found
no free sites and kept their size), the second sizes and buffers the patch,
and the stage ends at +6.9 ps with no router violation and no wiring fault::

   stage: route: round 1 placed 18 cells, sized 12 released cells and routed 89 nets, 0 router violations
   stage: round 1 new logic func_SS setup -13.1 ps, u_update.base_i[15]$_DFF_P_/QN to u_update.sat_mask[9]$_DFFE_PP_/D
   stage: route: round 2 placed 346 cells, sized 0 released cells and routed 620 nets, 0 router violations
   stage: round 2 new logic func_SS setup 6.9 ps, u_controller.state[0]$_DFFE_PP_/QN to u_registers.ack_rdata[14]$_DFFE_PP_/D

Results
-------

Slacks are from the flow's own extracted timing (``final_summary.rpt`` of
each level) and from the sign-off run named above. The released sign-off
figures are those that ``runs/signoff.csv`` records for the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top
     - ECO top
   * - Setup at SS, flow (ps)
     - +8.4
     - +6.9
   * - Hold at FF, flow (ps)
     - +7.0
     - +7.1
   * - Setup, sign-off (ps)
     - +17.0
     - +11.5
   * - Hold, sign-off (ps)
     - +2.2
     - +2.1
   * - Worst path through the new logic, SS (ps)
     -
     - +6.9, ``u_controller.state[0]`` to ``u_registers.ack_rdata[14]``
   * - Worst hold through the new logic, FF (ps)
     -
     - +13.0, ``u_writer.wr_addr[5]`` to ``u_registers.saturated[12]/SI``
   * - Cells added (sign-off ``cells_added``)
     -
     - 690 (37 scan flops, 259 buffers, no hold cell), goal 862
   * - Cells moved (``cells_moved``)
     -
     - 0, goal 0
   * - Released cells resized (``cells_resized``)
     -
     - 12
   * - Nets rerouted (``nets_rerouted``)
     -
     - 2,515, goal 1,171 (missed)
   * - Fillers taken out, new fillers
     -
     - 3,110, 380
   * - Wire length (um)
     - 610,353
     - 625,001

The sign-off run passed ``frozen`` (5 of 5), ``slack`` (36 of 36),
``routing`` (6 of 6) and ``electrical`` (13 of 13). Its ``goals`` group was
not run, so the goal figures above are read from its ``report.json``.
``make scan-top SCAN_TOP_DB=build/imd3cal_eco/final.odb
SCAN_TOP=build/eco/scan_top`` traced and shifted all nine chains with the
37 new flops in them (``9 passed, 0 failed``).

What failed or was not checked
------------------------------

- ``nets_rerouted`` is 2,515 against its goal of 1,171. The touched nets
  are 951, of which 690 are new. The detailed router moved the wires of
  about 1,560 untouched released nets aside to make way. A trial that gave
  those nets their released wires back and kept new wires only where the
  router's check flagged them kept 224 of 1,582 after six rounds, which did
  not come near the goal, so it was dropped.
- Sign-off's ``equiv`` check (``signoff run signoff/imd3cal_eco.toml
  --only equiv -j 4 --out build/so_eco_equiv``) failed on 11 of 7,357
  registers, all downstream of the APPLY command: ``u_controller.state[0]``
  and ``[3]``, ``apply_pending``, ``apply_queued``, ``send_for_iteration``,
  ``u_coef_port.index[4:0]`` and ``u_coef_port.running``. Every register of
  the patch, and ``ack_rdata``, ``ack_err`` and ``irq_level``, were proved.
  The check compares next states from any register values. In the patched
  RTL ``sel_saturated`` joins ``sel_any``, so with ``sel_saturated`` and
  ``apply_write`` both set and no other select (a state that the decode
  never reaches) ``refused`` falls and ``apply_cmd`` rises, while the
  released logic, which the ECO keeps, still refuses. Either the RTL keeps
  ``apply_cmd`` on the released refusal and refuses 0x030 apart, or the ECO
  must rebuild ``apply_cmd``, which the released netlist does not name.
- ``make equiv-eco`` ended without an answer (exit 2, "no relation between
  the registers was found") with and without the released synthesis hints.
  The same job on the released top against the released RTL, from
  ``final.odb`` and from ``final.v``, also ended without an answer, so the
  project's own check cannot decide the routed top at present. Sign-off's
  ``equiv`` check of this configuration is the proof that remains.
- The new flops lengthen chains 1, 2 and 6 by 10, 10 and 16 flops, so the
  chains of ``clk`` now differ by up to 17 flops.
- The bench, coverage, mutants, DRC, LVS, IR drop and the whole sign-off
  run were not run on the ECO top.
