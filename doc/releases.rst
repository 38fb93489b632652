IMD3 calibration engine: release history
========================================

Every release of ``imd3cal`` is one commit, the commit of its recorded
``make signoff``. The main line builds the design as it stands, so you
build a release from its own commit, in a clone of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - Content
   * - 1.5
     - ``d56fa12``
     - the function of 1.4 in the sources, with the wait for
       ``CTRL.APPLY`` kept through a clear of ``CTRL.ENABLE`` and the APB
       answer kept through the core reset, the top built again
   * - 1.4
     - ``77465cd``
     - saturating abandon count and register map revision 2, as a
       metal-only ECO on the routed top of 1.3 with its spare cells
   * - 1.3
     - ``809317e``
     - the function of 1.2 with spare cell groups for metal-only changes,
       both levels built again from the same RTL
   * - 1.2
     - ``2d97826``
     - the function of 1.1 with clock gates for lower sustained power, both
       levels built again from the RTL
   * - 1.1
     - ``ccbe57e``
     - saturation status, as a functional ECO on the routed top of 1.0.1
   * - 1.0.1
     - ``ae2e703``
     - the layouts of 1.0, with every surviving mutant answered
   * - 1.0
     - ``49a29e4``
     - the first release

Building a release
------------------

From an empty build folder, ``make signoff`` took 127 minutes on 8
threads at ``d56fa12``, 107 minutes at ``77465cd``, 64 minutes at
``809317e``, 53 minutes at ``2d97826``, 87 minutes at ``ccbe57e`` and 57
minutes at ``ae2e703``. For release 1.5::

   git clone REPOSITORY imd3cal-1.5
   cd imd3cal-1.5
   git checkout d56fa12
   make THREADS=8
   make signoff THREADS=8

Release 1.4 builds release 1.3 first and then makes its ECO on the 1.3
top (``make eco-release``). Release 1.5 builds both levels from its
sources, as release 1.3 does from ``809317e``, release 1.2 from
``2d97826``, release 1.1 from ``ccbe57e`` and release 1.0.1 from
``ae2e703``, each in a clone of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Release
     - Commit
     - Views that ``make`` builds
   * - 1.5
     - ``d56fa12``
     - ``make handoff``: as for release 1.3, the top built again and the
       bank rebuilt exactly as release 1.3's
   * - 1.4
     - ``77465cd``
     - release 1.3's views of both levels in ``build/cal_bank`` and
       ``build/imd3cal``, and the ECO top's GDS, netlist, parasitics and
       views in ``build/imd3cal_eco``
   * - 1.3
     - ``809317e``
     - ``make handoff``: as for release 1.2, both levels built again, with
       each level's spare report ``spares.rpt`` beside its final database
   * - 1.2
     - ``2d97826``
     - ``make handoff``: the bank under ``build/cal_bank`` and the top
       under ``build/imd3cal``, as for release 1.0.1 below, both levels
       built again
   * - 1.1
     - ``ccbe57e``
     - release 1.0.1's views as below, then release 1.1's top under
       ``build/imd3cal_eco``: ``final.gds``, ``final.v``,
       ``scan_chains.txt``, and in ``views/`` the abstract
       ``imd3cal.lef``, the Liberty views ``imd3cal_{SS,TT,FF}.lib``, the
       parasitics ``imd3cal_{SS,TT,FF}.spef`` and the constraints
       ``imd3cal_{func,shift}.sdc``. The bank's views are release 1.0.1's.
   * - 1.0.1
     - ``ae2e703``
     - ``make handoff``: the bank under ``build/cal_bank`` and the top
       under ``build/imd3cal``, each with ``final.gds``, ``final.v``,
       ``scan_chains.txt`` and in ``views/`` its LEF, its Liberty at SS, TT
       and FF, its SPEF at each corner and its SDC for each mode

