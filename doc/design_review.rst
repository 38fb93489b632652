Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding below was worked as a concrete case through the plan,
and the plan was changed as its fix says. A second reading of the plan added
findings R2-1 to R2-5, a review of the first full pass through sign-off
added R3-1 to R3-5, and a review of release 1.0 added R4-1 to R4-5. Every
finding has a test or a run that covers it. The last column names it, and
the runs table in ``runs/`` gives its latest result.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With e = y − G·x and every coefficient moved by −R·2^−μ, a true gain
       of 1.0 with G = 0.5 gives R0 > 0, so G moves away and saturates. With
       that sign right, the cubic set still diverges where Re(G) ≤ 0 (paths
       at 90 and 180 degrees).
     - fatal
     - G + rnd(R0·2^−μ0) for the gain and c − rnd(conj(G)·R·2^−μ) for the
       cubic set, with one complex multiplier in the update.
     - Bench run ``test=phase_convergence`` (closed loop at 0, 90 and 180
       degrees, every write checked against the model); model tests
       ``loop_converges_at_*_degrees``, ``wrong_sign_update_diverges`` and
       ``unrotated_update_diverges_off_zero_degrees``.
   * - DR-2
     - With one lane, bank 3's sample 12w+6 needs bank 2's sample 12w+5,
       which arrives a cycle later than bank 0's predecessor through one top
       register, so 11 of every 12 tap-1 terms pair with the wrong sample.
     - serious
     - 2/``LANES`` registers on the bank 5 to bank 0 link, a tap-0 delay of
       2 with two lanes and 3 with one, and the lane's own previous sample for
       the upper half.
     - Model tests ``views_agree_every_residue``, ``views_agree_edge_lags``
       and ``planted_ring_fault_is_caught`` at both lane counts;
       ``make sim-one-lane`` (the bench at one lane, coefficients 9 to 16
       checked through the coefficient writes).
   * - DR-3
     - A one-cycle ``rst_n`` pulse gates a bank off before its pipelined
       reset arrives, freezing it mid-correlation with live valid flags.
     - serious
     - A stretch counter from the synchronized reset holds every gate open,
       the banks' reset asserted, and the controller and writer idle until
       the reset has passed the deepest bank pipeline.
     - Bench run ``test=core_reset_pulse`` (one-cycle pulses in
       mid-correlation, mid-capture and while idle, each followed by a
       checked iteration); ``make four-state``.
   * - DR-4
     - Clearing the enable or asserting ``rst_n`` after write 5 of a burst
       leaves the DAC datapath with a mix of old and new coefficients.
     - serious
     - After the commit the 17 writes complete before the enable clear takes
       effect, and ``coef_last`` marks the 17th so the DAC datapath applies
       only whole sets.
     - Bench run ``test=abort_enable`` (enable cleared before and after the
       commit, ``rst_n`` during a burst), with the bench's DAC model
       applying only on ``coef_last``.
   * - DR-5
     - A SETUP phase in the first cycles after ``presetn`` rises is missed by
       the registered bridge, and the access is lost or hangs.
     - serious
     - ``apb_pready`` low in reset, and a transfer starts on registered
       ``apb_psel`` alone.
     - Bench runs ``test=apb_reset_traffic`` and ``test=core_reset_traffic``
       (an access in the first ``pclk`` cycle after ``presetn`` rises, and
       after ``rst_n`` rises).
   * - DR-6
     - The root-gate enable flop, clocked early, misses setup from a
       leaf-clocked register at the die edge by about 75 ps.
     - serious
     - Root, gates, enable flops and controller at the centre of the spine,
       the wake-up request registered beside the gates, and one more capture
       stage to keep two cycles of lead. No multicycle path (R2-1).
     - Placed and routed setup slack on the enable flops at SS (runs/).
   * - DR-7
     - About 800 signals cross the spine between the west and middle
       columns, more than a 30 um spine carries on M2, M4 and M6.
     - serious
     - Configuration on a narrow addressed bus, a spine of about 45 um, and
       banks S/2 − 8 um wider than tall.
     - Top global route with no overflow; the floorplan check in CI
       (channel widths, spine, die ratio).
   * - DR-8
     - At SS 100 C an SLVT cell leaks about 40 times as much as RVT, so a
       design at the 25% SLVT cap reads an idle-to-full ratio near 25%.
     - serious
     - The ratio is judged at SS 100 C and recorded at TT; RVT by default,
       LVT where timing needs it, SLVT only where nothing else closes.
     - The idle-to-full power script on the routed netlists at SS and TT,
       with the SLVT and LVT shares.
   * - DR-9
     - A gated stage behind the input registers first clocks two cycles after
       both valids rise and takes word 1; a lag search gated off at the end of
       capture cannot finish its decision.
     - serious
     - Stream input registers and the first writer stage on the ungated
       branch with valid enables; the lag search clocked until its decision
       is registered.
     - Bench runs ``test=capture_abandon`` (word 0 of every capture
       checked) and ``test=lag_sweep_apply`` (automatic lag found in the
       same iteration).
   * - DR-10
     - Rounding 32767 to 12 bits gives 2048, which wraps to −2048 and flips
       x and φ in segment 7.
     - minor
     - Rounding saturates to [−2048, 2047], and e saturates to 12 bits.
     - Bench run ``test=segments_fullscale_saturation`` (full-scale peaks);
       model test ``full_scale_saturates_into_segment_seven``.
   * - DR-11
     - ``tap_in`` and ``tap_out`` at the ends of the pin edge fall under the
       observation SRAMs, so their registers cannot sit at the pins.
     - minor
     - Tap pins just inboard of the observation SRAMs; ring hops of about
       50 um.
     - The floorplan check (pin order) and the placed ring paths' slack.
   * - R2-1
     - A two-cycle exception on the hop into the root-gate enable flops lets
       them sample the request while it changes, so one bank can get a short
       clock pulse while static timing and simulation pass.
     - serious
     - No exception on that hop: it is an ordinary one-cycle path, and if
       placed timing fails it, the request register moves to a clock branch of
       intermediate latency.
     - The constraints hold no exception on the enable flops
       (``signoff run --early``, exceptions check); placed setup slack.
   * - R2-2
     - A leaf-clocked coefficient register cannot meet 270 ps of output delay
       counted from the ``clk`` pin.
     - not a fault
     - The port budgets count from the mean clock arrival at the port
       registers, as the chip's clock is balanced to them, so the register
       has 388 ps for clock-to-output and wire. An early branch would break
       the window of port-register arrivals instead.
     - The sign-off port budget and clock checks on the routed top.
   * - R2-3
     - With automatic apply off, each iteration subtracts the same step again
       because the transmitter never sees the new set, so the set integrates
       to saturation before software applies it.
     - serious
     - With automatic apply off, no iteration starts after a commit until
       ``CTRL.APPLY`` has sent the set.
     - Bench run ``test=lag_sweep_apply`` (no iteration before
       ``CTRL.APPLY``); the unit test ``make -C tests/topctl``.
   * - R2-4
     - A one-cycle core reset while every gate is closed reaches the banks'
       pins before their clocks start, so the banks keep their old state.
     - serious
     - The stretch counter also holds the banks' reset asserted until every
       root and inner gate has been open for at least two cycles.
     - Bench run ``test=core_reset_pulse`` (pulse while idle with every
       gate closed, then a checked iteration); the unit test
       ``reset_stretch_tb`` in ``tests/topctl``.
   * - R2-5
     - Starting on registered ``apb_psel`` alone repeats an access that has
       just been answered, and the next access completes without effect.
     - serious
     - The bridge ignores registered ``apb_psel`` in the cycle in which
       ``apb_pready`` is high and in the next cycle, on the immediate error
       path too.
     - Bench run ``test=apb_registers_irq`` (back-to-back transfers with
       ``apb_psel`` held high) and ``test=core_reset_pulse`` (accesses at
       twenty phases around a core reset); the unit test ``apb_bridge_tb``
       in ``tests/topctl``.
   * - R3-1
     - Flat timing is kinder than the bank's own sign-off. The flat run
       loads the top's SDC alone, so the bank's late 1.10 derate on the
       SRAM's setup check is missing inside the banks, and every SRAM input
       keeps 5 ps that it lacks in the bank's own run (worst SRAM setup at
       func SS +132.2 ps flat against +127.2 ps).
     - minor
     - The flat run reads the derates and clock of the bank's SDC of each
       mode, checks the whole-design derates and the clock against the
       top's, and sets the bank's SRAM cell-delay and check derates on each
       bank's own SRAMs. A probe at each bank's worst SRAM paths checks the
       change. Every mode and corner still passes.
     - ``make flat-timing`` (``runs/flat_timing.rst``; probe: check 50 to
       55 ps and slack −5.00 ps in all six banks); ``make
       flat-timing-selftest`` (the check derate raised to 8 fails on slack
       in all six banks, a renamed SRAM cell stops the session).
   * - R3-2
     - The routed-netlist latency check runs at lag 0 only, so a read that
       reaches another bank's lanes through the crossbar's rotation and the
       word adjustment is never timed, and a route one cycle late at some
       lags would pass.
     - minor
     - ``make latency`` runs one iteration at each lag from 0 to 63, pairs
       each read through the rotation with the lane that takes its sample,
       and fails unless every sending bank shows one latency over all lags,
       the same in every bank and at most seven cycles.
     - ``make latency`` (``runs/latency.rst``). Before, lag 0 only, 6 cycles
       in every bank over 6,144 samples. After, 64 lags, 6 cycles from every
       bank at every lag over 391,200 samples. ``make latency-selftest``
       finds the spliced bank 3 at 7 cycles at all 64 lags.
   * - R3-3
     - About 7,300 hold buffers at the top. The routed top carried 6,658
       hold cells (2,489 from the tree stage, 3,946 from the global routes,
       223 from the ECO). 2,793 of them lay on paths that meet the 6 ps hold
       margin at FF and at SS with every hold cell taken off, because the
       repair kept hold slack in hand at ends that already met the margin.
       Most of the rest sat on scan hops between clock branches, where
       235 ps of insertion that the branches do not share gives a clock gap
       of about 30 ps at FF that a hop from QN to SI cannot cover.
     - minor
     - Hold repair only at ends that miss the margin, at every stage of the
       top, and the top's chains stitched clock branch by clock branch. The
       6 ps margin and the port registers' cells stay. The tapped delay
       line and HB delay cells were not needed.
     - ``make hold-classes`` and ``make hold-classes-selftest``
       (``runs/imd3cal_hold.rst``). Hold cells 6,658 before and 1,119
       after, routed top 53,165 cells before and 47,929 after, flow's final
       hold at FF +10.7 ps before and +7.0 ps after.
   * - R3-4
     - A surviving mutant that is not equivalent. A clock gate's test pin
       held at 0 changes no port value in functional mode, but in scan shift
       it stops that gated clock, and the chains behind it do not shift.
     - minor
     - A checker bound to every clock gate cell counts each gate's edges.
       In scan shift every gated clock must pass each ``clk`` edge with its
       own enable low, and while idle it must pass none. In every run no
       gate may pass an edge in functional mode with its enable low.
     - Bench run ``test=scan_shift`` in ``make sim`` (``tb/README.rst``,
       Gated clocks). ``tests/bench/mutants.py --site`` on the seven lines
       that wire a test pin: all seven held at 0 caught by ``scan_shift``
       in both simulator builds, and all seven held at 1 caught by
       ``workload``.
   * - R3-5
     - The README gave the outline of 411.804 × 274.590 um as 113,079 um².
     - minor
     - The product is 113,077 um², now in the README and the runs table.
       The die area is a goal of the locked limits (113,000 to 113,100 um²).
     - The figure ``die_area_um2`` of the top's whole sign-off run
       (``runs/signoff.csv``).
   * - R4-1
     - Ten mutants survive the sign-off bench of release 1.0, which judges
       the top's ports alone. No rule judged a gate's enable outside scan
       shift, so bank 0's lane gate left open through every capture passed
       every run. The bank unit test held the configuration bus still and
       reset the bank only at its start, so a gain or threshold loaded
       without ``cfg_valid`` and a lane's valid pipe without its reset
       passed. Bit 2 of ``cube_lo_i`` held at 0 reaches no port.
     - minor
     - Window checkers bound to every bank and to the top judge each gate's
       enable against its specified window in every cycle of every run. The
       bank unit test drives the configuration bus while ``cfg_valid`` is
       low and cuts a correlation short with a bank reset. The change that
       no port shows is proved equal to the released bank by the
       equivalence tool. The RTL is unchanged.
     - ``make sim`` (``scan_shift`` requires all 7 window checkers),
       ``make -C tests/bank``, ``make mutants`` with its proof and the
       proof's self-test (``runs/mutants.rst``; ``tb/README.rst``,
       Surviving mutants).
   * - R4-2
     - The runs table stopped at the top's grid run with 106 M5.W.3
       markers, before the runs that decided the release.
     - minor
     - Rows for the strapped grid, the chains after the last bank, the
       hold-cell change, both levels' release sign-off, flat timing,
       latency at 64 lags and idle power.
     - ``runs/README.rst``.
   * - R4-3
     - The top's static drop counted the banks' power only when the bank's
       whole run had run first in the same build. Run alone, the top read
       1.01% on VDD with no bank current and nothing said so.
     - minor
     - The top's configuration gives each bank the power of the bank's
       release run as ``power.macro_mw``, with a comment naming that run.
     - ``signoff run signoff/imd3cal.toml --only ir`` in a build with no
       bank run: 1.79% on VDD and 1.56% on VSS, as after the bank's run
       (``runs/imd3cal_grid.rst``).
   * - R4-4
     - The top's hold change removed 5,654 hold cells, yet the idle ratio at
       SS rose from 11.81% to 12.04%, and the records could not say why.
     - minor
     - None in the design. The power of each cell group on the tops before
       and after the change puts the rise in the clock tree of the top's
       ungated branch, built with 142 buffers against 110 on the placement
       that the branch-by-branch stitch gave (+0.21 points). The hold cells
       alone lowered the ratio by 0.03 points. Bounding that branch's leaf
       clusters could recover up to about 0.2 points and was not tried.
     - ``make power-groups`` and ``make power-groups-selftest``
       (``runs/power_groups.rst``).
   * - R4-5
     - The README's DRC row read as if the whole merged GDS were clean,
       while the sign-off command runs the deck on a sample of windows
       (236 of the top's 1,176 and 36 of the bank's 156).
     - minor
     - The README gives the windows that each level's runs covered, and
       four further draws on the released top widen its coverage.
     - ``signoff run signoff/imd3cal.toml --only drc --seed N`` for N = 1
       to 4: no judged marker in any, 514 distinct windows with the release
       run's draw (``runs/drc_coverage.rst``).

