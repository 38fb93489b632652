Own checks on the release 1.1 layout
====================================

Release 1.1 adds the saturation status to the released top as a functional
ECO: the patch's cells are joined to the routed top, placed in free sites,
stitched into the ``clk`` scan chains and routed in place. The bank is not
part of the ECO, and its released layout stands for release 1.1 too.

``make eco-checks`` runs the project's own checks on the ECO top together
with the bank's released layout. Each check is the released make target,
run in a sub-make whose variables point at the ECO's layout, the patched
sources and a folder of its own under ``build/checks_eco``, so the released
checks' folders are never written. The target prints each check's verdict
and fails if any check fails or cannot start.

How it is run
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What the ECO run changes
   * - Flat timing
     - ``flat-timing``
     - netlist and parasitics of the top extracted from the ECO top's
       ``final.def``, with each level's own derates
   * - Latency
     - ``latency``
     - the same netlists, 64 lags
   * - Scan
     - ``scan-top``
     - the ECO top's ``final.odb`` and the chain list that the ECO stage
       writes beside it (``scan_chains.txt``)
   * - Power
     - ``power``
     - the patched testbench (``tb/imd3cal_tb.sv`` and
       ``tb/imd3cal_ref_pkg.sv`` of the patched sources)
   * - Threshold shares
     - ``vt-share``
     - the routed ECO top, and the patch's own synthesized netlist in place
       of the top's synthesized one
   * - Floorplan
     - ``check_floorplan.py`` and ``bumps.py --check``
     - the ECO top's ``final.def`` and ``signoff/imd3cal_eco.toml``
   * - Four-state
     - ``four-state``
     - the patched RTL

The power and four-state runs take the RTL and the testbench from the
patched sources, and stop with ``run make eco-src first`` where the patch or
a released file under ``rtl/`` or ``tb/`` is newer than that copy. They never
apply the patch themselves. You can point the target at another layout with
``ECO_CHECKS_LAYOUT``, at another folder with ``ECO_CHECKS_BUILD`` and run a
subset with ``ECO_CHECKS``. Run it without ``-j``, because the checks take
four threads each (``ECO_CHECKS_THREADS``) and run one after another.

The cell models of the gate-level runs can now be moved with
``CHECKS_CELLS``. Before, a ``CHECKS_CELLS`` on the command line also dropped
the rule that writes them and the list of the own models in
``tests/latency/cells.mk``. ``make -n`` of every released check and self
test prints the same commands as before.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - ECO top ``final.def``
     - 5219f734a8c4
   * - ECO top ``final.odb``
     - 150e5225ba49
   * - ECO chain list ``scan_chains.txt``
     - d53fdfad7bc3
   * - Released top ``final.def``
     - 82a0af283274
   * - Bank ``final.def``
     - 7096256ed14a
   * - Bank LEF
     - 4c7d2c27c1a0

The figures below come from ``make eco-checks`` on these layouts, with the
patched sources that ``make eco-src`` left in ``build/eco/src``.

Results
-------

The release 1.0 figures come from the same target on the released top::

   make eco-checks ECO_CHECKS_LAYOUT=build/imd3cal ECO_CHECKS_CONFIG=signoff/imd3cal.toml \
       ECO_CHECKS_BUILD=build/checks_eco/released ECO_CHECKS='flat-timing latency scan-top vt-share floorplan'

Power and four-state ran there through their released targets, with the
same layout variables and the released sources. These figures equal those
that the released records give for the checks' own extraction. The power
record gives 12.05% at SS with sign-off's parasitics, against 12.04% here.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Release 1.0
     - Release 1.1
   * - Flat timing
     - setup at func SS (ps)
     - +6.4
     - +4.4
   * - Flat timing
     - hold at func FF (ps)
     - +7.1
     - +7.1
   * - Flat timing
     - hold at func SS (ps)
     - +15.1
     - +14.7
   * - Flat timing
     - crossing setup at func SS (ps)
     - +8.0
     - +6.6
   * - Flat timing
     - crossing hold at func FF (ps)
     - +12.8
     - +12.3
   * - Flat timing
     - setup inside a bank at func SS, hold at func FF (ps)
     - +6.4, +7.5
     - +6.4, +7.5
   * - Flat timing
     - setup at shift SS, shift FF (ps)
     - +1,935.7, +2,203.2
     - +1,935.3, +2,203.0
   * - Flat timing
     - SRAM setup with both levels' derates at func SS (ps), probe misses
     - +127.2, 0
     - +127.2, 0
   * - Latency
     - cycles from every bank at 64 lags
     - 6
     - 6
   * - Scan
     - chains shifted clean
     - 9 of 9
     - 9 of 9
   * - Scan
     - top flops in chains 1, 2 and 6
     - 902, 903, 902
     - 912, 913, 919
   * - Scan
     - longest shift path (flops)
     - 5,829
     - 5,845
   * - Power
     - idle and sustained cell power at SS (mW)
     - 8.566, 71.179
     - 8.631, 71.310
   * - Power
     - idle over sustained at SS (limit 15%), at TT
     - 12.04%, 9.32%
     - 12.10%, 9.39%
   * - Threshold shares
     - routed top: cells, LVT, SLVT
     - 47,929, 53.8%, 0.0%
     - 48,432, 53.9%, 0.0%
   * - Threshold shares
     - patch synthesized: cells, LVT, SLVT
     -
     - 431, 13.9%, 0.0%
   * - Floorplan
     - checks passed, bump sources on the grid (VDD, VSS)
     - 130 of 130, 240 and 200
     - 130 of 130, 240 and 200
   * - Four-state
     - result
     - pass, ``ID`` 0x1D3C_0206
     - fail, ``ID`` 0x1D3C_0216