Each release rebuilds to the same layouts on 8 threads: release 1.5's top
``final.def`` d0a6b90d9cfe with release 1.3's bank, release 1.3's bank
``final.def`` 924059d45636 and top 2bb3720037da, release 1.2's bank
``final.def`` 0cc02e4318f4 and top cd6151d1ee7a, release 1.0.1's bank
7096256ed14a and top 82a0af283274, and release 1.1's top 5b7543c380aa.
The integration notes list each view.

Release 1.5
-----------

Release 1.5 is commit ``d56fa12``, the commit of its recorded ``make
signoff``. It holds release 1.4's function in the sources and mends two
defects at the ports (the interface description, marks "(1.5)"):

- The controller leaves the wait for ``CTRL.APPLY`` only on ``CTRL.APPLY``
  or the core reset. Up to release 1.4 a clear of ``CTRL.ENABLE`` ended the
  wait, so that after a new enable the engine integrated against a set that
  the DAC datapath had never taken.
- The register unit keeps ``ack`` and the answer words through the core
  reset while the synchronized request is high, and carries out no access
  in reset. Up to release 1.4 a core reset while an answer crossed back
  could complete a read OKAY with data 0, or a write OKAY that the reset
  then cleared. An access crossing the reset now completes with its own
  answer or with ``apb_pslverr`` and data 0. The crossing waivers of the
  sign-off configuration and the constraints' comment state this.
- Release 1.4's patches are applied in the sources: ``ABANDONS``
  saturates at 65,535 and ``ID`` reads revision 2, as in release 1.4. The
  metal-only ECO's stage, configuration and checks stay in the tree as
  they ran at ``77465cd`` and are no longer built.
- The testbench checks both mends in its sign-off runs ``abort_enable`` and
  ``core_reset_pulse``, and the bridge and register unit test sweeps the
  reset across the answer. Each new check fails on the RTL before the mends
  (``tb/README.rst``).

For software, the register map and ``ID`` are those of release 1.4, so
software cannot tell 1.5 from 1.4 by ``ID``. For chip integration (the
integration notes, Release 1.5) the top was built again from the sources
with release 1.3's floorplan, pins, pin order, power grid and port budgets:
every top view is new, with the same abstract and pins, and the bank's
views are those of release 1.3 and 1.4.

One ``make signoff THREADS=8`` from a clean clone at ``d56fa12`` rebuilt
both levels and gave SIGNOFF PASS for the bank (27 checks) and the
top (29 checks), each with ``--record``, with ``signoff/pending``
empty and every own script passing (``runs/release_1_5_run.rst``). The
README gives the release's figures beside release 1.4's.

The release's layouts are bank ``final.def`` 924059d45636 (release 1.3's)
and top d0a6b90d9cfe.

Release 1.4
-----------

Release 1.4 is commit ``77465cd``, the commit of its recorded ``make
signoff``. It makes the abandon count ``ABANDONS`` saturate: the count
stops at 65,535 and holds there until the core reset, and
``IRQ_STATUS.ABANDON`` is still set by every abandon. ``ID`` reads
revision 2 in bits 7:4. It is made as a chip team makes a fix once the base
layers exist, a metal-only ECO on the routed release 1.3 top with the top's
spare cells (``runs/eco_1_4.rst``):

- The release 1.3 RTL, model, bench, constraints and layout scripts are
  unchanged (``git diff 809317e -- rtl model tb tests/cases
  flow/constraints`` is empty), so ``make`` rebuilds release 1.3 exactly.
  The RTL change (two lines of ``cal_registers``), the model change and the
  bench change are patches in ``eco/`` that ``make`` applies to a copy,
  and the patched copy is synthesized only as the reference for
  equivalence.
- The ECO stage traces the counter's D cones to the three pins where
  not-abandon enters them and the read word's cones to the revision's
  pins, takes 19 spare gates in groups ``spare_top_3_0``, ``spare_top_3_1``
  and ``spare_top_4_1`` for the all-ones term, the count's new hold
  condition and the revision, and routes the 48 touched nets. The router
  rerouted 66 nets in all.