Checked and sound
-----------------

The reviews also worked these through and found them sound: the capture
interleave, the crossbar rotation and its +1 rule at lags 0, 1, 11, 12, 13,
37 and 63, the ring with two lanes, the lane widths and accumulator indices,
the lag search's history and counter widths, the iteration tail, the SRAM
read stage, the one-stage rotation, the 190 um crossings, the port budgets
and the 60% split, the IR split between the levels, and the cell estimates
against the sign-off capacity.

Release 1.1
-----------

The plan's section on release 1.1, the saturation status made as a
functional ECO on the released top, was reviewed the same way from the
requirements, the plan and the released specification. These findings
were worked through it, and the plan was changed as each fix says.
The ECO stage and the files that these rows name are in commit
``ccbe57e``. The main line has since taken release 1.1's function into its
sources.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - ECO-1
     - The cells to add cannot come from a full resynthesis. A new synthesis
       renames every cell of the rebuilt update and register units, so the
       difference from the released netlist is thousands of cells, and
       goals taken from it would pass an ECO that placed the whole update
       again.
     - serious
     - The patched top is synthesized only as the reference for
       equivalence. The new logic alone is synthesized as a small patch
       (``eco/saturation_patch.sv``) and joined to the released database by
       register name, and the goals come from its cell count.
     - The ECO record's cells added, moved and rerouted against the goals of
       ``signoff/imd3cal_eco.toml`` (``runs/imd3cal_eco.rst``): 279, 0 and
       868 against at most 862, 0 and 1,171.
   * - ECO-2
     - The shipped netlist must be the one proved. A patch that joins mask
       bit 16 to the decode of index 15 passes a proof of the resynthesized
       netlist, which is never placed.
     - serious
     - The netlist written after the ECO's routing and scan is proved equal
       to the patched RTL with ``scan_en`` and ``test_mode`` at 0, in CI
       and in sign-off.
     - Sign-off's ``equiv`` and ``rtl`` on the ECO's configuration, and
       ``make equiv-eco`` in CI and beside sign-off. The own proof takes two
       steps: the patched RTL against its resynthesis, then that netlist
       against the ECO's final netlist register by register with
       ``scan_en`` and ``test_mode`` at 0; each decides in seconds, and
       ``make equiv-eco-selftest`` finds a netlist with one gate changed
       not equivalent (``runs/imd3cal_eco.rst``). The status part of bench
       run ``saturation`` clips coefficient 16 alone, and a copy of the RTL
       with bit 16 loaded at index 15 fails it.
   * - ECO-3
     - An upsized driver or a legalizer pass moves a released cell or takes
       a filler that no new cell replaced, and the frozen check then fails
       on a step that the plan calls for.
     - serious
     - New cells go into free sites only, no legalizer runs over released
       cells, and released cells keep place and orientation with only a
       change of type allowed. The stage writes the fillers that it takes
       out, and its own comparison with the released DEF holds every
       removed filler to that list.
     - Sign-off's ``frozen`` on the ECO's configuration with ``cells_moved``
       at 0 (passed, ``runs/imd3cal_eco.rst``). The check does not count
       fillers, and a run that named the removed fillers under ``except``
       failed on names that match no change, so the list stays in the
       stage's own report, whose comparison ``make eco-compare-selftest``
       sees failing on a filler left off, and ``signoff/pending`` holds the
       item as a ``tool:`` row.
   * - ECO-4
     - A mask replaced at every commit loses clips. A coefficient that
       hovers at a rail clips at one commit and not at the next, so a
       handler that reads later finds ``SATURATE`` set and the mask empty.
     - serious
     - ``SATURATED`` is W1C, and the masks of all commits since the last
       clear add up.
     - Bench run ``saturation`` (its status part): a clip at one commit, a
       commit without one, then the read. A copy of the RTL whose mask
       replaces ``SATURATED`` fails it.
   * - ECO-5
     - With automatic apply off, software rewrites a clipped coefficient and
       applies it, and the mask still names it.
     - minor
     - None beyond ECO-4, because software clears the bits that it has
       handled. The interface says so.
     - Bench run ``saturation`` (its status part): the same sequence with
       an APB coefficient write between, and the mask unchanged by it.