Six checks pass on the ECO layout and the four-state run fails, so
``make eco-checks`` fails::

   eco-checks: verdicts
   flat-timing PASS
   latency PASS
   scan-top PASS
   power PASS
   vt-share PASS
   floorplan PASS
   four-state FAIL (log in build/checks_eco/four-state.log)
   eco-checks: FAIL

The worst setup path at func SS is now in the new logic, from the
controller's state into the ``SATURATED`` register. The released worst
path, inside a bank's accumulator, keeps its +6.4 ps::

   worst setup      4.4 u_controller.state[1]$_DFFE_PP_/QN -> u_registers.saturated[0]$_SDFF_PP0_/D
   worst setup      4.5 u_controller.state[1]$_DFFE_PP_/QN -> u_registers.ack_err$_DFFE_PP_/D
   worst setup      6.4 u_bank5/g_lane[1].u_lane.u_acc.linear_acc_q[1]$_DFFE_PP_/QN -> u_bank5/g_lane[1].u_lane.u_acc.linear_acc_q[35]$_DFFE_PP_/D

The worst crossing, the configuration data into bank 3
(``u_config.cfg_data[23]`` to ``u_bank3/cfg_data_q[23]``), lost 1.4 ps,
and the cause was not traced. The 37 new flops lengthen chains 1, 2 and 6,
and every chain still shifts clean. The idle ratio rose by 0.07 points at
SS and keeps 2.90 points to the limit.

The four-state miss
-------------------

The four-state bench (``tests/four_state/four_state_tb.sv``) expects
release 1.0's ``ID``, with bits 7:4 at 0, and the patch does not change it.
Every control was known after the release, and the ``ID`` read is the
run's only error::

   four_state: ID read 0x1d3c0216, pslverr 0, expected 0x1d3c0206
   four_state: checked to cycle 428
   four_state: 1 errors
   four_state: FAIL

A copy of the bench with the expected bits 7:4 set to 1, run outside the
make target on the same patched RTL, passed with ``ID`` read 0x1D3C_0216.
That copy is not part of the project. The patch must carry this change to the bench, and the
target fails until it does.

Self test
---------

``make eco-checks-selftest`` runs the target on three bad inputs, and passed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Checks run
     - Seen
   * - A layout folder without a layout
     - flat timing, latency, scan, power, floorplan
     - every check failed (``is missing, build the layout first``, or
       ``missing DEF``), target failed
   * - A copy of the patch newer than the patched sources
     - four-state
     - stopped with ``run make eco-src first``, target failed
   * - A copy of the ECO top with bank 3 turned upright
     - floorplan
     - ``top bank u_bank3 in the south row is N, S expected``, target
       failed

The real run above also shows that one failing check fails the target while
the others keep their verdicts.

Not checked
-----------

- The floorplan check's bad inputs and the stage gate's self test, which
  hold the scripts on the released inputs and do not read the ECO layout.
- ``scan-bank``, since the bank is unchanged. ``scan-top`` shifts through
  every bank segment.
- The checks' own self tests on the ECO layout.
- Equivalence, the mutants and sign-off, which are not part of this target.
- The ECO's corner parasitics in ``build/imd3cal_eco/views``. Every check
  uses its own extraction of ``final.def``, as the released figures above do.
- The typical corner in flat timing, as in the released run.
- The new registers' reset values in the four-state run, which samples the
  controls and ``irq`` alone. The clip mask has no reset by design.