- No cell is added, removed, moved or resized, and no spare flop is taken,
  so the clock tree, the chains and every base layer are those of release
  1.3. The ECO top has a sign-off configuration of its own, whose
  ``frozen`` check holds it to the release 1.3 top.
- The bench gains the run ``abandon_saturation``, which drives 65,547
  abandons, and the project's own proof holds the ECO's netlist to the
  patched RTL.

For software, ``ABANDONS`` no longer wraps, and ``ID`` reads revision 2,
by which you tell release 1.4 from 1.3 (the interface description,
Abandon count (1.4)). For chip integration (the integration notes, Release
1.4) the top's GDS, netlist, parasitics and timing views are new and every
other view is release 1.3's: the abstract, the pins, the pin order, the
outline, the obstructions, both SDC files, the chains and the six banks.
Only M1 to M7 and V1 to V6 of the top changed.

One ``make signoff THREADS=8`` from a clean clone at ``77465cd`` rebuilt
release 1.3 and the ECO and gave SIGNOFF PASS for the bank (26 checks),
the release 1.3 top (28 checks) and the ECO top (30 checks), each with
``--record``, with ``signoff/pending`` empty and every own script passing
(``runs/release_1_4_run.rst``). The README gives the release's figures
beside release 1.3's.

The release's layouts are bank ``final.def`` 924059d45636, release 1.3 top
2bb3720037da and ECO top 97e5526dfd9f.

Release 1.3
-----------

Release 1.3 is commit ``809317e``, the commit of its recorded ``make
signoff``. It adds groups of spare cells to both levels, so that a fault
found once the chip's base layers are made can be fixed in the metal
alone (the specification, Spare cells). The RTL is that of release 1.2
(``git diff 2d97826 -- rtl`` is empty), and both levels are built again
from it with release 1.2's pins, pin order, outline, bank size, power grid
and port budgets.

- Each group holds 16 cells in two rows: two scan flops, two NAND2, two
  NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, three inverters, a ``BUFx4f``
  and the tie cell that holds every spare input low.
- The bank has 22 groups (a 4 × 5 grid over the lane area and one in each
  side gap), inserted after scan stitching. The top has 32 in two rows
  along the spine, inserted once the placement fences other than the
  clock root's are lifted, before the tree.
- The spare report of each level's final database, the floorplan check and
  the scan checks hold the groups, their reach (25 um), their masters and
  places, and fail on a loaded flop that is on no chain
  (``runs/spares_1_3.rst``).

For software nothing changes, and ``ID`` still reads revision 1. For chip
integration (the integration notes, Release 1.3) every view of both levels
is new, but the pins, pin order, outline, obstructions, power grid and SDC
files are those of release 1.2, and the chains keep their lengths. The
clock arrivals at the top's port registers moved (``clk`` about 16 ps
earlier at SS). The integration notes give the metal-only procedure
(Metal-only changes), which has not yet been used on a real change.