The review also found sound an enable clear before or at the commit, a
core or APB reset in mid-update, a W1C in the cycle that sets the bit, the
address 0x030, ``ID`` bits 7:4 and ``IRQ_ENABLE`` bit 2. The timing of the
extra load on the saturation comparison was left to the ECO's routed timing.

Release 1.2
-----------

The plan's section on release 1.2, power recovery as a new implementation
of both levels from the RTL, was reviewed the same way before its first
step, and its measures once more after the split of release 1.1's power
(P-6 to P-9). R5-1 comes from the release 1.1 sign-off run. The release
run of release 1.2 is the clean-clone ``make signoff THREADS=8`` at commit
``2d97826`` (``runs/release_1_2_run.rst``); the measures' figures are in
``runs/power_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P-1
     - The bench required exactly 20 gate reports, so with 192 segment gates
       its scan-shift run would end with 212 of 20 at both lane counts, and
       a locked bench cannot be mended.
     - serious
     - Before the lock, the bench counts the gates instead of fixing their
       number. Every gate checker and every ``clock_gate`` wrapper
       announces itself, and each window requires one report from every
       checker and a checker inside every wrapper. The checker is bound to
       every clock-gate cell of the kit.
     - ``make bench-selftest`` (in CI): the run fails with the checker
       unbound, with one checker silent and with a wrapper that holds none,
       and passes with a resized gate. ``make bench-gate-cells`` holds the
       binds to the kit's Liberty. The locked bench's ``scan_shift`` run
       passes at both lane counts with release 1.2's 46 gates (six in each
       bank, ten at the top) at RTL, in the release run's bench check and
       in ``make bench-selftest`` in CI.
   * - P-2
     - A segment gate whose enable is decoded from the segment and the valid
       alone never opens for the clear, which comes one cycle before the
       first valid term, so the segments keep the previous iteration's sums.
     - serious
     - Each segment gate's enable includes the clear.
     - No segment gate is in release 1.2: the segment gating trial, whose
       enables included the clear and the bank's reset, passed the bank
       test and every bench run at both lane counts, ``workload`` among
       them, but was not kept (``runs/power_1_2.rst``, Segment gating).
       The bank's own test reading each segment as zero after a clear was
       not written, since no segment gate remains.
   * - P-3
     - The bank floorplan sized its core from the cell area at 62%, so
       20 um² more cells added a row, the spine fell below 45 um and the
       die left its goal.
     - serious
     - The bank's die is taken as released (129.276 × 114.750 um), and the
       floorplan stops if the utilization leaves 62% ± 1.5 points.
     - The floorplan check and sign-off's goals on the base layouts
       (``runs/base_1_2.rst``): 61.9%, the released die, and a bank layout
       that repeats the released one. On the 1.2 layouts: 61.8% at the
       released die, and the floorplan check and sign-off's goals pass in
       the release run.
   * - P-4
     - A threshold swap that keeps 5 ps of setup in the bank's own view
       gives about −4 ps flat, because the bank's worst path reads about
       10 ps worse in the flat run.
     - serious
     - Each level's swap keeps a setup floor no smaller than its measured
       gap to the flat run, and flat timing is run before a swap is kept.
     - No threshold swap was taken in release 1.2, since the power limits
       are met without it (``runs/power_1_2.rst``). Flat timing on the
       1.2 layouts passes in the release run.
   * - P-5
     - With idle power at about 8.6 mW, the 15% idle ratio fails once the
       sustained power falls below about 57.5 mW, and the plan's only idle
       measure was the threshold swap.
     - minor
     - The idle ratio is checked before each measure is kept, and the
       ungated branch is the first idle measure.
     - The ratio was measured on the routed layouts of each measure
       (``runs/power_1_2.rst``): 14.49% after the bank groups, 15.94%
       after the correlation branch, and 11.75% at SS once the ungated
       branch's two gates were added, which the release run's power check
       holds to 15%.
   * - P-6
     - The readout gated to the update alone leaves ``acc_ready`` unset
       after reset, updates c_0 from a stale sum and c_16 from R_15,
       because the readout takes index 0 before the update steps
       ``acc_sel`` and index 16 two edges after ``acc_sel_q`` returns to 0.
     - serious
     - ``acc_ready`` and ``acc_sel_q`` stay on the bank root. The readout
       gate opens for the two edges after the lanes' busy falls (from the
       lanes' busy as the next edge leaves it) and while ``acc_sel`` or
       ``acc_sel_q`` is not 0, which takes ``acc_out`` one edge later.
     - The bank test reads R_0 with ``acc_sel`` at rest and R_16 after
       ``acc_sel`` returns to 0 in every correlation, at both lane counts,
       and its self test fails a readout enable without its second edge.
       The locked bench's first-set and workload checks pass at both lane
       counts and in the release run.
   * - P-7
     - The pin registers, ``rst_q`` and the inner gates' enable flops
       have no earlier flop to open a gate for them, and a read-path gate
       that closes before the pipelines drain leaves the lane and SRAM
       gates open.
     - serious
     - They stay on the bank root, except the write pin registers, whose
       gate takes ``wr_en | wr_en_q`` from the pins and the bank's reset,
       timed within the input budget (LVT gate, +7.2 ps at SS in the
       bank's run and flat). The read gate's enable flop samples the
       ``rd_valid`` pin, ``rd_valid_q`` and every read pipeline stage, so
       it stays open until they drain, an abort included.
     - The locked bench's ``workload``, ``capture_abandon``,
       ``abort_enable`` and ``core_reset_traffic`` runs, and the bank test
       with a correlation stopped part-way with no reset, after which
       every gate closes and a whole correlation reads out right; its self
       test fails a read gate without its pipeline terms.
   * - P-8
     - Correlation enable terms at APB coefficient writes and in the
       coefficient burst open the branch long after the last bank
       activity, in idle, which the locked bench fails.
     - serious
     - The correlation enable covers the read start, the READ, DRAIN_WAIT
       and UPDATE states and the update's busy, and the core reset, and
       nothing else.
     - ``lag_sweep_apply`` and ``apb_registers_irq`` on the locked bench
       pass at RTL at both lane counts and in the release run.
   * - P-9
     - The segment gates' stated enables leave out the bank's reset, and
       their enable flops sit on two branches.
     - minor
     - In the segment trial every segment enable included ``~rst_n`` and
       the gates were timed enables. No segment gate is in release 1.2.
     - None in release 1.2. The trial passed the bank test and the bench
       at both lane counts; sign-off's slack check was not run on it,
       since its top missed setup (``runs/power_1_2.rst``).
   * - R5-1
     - The top's proof of its routed netlist ended undecided after 532 s
       in a release run and again alone, while other runs decided in
       20 s. No stage of the top's synthesis defines the bank box, so the
       checker left every hint out and searched unguided.
     - serious
     - The proof's driver defines the box in every stage that it gives the
       checker, and refuses a pass reached without the stages.
     - ``make equiv-top`` in CI and in ``make signoff``, and three runs in
       a row beside the base's sign-off run (``runs/equiv_top_hints.rst``);
       ``make equiv-top-selftest`` finds a netlist with one gate changed
       not equivalent.

Release 1.3
-----------

The plan's section on release 1.3, spare cells for metal-only changes in a
new implementation of both levels from the same RTL, was reviewed the same
way before its first step (S-1 to S-8). The release run of release 1.3 is
the clean-clone ``make signoff THREADS=8`` at the release commit
(``runs/release_1_3_run.rst``), and the spare reports are excerpted in
``runs/spares_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-1
     - A spare flop set ``dont_touch`` stops the tree builder, so neither
       level would get a tree.
     - serious
     - Only the spare gates, the buffer and the tie cell (and the tie net)
       are ``dont_touch``. Every spare, flops included, is ``FIXED`` at
       insertion.
     - Both levels built through routing with the spares, and the floorplan
       check on both final spare reports holds every spare's master,
       ``FIXED`` place and ``dont_touch`` state (``make floorplan-check``,
       with unit cases for a ``PLACED`` spare and a ``dont_touch`` flop).
   * - S-2
     - Top groups at grid points inside the centre or APB fence are pushed
       out, and about 130 um of the spine's middle has no group in reach.
     - serious
     - The top's groups are inserted in a stage of their own between
       placement and the tree, once the centre, APB and end fences are
       lifted. The insertion refuses a grid point inside the root fence,
       the only one that remains.
     - The top's spare report on its final database: 32 groups, largest
       shift 0.60 rows, largest distance 22.1 um in the spine
       (``runs/spares_1_3.rst``); unit case for a shift of 3 rows.
   * - S-3
     - Port, repair and tree buffers in the channels and mouths lie 90 um
       or more from any spine group, so the top's report fails on every
       build.
     - serious
     - The rule covers the bank's core and the top's spine. Cells outside
       the spine are listed apart with their class and distance. The report
       also shows 121 logic cells there (update-path registers beside the
       bank pins, up to 67 um away), which the rule does not cover.
     - The top's spare report and its exempt list (``runs/spares_1_3.rst``),
       printed by class in the floorplan check.
   * - S-4
     - A taken flop clocked from the nearest branch never loads during
       capture, and a flop on another branch sees the skew between
       branches.
     - serious
     - The metal-only procedure clocks a taken flop from a leaf net of the
       branch of the registers it works with, behind the same gate and
       enable, and times its new paths at SS and FF before the change is
       kept.
     - Written in the integration notes (Metal-only changes). Not yet used
       on a real change.
   * - S-5
     - A taken flop that keeps its name stays excluded from the scan checks,
       and full scan is lost with no check failing.
     - serious
     - Spare flops are ``SDFHx1``, placed after stitching. The chain checks
       exclude a spare flop only while its output drives nothing, and fail
       on any loaded flop on no chain.
     - ``make scan-bank scan-top`` (44 and 64 idle spare flops counted
       apart) and the floorplan check; ``make scan-selftest`` and the
       floorplan check's layout case fail on a bank with
       ``spare_bank_1_1_flop0`` driving a spare gate.
   * - S-6
     - Cells in the side gaps between each column's two SRAMs lie about
       27 um from the first grid column.
     - minor
     - One group in each side gap, 22 groups a bank.
     - The bank's spare report: largest distance 20.1 um
       (``runs/spares_1_3.rst``).
   * - S-7
     - The utilization band is read at the floorplan, before the spares
       exist.
     - minor
     - The floorplan check adds the spare area from the report.
     - ``make floorplan-check``: 6,032.9 + 37.5 = 6,070.5 um², inside 5,850
       to 6,280 um²; unit case for an area above the band.
   * - S-8
     - The four-state run never sees the spares, and an open spare input
       fails sign-off's structure check.
     - minor
     - No four-state clause for the spares. The procedure keeps every unused
       input of a taken gate on the tie net.
     - Sign-off's structure, equivalence and crossing checks at both
       levels, and ``make equiv-bank equiv-top`` on the final netlists with
       the spares (``runs/release_1_3_run.rst``).

Release 1.4
-----------

The plan's section on release 1.4, a saturating abandon count made as a
metal-only ECO on the release 1.3 top with its spare cells, was reviewed
the same way before its first step (M-1 to M-5). The ECO's record is
``runs/eco_1_4.rst``, and the release run of release 1.4 is the
clean-clone ``make signoff THREADS=8`` at the release commit
(``runs/release_1_4_run.rst``). The ECO stage and the make targets that
these rows name run at commit ``77465cd``. Release 1.5 holds the change in
its sources and no longer builds them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 26 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M-1
     - Cutting the counter's loads from the fanout-19 net "abandon or core
       reset" would load 0x2050 on an abandon at 0xFFFF and 0x2000 on a
       core reset, and would gate ``IRQ_STATUS.ABANDON`` and the controller.
     - serious
     - The all-ones term enters not-abandon at the counter's three pins
       alone (the ``NAND2x2`` and ``AND2x4`` inputs and bit 13's gate). The
       ECO stage finds them by tracing the 16 counter flops' D cones and
       stops unless it finds exactly these three; the interrupt's gate
       keeps the released net.
     - The ECO stage's trace (``make eco``), the own proof of the ECO's
       final netlist against the patched RTL (``make equiv-eco``, with its
       self test on the 1.3 netlist), sign-off's ``equiv`` and ``gatesim``
       checks with ``abandon_saturation``, which resets the core in the
       saturated state, and ``make eco-netlist-sim`` on the ECO netlist.
   * - M-2
     - Bit 4's ``ID`` term is an inverted select on one input of each AND
       term of an ``AO221``. Tied low, those inputs would set bit 4 on every
       read (``CTRL`` at 0 reads 0x10, ``ID`` revision 3).
     - serious
     - Each of the two inputs is joined to the other input of its own AND
       term, and no input goes to a tie-low net or a spare gate's constant
       output. Bit 5 takes the select in an ``OAI21`` beside the saturated
       status, with the status mask from a ``NOR2``.
     - The own proof and sign-off's ``equiv`` and ``structure`` checks on
       the ECO netlist, and the bench's reads of ``ID`` (revision 2) and of
       ``CTRL`` at 0 in every run.
   * - M-3
     - The enable's slack (88.7 ps at SS) may not take two inverting spares
       and their wires, and a small spare gate on the 17- or 19-pin nets
       would be slower still.
     - medium
     - A trial of 16 arrangements on the release 1.3 database and its
       parasitics chose the gates, the groups, the drivers and the input
       order. The chosen one takes the late net with a spare inverter
       beside the counter and drives the three counter pins with the
       group's ``BUFx4f``. No new or resized cell.
     - ``make eco-trial`` (table and paths in ``runs/eco_1_4.rst``): new
       paths +48.6 ps at SS, the top's worst setup unchanged at +9.7 ps;
       sign-off's ``slack`` on the ECO top in both modes at every corner,
       and the flat run across both levels (``make eco-checks``).
   * - M-4
     - A 131,000-cycle test in the sign-off bench runs eight times at gate
       level, and a read in the first cycle after the core reset is refused
       with 0 and proves nothing about the count.
     - medium
     - The run's time was measured first: 1.2 s at RTL and 74 s on the
       synthesized netlist, against 190 s for ``lag_sweep_apply`` there, so
       ``abandon_saturation`` is the twelfth run of the sign-off bench. The
       access in the first cycle after the reset is judged as refused, as
       the interface says, and the first read that the bridge carries out
       must return 0.
     - ``abandon_saturation`` in ``make eco-sim`` and in sign-off's
       ``bench`` and ``gatesim`` checks; ``make eco-netlist-sim`` on the ECO
       netlist and its self test on the 1.3 netlist, which fails on the
       revision and on the count wrapping at abandon 65,536.
   * - M-5
     - A rerouted-nets ceiling from the change's own nets ignores the
       neighbours that incremental routing moves.
     - medium
     - The ceiling of 200 is derived from the trial's counts (61 to 80 nets
       rerouted for 47 to 51 with changed pins) and release 1.1's ratio of
       rerouted to own nets, and was fixed before the first ECO run that
       counts.
     - Sign-off's ``frozen`` check and its ``nets_rerouted`` goal on the
       ECO top (66 rerouted), and ``make eco`` 's own layout comparison,
       which counts the same 66 and fails on any moved, added, removed or
       resized cell or changed supply net (``make eco-compare-selftest``).
