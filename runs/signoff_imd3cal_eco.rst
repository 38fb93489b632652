Whole sign-off of release 1.1
=============================

Release 1.1 is the released top of release 1.0.1 with the saturation
status joined to it as a functional ECO (``runs/imd3cal_eco.rst``). Its
configuration ``signoff/imd3cal_eco.toml`` includes the top's locked limits
unchanged, names the released top's DEF as the ``[frozen]`` start, takes the
patched RTL as its design and the resynthesized patched top as its
synthesized netlist, and adds three goals of its own.

One ``make signoff THREADS=8`` from a clean clone at commit ``ccbe57e``
rebuilt release 1.0.1 from the RTL (bank ``final.def`` 7096256ed14a, top
``final.def`` 82a0af283274), built the ECO on it (``final.def``
5b7543c380aa), and ran the three whole sign-off runs with ``--record``. It
took 87 minutes and ended with exit 0:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``cal_bank``
     - SIGNOFF PASS, 27 passed
     - +19.6
     - +7.7
   * - ``imd3cal`` (release 1.0.1)
     - SIGNOFF PASS, 29 passed
     - +17.0
     - +2.2
   * - ``imd3cal_eco`` (release 1.1)
     - SIGNOFF PASS, 30 passed
     - +9.6
     - +2.5

The ECO's run judged the patched bench (12 runs, the case replay reading
the patched copy's case folder), its coverage, mutants and gate-level runs,
and proved the routed netlist against the resynthesized patched top
(``equiv``) and against the patched RTL (``rtl``), both with ``scan_en`` and
``test_mode`` at 0. ``frozen`` found no change of ports, pins, pin order,
outline or placement against the released top, and ``levels`` took the
bank's verdict from the bank's run in the same build. The DRC deck ran on
236 of the die's 1,176 windows with no judged marker.

The ECO's own goals, fixed before its first layout run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Figure
     - Limit
   * - ``cells_added``
     - 279
     - at most 862
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 868
     - at most 1,171

The own scripts ran in the same ``make`` on the ECO's layout with the
bank's released layout (``make eco-checks``), and all passed: flat timing
with each level's derates (setup +4.7 ps at SS, hold +6.8 ps at FF),
latency 6 cycles from every bank at 64 lags, scan shift through all nine
chains of the top, idle ratio 12.09% at SS and 9.38% at TT, SLVT 0% in the
top and in the patch, the floorplan check and the four-state run of the
patched RTL and bench. ``make equiv-eco`` proved the final netlist equal to
the patched RTL, and ``make eco-mutants`` killed the two bench survivors on
the patched copy. Beside the top's run, the own scripts of release 1.0.1
passed as in its release run (flat timing +6.4/+7.1 ps, the same latency,
scan, floorplan, equivalence, four-state and mutant answers).

The report's lines of the ECO's run::

   signoff 1.6d: imd3cal_eco (block, asap7); logs in build/signoff/imd3cal_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
           note: cells inside cal_bank are not counted
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 41 s
           note: unread inputs that are listed: 6
   PASS  crossings    8 of 8 items passed, 80 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/scan_in
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 180 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 190 s
           note: timed by the project's Liberty views as given, not flat: cal_bank
   PASS  corners      11 of 11 items passed, 193 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  frozen       5 of 5 items passed, 216 s
   PASS  bench        16 of 16 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 228 s
           note: 12 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       7 of 7 items passed, 282 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
   PASS  equiv        6 of 6 items passed, 284 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   PASS  rtl          6 of 6 items passed, 332 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   PASS  lvs          7 of 7 items passed, 561 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: cal_bank
   PASS  constrained  19 of 19 items passed, 585 s
   PASS  clocks       16 of 16 items passed, 585 s
   PASS  exceptions   3 of 3 items passed, 586 s
   PASS  sdc          21 of 21 items passed, 586 s
   PASS  routing      6 of 6 items passed, 635 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 709 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of cal_bank is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 832 s
   PASS  ir           2 of 2 items passed, 895 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 200 points of power.sources
   PASS  mutants      2 of 2 items passed, 1575 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 21 (all): build/eco/src/rtl/clock_gate.sv:10: u_bank2.u_lane_gate.test_enable stuck at 0 at pin SE of u_bank2.u_lane_gate.u_icg
           note: survivor 28 (all): build/eco/src/rtl/cal_lane.sv:246: u_bank4.g_lane[0].u_lane.cube_lo_i[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 19)
           note: survivor 90 (control): build/eco/src/rtl/bank_gate_control.sv:35: bit 2 of the value after 'hold_count <= hold_count - 5'd1;' inverted in 'hold_count <= 5'(WAKE_HOLD);', in the logic of u_gate_control.hold_count (Yosys's $mux, pin A, bit 2 of 5)
   PASS  drc          3 of 3 items passed, 1868 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
           note: 149779 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_idle_start_ns=734.81 bench_idle_end_ns=3785.8 bench_busy_start_ns=6357.5 bench_busy_end_ns=13814 bench_iteration_cycles=3666 bench_lanes_per_bank=2 synth_cells=40554 die_area_um2=1.1308e+05 core_area_um2=1.1308e+05 cell_area_um2=7629.9 wire_length_um=6.2064e+05 power_mw=114.11 period_ns=0.678 setup_slack_ns=0.009608 hold_slack_ns=0.002475 timed_endpoints=33066 exceptions=22 excepted_endpoints=376 max_delays_ns=5.678 iteration_cycles_beyond_correlation=3154
   SIGNOFF PASS imd3cal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutant check's three survivors are those of release 1.0.1, in files
that the patch leaves as they are. ``make eco-mutants`` kills numbers 21
and 90 with the patched bench (``scan_shift`` and the window checkers),
and number 28 is the change that the bank's proof answers
(``runs/mutants.rst``). The slack check times the banks by their Liberty
views, so the own flat timing above is the one that reads both levels'
wires.