One ``make signoff THREADS=8`` from a clean clone at ``809317e`` rebuilt
both levels and gave SIGNOFF PASS for the bank (27 checks) and the top (29
checks), each with ``--record``, with ``signoff/pending`` empty and every
own script passing (``runs/release_1_3_run.rst``). The README gives the
release's figures beside release 1.2's. They are repeated here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release 1.3
   * - Setup at SS, bank and top
     - slack ≥ 0
     - +10.4, +10.1 ps
   * - Hold at FF, bank and top
     - slack ≥ 0
     - +8.6, +1.6 ps
   * - Flat setup and hold across both levels
     - slack ≥ 0
     - +7.3, +6.6 ps
   * - Observation read latency
     - ≤ 7 cycles, equal in every bank
     - 6 cycles at 64 lags
   * - Sustained and idle standard-cell power at SS, ratio
     - ≤ 64.16 mW, ≤ 8.621 mW, ≤ 15%
     - 51.649, 5.872 mW, 11.369%
   * - Sustained and idle power at TT, ratio
     - recorded
     - 61.829, 4.631 mW, 7.490%
   * - Spares' leakage at SS and TT, whole block
     - recorded
     - 16.1, 1.8 uW
   * - Sign-off power on the workload at TT, bank and top
     - recorded
     - 14.263, 98.764 mW
   * - Static IR drop, VDD and VSS, bank and top
     - 1.0%, 2.0%
     - 0.29%, 0.17% and 1.62%, 1.39%
   * - SLVT share, bank and top
     - ≤ 25% each
     - 0%, 0%
   * - Spare groups, largest distance, largest shift
     - 22 and 28 to 32, ≤ 25 um, ≤ 2 rows
     - 22 and 32, 20.1 and 22.1 um, 0.56 and 0.60 rows
   * - Cells (6 banks + top), spares included
     - about 320,000
     - 310,332 (6 × 43,450 + 49,632)
   * - Bank's scan-inserted cell area with the spares
     - 5,850 to 6,280 um²
     - 6,070.5 um²
   * - Iteration length at two lanes, word 0 to the next word 0 with both
       valids held high and automatic apply on
     - 3,666 cycles
     - 3,666

The release's layouts are bank ``final.def`` 924059d45636 and top
2bb3720037da.

Release 1.2
-----------

Release 1.2 is commit ``2d97826``, the commit of its recorded ``make
signoff``. It lowers the engine's sustained standard-cell power by clock
gates and keeps release 1.1's function, register map, reset values and
timing at every port (``runs/power_1_2.rst``). Both levels are built again
from the RTL, and the pins, pin order, outline, bank size, power grid and
port budgets of release 1.1 are kept.

- In each bank, the configuration, readout and read path registers and the
  write pin registers each have a gate that opens only in their phase of
  an iteration and in the bank's reset.
- At the top, the correlation branch runs from the read start to the end
  of the update only, and the register storage and the capture writer's
  stages have gates of their own.
- Every new gate is a ``clock_gate`` wrapper, opened by ``test_enable`` in
  scan shift, with the core reset in its enable, and sign-off times every
  gating check in both modes with no new timing exception.

For software nothing changes, and ``ID`` still reads revision 1. For chip
integration (the integration notes, Release 1.2) every view of both
levels is new, but the pins, pin order, outline, power grid and SDC files
are those of release 1.1. The scan chains have new lengths.

