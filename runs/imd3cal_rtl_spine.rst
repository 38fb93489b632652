Stream transport stage on the spine
===================================

The stream input registers now hand their words to a second register stage
before any logic sees them. The input registers stay right behind their pins
(``tx_`` at the west end, ``obs_`` at the east end) with their valid enables.
The transport registers take an unconditional copy of them, so the crossing
from an end to the centre is a cycle of wire and buffers alone. The capture
start, abandon and finish decisions, the writer's valid enables, the wake-up
requests and the lag search's inputs are all taken from the transport copies.

Cause
-----

With the input registers fenced at the ends of the spine, placement lost
88 ps, because valid and data crossed about 200 um in the same cycle as the
controller's start decision and the write pipeline's enables. The trial
synthesis showed it as paths from ``u_writer.tx_valid_q`` and
``u_writer.obs_valid_q`` into ``u_controller.state``, ``u_gate_control.wake``
and the ``s1_`` registers of the writer.

The coefficient port's end-of-burst flag ``sent`` was formed from the pin
registers at the west end and ran back to the controller in the same way.

Fix
---

- ``capture_writer`` gains ``tx_valid_spine``, ``tx_data_spine``,
  ``obs_valid_spine`` and ``obs_data_spine``. The valids are reset and the
  data copies have no enable, so their D input is a plain wire from the input
  register.
- ``coef_port`` takes ``sent`` from a two-stage delay of the select stage's
  ``pick_last`` instead of from ``coef_valid`` and ``coef_last``. It rises two
  cycles after ``coef_last`` leaves the pins, one cycle later than before,
  which keeps word 0 on the pair presented in the cycle after ``coef_last``.
- The iteration is one cycle longer. Word 0 to word 0 is
  3,072 + 1,024/``LANES`` + 82 cycles, against the limit of
  3,072 + 1,024/``LANES`` + 100.
- ``lms_update`` selected ``base_i`` and ``base_q`` with a part-select that
  reached past ``coef_in`` for a stage index above 16. It now selects with an
  index compare and gives 0 there. No coefficient is written for such an
  index, so the outputs are unchanged.

Registers for placement
-----------------------

These are the instance names in the trial synthesis netlist. Note that the
other ``u_coef_port`` registers (``pick_*``, ``index``, ``running``,
``last_after``, ``sent``) read the register file and talk to the controller,
so they belong at the centre.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Flops
     - Place
   * - transmit input
     - ``u_writer.tx_valid_q$_SDFF_PP0_``, ``u_writer.tx_data_q[*]$_DFFE_PP_``
     - 65
     - west end
   * - observation input
     - ``u_writer.obs_valid_q$_SDFF_PP0_``, ``u_writer.obs_data_q[*]$_DFFE_PP_``
     - 65
     - east end
   * - coefficient port
     - ``u_coef_port.coef_valid$_DFF_P_``, ``u_coef_port.coef_last$_DFF_P_``,
       ``u_coef_port.coef_addr[*]$_DFF_P_``, ``u_coef_port.coef_data[*]$_DFF_P_``
     - 39
     - west end
   * - transmit transport
     - ``u_writer.tx_valid_spine$_SDFF_PP0_``, ``u_writer.tx_data_spine[*]$_DFF_P_``
     - 65
     - centre
   * - observation transport
     - ``u_writer.obs_valid_spine$_SDFF_PP0_``, ``u_writer.obs_data_spine[*]$_DFF_P_``
     - 65
     - centre

Trial synthesis
---------------

``make top-synth`` with the bank's SS view, before (the netlist of the last
placement) and after this change. The endpoints were listed in the layout
tool's timing engine on the synthesized netlist, with ideal clocks and the
functional SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 39,363
     - 39,412
   * - flops
     - 7,182
     - 7,314
   * - estimated slack (ps)
     - 5
     - 4
   * - endpoints of the transmit input registers
     - 19 groups, controller, gates and writer
     - ``tx_data_q``, ``tx_valid_spine``, ``tx_data_spine``
   * - worst slack from the input registers (ps)
     - 166.9
     - 492.9
   * - endpoints of the coefficient port's pin registers
     - the ports and ``u_coef_port.sent``
     - the ports only

The after listing::

   ends: tx_input     65 registers,  129 paths, worst slack 492.9 ps, to u_writer.tx_data_q u_writer.tx_valid_spine u_writer.tx_data_spine
   ends: obs_input    65 registers,  129 paths, worst slack 492.9 ps, to u_writer.obs_data_q u_writer.obs_valid_spine u_writer.obs_data_spine
   ends: coef_pins    39 registers,   39 paths, worst slack 294.6 ps, to coef_addr coef_data coef_last coef_valid

The ``tx_data_q`` endpoint is the register's own hold loop. The port-to-input
paths were not changed. The estimate gives them 92.2 ps (``tx_valid``) and
92.9 ps (``obs_valid``) of slack.

Broadcast reach
---------------

The buses that leave the centre for every bank were measured on the last
placed top (``3_place.odb``), whose broadcast registers this change leaves as
they were. The length is the Manhattan distance from the launching register
to the farthest bank pin. The slack is at placement with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Bus
     - Farthest (um)
     - Worst slack (ps)
   * - ``wr_en``
     - 203.0
     - 139.0
   * - ``wr_addr``
     - 289.4
     - 63.7
   * - ``wr_ref``
     - 282.4
     - 51.7
   * - ``wr_obs``
     - 273.3
     - 57.0
   * - ``rd_valid``, ``rd_clear``
     - 291.0
     - 75.3
   * - ``rd_ref_addr``, ``rd_obs_addr``, ``rd_rot``
     - 297.0
     - 50.3
   * - ``cfg_valid``, ``cfg_addr``
     - 268.8
     - 65.1
   * - ``cfg_data``
     - 294.0
     - 38.3
   * - ``acc_sel``
     - 316.0
     - 62.0

Every bus fits in one cycle from the centre. ``rd_half`` is constant with two
lanes and has no path. The root-gate request is registered beside the gates
and only the gated clocks reach the banks.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make -C tests/topctl``
     - all 8 cases pass, word 0 to word 0 3,666 cycles with two lanes and
       4,178 with one (82 beyond capture and reads), every first write two
       bank clock edges after the clock started
   * - ``make -C tests/topdp``
     - all 4 benches pass, also from random register values, and reject a
       wrong value
   * - ``make four-state``
     - PASS, checked to cycle 428
   * - ``make four-state-selftest``
     - PASS, the unreset register was found
   * - ``make sim``
     - 9 of 11 runs pass, ``iteration_cycles`` 3,666 against 3,684
   * - ``make top-synth``
     - as above

The smoke case ``smoke-2-17`` was also run on a copy of the RTL with
``sent`` one cycle early, so that word 0 is the pair presented with
``coef_last``. It failed with 47 errors, the first being
``set 1: coefficient 0 is 0x34477fff, expected 0x341b7fff``.

What failed or was not run
--------------------------

- ``core_reset_traffic`` and ``abort_enable`` fail with
  ``coefficient write 9 at cycle 21662, 1 cycles after the third rising clk edge after rst_n fell``.
  The committed RTL fails both in the same way, one cycle earlier
  (cycle 21661), so this change did not cause it. The core reset reaches the
  coefficient port through the registered ``run_rst_n`` of ``reset_control``,
  so the pin registers clear at the fourth edge, while the interface has the
  port idle from the third. This is an RTL fault and stays open.
- The transport data registers have no enable, so their 128 flops are clocked
  on the ungated branch in idle. The idle power has not been measured again.
- ``make sim-one-lane``, the equivalence runs, placement with the new
  registers fenced, and sign-off were not run.