One ``make signoff THREADS=8`` from a clean clone at ``2d97826`` rebuilt
both levels and gave SIGNOFF PASS for the bank (27 checks) and the top (29
checks), each with ``--record``, with ``signoff/pending`` empty and every
own script passing (``runs/release_1_2_run.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - Setup at SS, bank and top
     - slack ≥ 0
     - +19.6, +9.6 ps (a)
     - +7.5, +12.2 ps (b)
   * - Hold at FF, bank and top
     - slack ≥ 0
     - +7.7, +2.5 ps (a)
     - +8.6, +3.9 ps (b)
   * - Flat setup and hold across both levels
     - slack ≥ 0
     - +4.7, +6.8 ps (a)
     - +7.2, +6.2 ps (b)
   * - Observation read latency
     - ≤ 7 cycles, equal in every bank
     - 6 cycles at 64 lags (a)
     - 6 cycles at 64 lags (b)
   * - Sustained standard-cell power at SS
     - release 1.2: ≤ 64.16 mW
     - 71.286 mW (c)
     - 51.121 mW (b)
   * - Idle standard-cell power at SS
     - release 1.2: ≤ 8.621 mW
     - 8.621 mW (c)
     - 6.006 mW (b)
   * - Idle over sustained at SS
     - ≤ 15%
     - 12.094% (c)
     - 11.748% (b)
   * - Sustained and idle power at TT, ratio
     - recorded
     - 86.615, 8.126 mW, 9.382% (c)
     - 61.272, 4.890 mW, 7.980% (b)
   * - Sign-off power on the workload at TT, bank and top, SRAMs included
     - recorded
     - 15.656, 114.111 mW (a)
     - 14.187, 98.531 mW (b)
   * - Static IR drop at the top, VDD and VSS
     - 2.0%
     - 1.79%, 1.56% (a)
     - 1.61%, 1.39% (b)
   * - SLVT share, bank and top
     - ≤ 25% each
     - 0%, 0% (a)
     - 0%, 0% (b)
   * - Cells (6 banks + top)
     - about 320,000
     - 310,639 of release 1.0.1 (6 × 43,785 + 47,929) and the ECO's 279
       (a)
     - 307,751 (6 × 43,109 + 49,097) (b)
   * - Bank utilization at the floorplan
     - 62% ± 1.5 points
     - 61.9% (a)
     - 61.8% (b)
   * - Iteration length at two lanes, word 0 to the next word 0 with both
       valids held high and automatic apply on
     - 3,666 cycles
     - 3,666 (a)
     - 3,666 (b)

Runs: (a) release 1.1's sign-off run at ``ccbe57e``
(``runs/signoff_imd3cal_eco.rst``), (b) release 1.2's sign-off run at
``2d97826`` (``runs/release_1_2_run.rst``), (c) ``make power-split`` on
release 1.1's layouts with the scripts of the main line
(``runs/power_split.rst``), the baseline of release 1.2's limits.

The testbench of commit ``f47ac1a`` and the case files were locked for
release 1.2: ``tb/bench.mk``, ``tb/gated_clock_check.sv``,
``tb/imd3cal_ref_pkg.sv``, ``tb/imd3cal_tb.sv``, ``tb/models/`` and
``tests/cases/``. The file list ``tb/imd3cal_tb.f`` is not locked, because
it lists the RTL, but its bench and model lines stay as they are. The
sign-off check ``lock`` compares these files and the locked limits in
``signoff/`` with the specification's copies. Checks of the new logic are
in the bank's own test (``tests/bank``) and in ``tests/``.

Release 1.1
-----------

Release 1.1 is commit ``ccbe57e``, the commit of its recorded ``make
signoff``. It makes coefficient clipping visible to software, as a
functional ECO on the routed top of release 1.0.1
(``runs/imd3cal_eco.rst``).

For software (the interface description):

- ``SATURATED`` at 0x030 (W1C, reset 0) gathers, bit k for coefficient k,
  every coefficient whose I or Q part was clipped at a commit since
  software last cleared the bit.
- ``IRQ_STATUS`` bit 2 ``SATURATE`` is set at a commit that clipped any
  part, and ``IRQ_ENABLE`` bit 2 routes it to ``irq``.
- ``ID`` bits 7:4 read 1, the register map's revision (0 in release 1.0).
- Every other register, its reset value and its timing are those of
  release 1.0.1. An access to 0x030 is no longer refused.

For chip integration (the integration notes, Release 1.1):

- The bank is not touched, and its GDS, views and sign-off stand.
- The top keeps its outline, pins, pin order, power grid and abstract LEF,
  and no released cell moved. Its GDS, netlist, parasitics and Liberty
  views change: 279 cells were added in free sites and 868 nets routed
  again, and the Liberty arcs move by up to 2.2 ps on functional ports and
  13.8 ps on ``scan_out``. The views read back at the port budgets within
  2.47 ps.
- 37 scan flops join the ``clk`` chains 1, 2, 5 and 6, which now hold 907
  to 915 top flops. Test patterns must follow the 1.1 chain list.
- At commit ``ccbe57e``, ``make`` builds the views of both releases, those
  of 1.1 under ``build/imd3cal_eco`` (Building a release, above).

Release 1.1 was signed off beside release 1.0.1. One ``make signoff
THREADS=8`` from a clean clone at commit ``ccbe57e`` rebuilt both levels of
release 1.0.1 from the RTL, built the release 1.1 ECO on its routed top, and
gave SIGNOFF PASS for the bank (27 checks), for the released top (29) and
for the ECO's configuration (30), each with ``--record``
(``runs/signoff_imd3cal_eco.rst``; ``runs/signoff.csv``). The project's own
scripts in the same make passed on both tops: flat timing, latency across
64 lags, idle power ratio, threshold shares, scan shift, the floorplan
check, equivalence, the four-state run and the answers to the surviving
mutants. At that commit ``signoff/pending`` held one ``tool:`` row: the
sign-off command's frozen check does not count fillers and fails a list of
them, so the 1,389 fillers that the ECO's cells replaced were held to the
stage's list by its own comparison (``eco_changes.rpt``) instead. The row
left the main line with the ECO stage. The same run repeated release
1.0.1's layouts and figures (Release 1.0.1, below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, release run
     - Release 1.0.1
     - Release 1.1
   * - Setup at SS, hold at FF (sign-off)
     - +17.0 ps, +2.2 ps
     - +9.6 ps, +2.5 ps
   * - Flat setup and hold across both levels
     - +6.4 ps, +7.1 ps
     - +4.7 ps, +6.8 ps
   * - Cells added, moved, nets routed again (goals 862, 0, 1,171)
     -
     - 279, 0, 868
   * - Idle ratio at SS (TT)
     - 12.04% (9.32%)
     - 12.09% (9.38%)
   * - Observation read latency at 64 lags
     - 6 cycles
     - 6 cycles
   * - Static IR drop at the top
     - 1.79%
     - 1.79%

At that commit, the ECO's configuration ``signoff/imd3cal_eco.toml``
includes the top's locked limits unchanged and sets its own goals, fixed
before the first ECO run, and the project's own proof of the ECO's final
netlist runs in two steps, through the resynthesized patched top (``make
equiv-eco``). The ECO stage has since left the main line.

Open items at release 1.1, none of which failed a check:

- Mutants that survive the sign-off bench, whose runs judge the top's ports
  alone, at both levels: three at the top and seven in the bank. Each is
  answered by an own run or a proof (``tb/README.rst``, Surviving mutants;
  ``runs/mutants.rst``). One mutant that the sign-off check set aside, an
  SRAM read in every cycle, has no answer, since nothing judges an SRAM's
  chip enable.
- The DRC deck ran on 44% of the top's windows and 23% of the bank's, never
  on the whole GDS in one run (``runs/drc_coverage.rst``).
- The top's drop takes each bank's power from the configuration, which must
  be taken again from the bank's run whenever the bank changes.
- The hand-off views give nominal delay arcs (the integration notes).
- The ungated branch's clock tree costs about 0.2 points of idle ratio
  (``runs/power_groups.rst``). Bounding its leaf clusters was not tried.

Release 1.0.1
-------------

Release 1.0.1 is commit ``ae2e703``, the commit of its recorded ``make
signoff`` (``runs/signoff_imd3cal.rst``, Release 1.0.1 run). Its RTL,
constraints, flow and layouts are those of release 1.0, and ``make
handoff`` writes the same views. What changed since 1.0:

- Each mutant that survives the sign-off bench is answered. Window checkers
  judge every clock gate's enable against its specified window in every
  bench run, the bank unit test drives the configuration bus without its
  valid and resets a bank in mid-correlation, and the one change that no
  port shows is proved equal to the released bank (``make mutants``, in CI
  and in ``make signoff``).
- The top's drop analysis takes the banks' power from its configuration,
  so it no longer depends on the order of the runs.
- The idle ratio's rise after the hold change is traced to the ungated
  branch's clock tree (``make power-groups``).
- Four more DRC draws on the top, the runs table brought up to the release,
  and review rows R4-1 to R4-5.

Software and chip integration see no change, because the views are those
of release 1.0.

The table gives release 1.0.1's figures from its own release run at commit
``ae2e703``, which the run at ``ccbe57e`` repeated with the same layouts
and figures.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Target
     - Limit
     - Measured
     - Run
   * - Core clock, setup at SS (bank, top)
     - 678 ps, slack ≥ 0
     - +19.6 ps, +17.0 ps
     - release run, sign-off of both levels
   * - Hold at FF (bank, top)
     - ≥ 0
     - +7.7 ps, +2.2 ps (top: an input at its budget's minimum delay)
     - release run
   * - Flat setup and hold across both levels, SS and FF, both modes, each
       level's own derates
     - slack ≥ 0, 6 ps of hold kept
     - setup +6.4 ps, hold +7.1 ps (+10.4, +6.8 ps on sign-off's extraction)
     - release run, ``make flat-timing``; ``runs/flat_timing.rst`` (the
       second pair at commit ``f7fc410``)
   * - Observation read latency
     - ≤ 7 cycles, equal in every bank
     - 6 cycles from all six banks at all 64 lags
     - release run, ``make latency``; ``runs/latency.rst``
   * - Idle-to-full standard-cell power at SS 100 C
     - ≤ 15%
     - 12.04% (TT 9.32%)
     - release run, ``make power``; ``runs/power.rst``
   * - SLVT share of cells (bank, top)
     - ≤ 25% each
     - 0%, 0% (LVT 48.6%, 53.8%)
     - release run, ``make vt-share``; ``runs/vt_share.rst``
   * - Iteration length beyond the correlation
     - ≤ 3,172 cycles
     - 3,154 (3,666 − 512)
     - release run, sign-off bench ``test=workload``
   * - Lanes per bank
     - 1 to 2
     - 2
     - release run, sign-off bench
   * - Cells (6 banks + top)
     - about 320,000
     - 310,639 (6 × 43,785 + 47,929)
     - release run, final netlists (``runs/vt_share.rst``)
   * - Bank utilization at the floorplan
     - 62%
     - 61.9%
     - ``runs/cal_bank_place.rst``
   * - Channels between banks
     - ≤ 12 um
     - 11.988 um
     - release run, ``make floorplan-check``
   * - Die outline
     - 3:2, 113,000 to 113,100 um²
     - 411.804 × 274.590 um (1.4997), 113,077 um²
     - release run, sign-off goals
   * - Static IR drop (bank, top)
     - 1.0%, 2.0%
     - 0.30%, 1.79%
     - release run, sign-off ir
   * - DRC of the merged GDS (bank, top)
     - no class beyond a stock block's
     - no judged marker at either level, in sampled windows: the bank's 36
       of 156, and 514 of the top's 1,176 over five draws
     - release run, sign-off drc, and four ``--only drc --seed N`` runs;
       ``runs/drc_coverage.rst``
   * - Hold cells at the top
     - as few as the paths need
     - 1,119 (6,658 before)
     - ``runs/imd3cal_hold.rst``

Release 1.0
-----------

Release 1.0 is commit ``49a29e4``, the commit of its recorded ``make
signoff``. ``make handoff`` writes its views (the integration notes list
each with its target and path):

- merged GDS of the top with its six banks, and the bank's GDS;
- LEF of both levels;
- Liberty of both levels at SS, TT and FF;
- final netlists of both levels;
- SPEF of both levels for each extraction corner;
- SDC of both levels for the functional and the shift mode.

The views were read back into a wrapper and timed at the port budgets;
every port group agreed with the routed top within 2.47 ps
(``runs/handoff_readback.rst``).

RTL freeze
----------

The RTL is frozen at commit ``543dfc3`` ("Carry the streams to the spine's
centre in a register stage of their own"). From then on an RTL change needs
a reason from a report, a review or a failing test, written in its commit
message.

The outline that follows from the banks at 62% utilization, a 45 um spine
and 12 um channels is a die of 411.804 × 274.590 um (113,077 um², ratio
1.4997), with banks of 129.276 × 114.750 um, a spine of 45.09 um and
channels of 11.988 um.
