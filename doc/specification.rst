IMD3 calibration engine: specification
======================================

The engine calibrates third-order intermodulation in one transmit channel of a
direct-RF transceiver. It captures 3,072 words of the transmit reference and
of the observation receiver's output, two complex samples a word, into six
SRAM banks. The correlator lanes then read the banks in parallel, form the
linear error against the observation at the programmed lag, and accumulate
its correlation with a regenerated cubic reference in eight amplitude
segments and two memory taps. An LMS update sums the lanes into 17 complex
coefficients and writes them to the DAC datapath. Between bursts the engine
idles with its partitions' clocks stopped at the root.

What software and the neighbouring blocks see at the ports and registers is
given in the interface description. This document gives the arithmetic, the
partition and its ports, the pipeline, clocking, floorplan and budgets.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Content
   * - 1.0
     - the engine as described here, without the items marked (1.1), and
       with an abandon count that wraps at 2^16
   * - 1.1
     - saturation status: the clip mask of every committed set, the
       ``SATURATED`` register, ``IRQ_STATUS.SATURATE`` with its enable, and
       revision 1 in ``ID`` bits 7:4
   * - 1.2
     - the function of 1.1, implemented again from the sources for lower
       sustained power
   * - 1.3
     - the function of 1.2, implemented again with spare cells for
       metal-only changes (Spare cells)
   * - 1.4
     - ``ABANDONS`` held at 65,535 instead of wrapping, and revision 2 in
       ``ID`` bits 7:4, made as a metal-only change of release 1.3's top
   * - 1.5
     - the function of 1.4 with two mends at the ports (the wait for
       ``CTRL.APPLY`` kept through a clear of ``CTRL.ENABLE``, and the APB
       answer kept through the core reset), the top implemented again from
       the sources

Release 1.1 changes only the top's update and register units. The bank
partition, its views and the top's ports are those of release 1.0. Release
1.1 was made as a functional ECO on the released top (commit ``ccbe57e``).
Its function is now part of the sources themselves, and both levels are
implemented again from them for release 1.2, which keeps release 1.1's
function and register map exactly and lowers the sustained power.

Release 1.2 holds standard-cell power, SRAMs apart, to the limits below at
SS 0.63 V 100 C. They are measured as the idle ratio is (Clock gating and
idle power), and release 1.1's figures were measured in the same way on its
own layouts. The power check fails when a limit is missed.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release 1.1
     - Release 1.2 limit
   * - Sustained standard-cell power
     - 71.286 mW
     - at most 64.16 mW (90% of release 1.1's)
   * - Idle standard-cell power
     - 8.621 mW
     - at most 8.621 mW
   * - Idle over sustained
     - 12.094%
     - at most 15%

Release 1.3 keeps release 1.2's function, register map (``ID``
unchanged), pins, pin order, outline, bank size and power grid, and every
limit, the power limits above included. It adds the spare cells (Spare
cells), and both levels are implemented again from the same RTL.

Release 1.4 changes two terms of the top's register unit and nothing else
of the function, the register map or the ports. The increment enable of
the 16-bit ``ABANDONS`` counter becomes ``abandon && abandons != 16'hFFFF``,
so the count stops at 65,535 and holds there until the core reset clears
it, while every abandon still sets ``IRQ_STATUS.ABANDON``. The revision
word in ``ID`` bits 7:4 becomes 2 (0x20 for 0x10). The change is made in
the metal layers of release 1.3's routed top with the top's spare cells,
so no cell is added, removed, moved or resized, and the bank is release
1.3's. The RTL of 1.4 is release 1.3's with these two terms changed. The
testbench run ``abandon_saturation`` covers the change: it drives 65,547
abandoned captures and reads the count at 65,534, at 65,535 and after
each later abandon, with ``ABANDON`` cleared and set again each time, and
then reads the count as 0 after a core reset (Top-level testbench, Abandon
count at its top). The other runs read revision 2 in ``ID``.

Release 1.5 holds release 1.4's function in the sources and mends two
defects at the ports. The controller leaves the wait for ``CTRL.APPLY``
only on ``CTRL.APPLY`` or the core reset, so a clear of ``CTRL.ENABLE``
keeps the committed set pending. The register unit keeps ``ack`` and the
answer words through the core reset while the synchronized request is
high, and carries out no access in reset, so the bridge takes either an
access's own answer or refuses it with ``apb_pslverr`` and data 0. The
register map, ``ID``, the ports, the pins and the pin order are those of
release 1.4. The top is implemented again from the sources, with release
1.3's floorplan, power grid and port budgets, and the bank is release
1.3's, rebuilt exactly from the same sources.

Levels and sizing
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Assembled top
     - ``imd3cal``
     - one, placed four times on the chip
     - ``signoff/imd3cal.toml``
   * - Bank partition
     - ``cal_bank``
     - ``u_bank0`` to ``u_bank5``
     - ``signoff/cal_bank.toml``

The sizing parameter is ``LANES``, the correlator lanes in each bank,
planned 2 and accepted 1 or 2. It is a localparam of the package
``imd3cal_pkg``, because the hardened bank is instantiated with no parameter
override. Defining ``IMD3CAL_ONE_LANE`` at compile time selects one lane; the
regression of that count is ``make sim-one-lane``. A bank learns its index
from the tied input ``bank_id``.

Arithmetic
----------

Every figure below is exact. The reference model in ``model/`` implements it
and is the arbiter of any disagreement between the RTL and the testbench.

Notation: ``sat_n(v)`` limits v to the n-bit two's complement range, and
``>>>`` is an arithmetic shift right (a floor division by a power of two).
A complex product with a conjugate is
``(a + jb)·conj(c + jd) = (ac + bd) + j(bc − ad)``.

Samples
~~~~~~~

Capture word n (0 to 3,071) carries samples 2n in bits 31:0 and 2n+1 in bits
63:32, each with I in the low half. Word n is stored in bank ``n mod 6`` at
bank word ``n div 6``. Bank word w is kept in SRAM ``ref0`` or ``obs0`` at
address ``w div 2`` when w is even, and in ``ref1`` or ``obs1`` when it is
odd. Sample s (0 to 6,143) therefore lies in bank ``(s div 2) mod 6``, bank
word ``s div 12``, half ``s mod 2``.

Lane front end
~~~~~~~~~~~~~~

For reference sample x[s] and observation sample y[s + L], where L is the lag
in use:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - rounded sample
     - ``r(v) = sat_12((v + 8) >>> 4)`` for each of I and Q
     - −2048 to 2047
   * - x, y
     - ``r(x[s])``, ``r(y[s + L])``
     - 12 bits signed
   * - power
     - ``m = xI² + xQ²``
     - 0 to 2^23, 24 bits unsigned
   * - segment
     - ``g = number of k in 1..7 with m ≥ T_k``
     - 0 to 7
   * - rounded power
     - ``mr = (m + 1024) >> 11``
     - 0 to 4096
   * - cubic reference
     - ``φI = sat_12((xI·mr + 2048) >>> 12)``, ``φQ`` alike
     - 12 bits signed
   * - linear estimate
     - ``hI = (GI·xI − GQ·xQ + 8192) >>> 14``,
       ``hQ = (GI·xQ + GQ·xI + 8192) >>> 14``
     - 15 bits signed
   * - error
     - ``eI = sat_12(yI − hI)``, ``eQ = sat_12(yQ − hQ)``
     - 12 bits signed

T_1 to T_7 are the programmed segment thresholds (24 bits unsigned). G is
coefficient 0, the observation path's complex gain, with 1.0 = 16,384
(signed 16 bits, 14 fraction bits). The thresholds and G are those sampled
at the start of the correlation.

Correlation
~~~~~~~~~~~

Every reference sample s from 0 to 6,143 is processed once, by one lane.
Its observation partner is valid when ``s + L ≤ 6143``, and its predecessor
exists when ``s ≥ 1``. For each sample with a valid partner:

- accumulator 0 gains ``e·conj(x)``;
- accumulator ``1 + g`` gains ``e·conj(φ)``;
- if the predecessor exists, accumulator ``9 + g[s−1]`` gains
  ``e·conj(φ[s−1])``, where ``φ[s−1]`` and ``g[s−1]`` are those of sample
  s−1.

Each product term is at most 2^23 in magnitude (25 bits signed). A lane's
accumulators are 36 bits for each of I and Q and wrap, which never happens
because a lane takes at most 1,024 samples. The sums over all lanes, R_0 to
R_16, are 38 bits signed and are the same for either lane count.

Update
~~~~~~

With ``rnd(v, μ) = v`` for μ = 0 and ``(v + 2^(μ−1)) >>> μ`` otherwise, the
new set is:

- ``G' = sat_16(GI + rnd(R0I, μ0)) + j·sat_16(GQ + rnd(R0Q, μ0))``;
- for k = 1 to 16, with ``P_k = conj(G)·R_k`` (exact, 55 bits),
  ``c_k' = sat_16(c_kI − rnd(P_kI, μ)) + j·sat_16(c_kQ − rnd(P_kQ, μ))``.

G and the c_k on the right are the values sampled at the start of the
correlation, and μ0 and μ are the step sizes sampled then. The gain moves
with its correlation and each cubic coefficient against its correlation
rotated back by the gain, so the loop converges whatever the observation
path's phase.

Clip mask (1.1)
~~~~~~~~~~~~~~~

A part of a new coefficient is clipped when the argument of its ``sat_16``
above, computed exactly, lies outside −32,768 to 32,767. A result that lands
exactly on −32,768 or 32,767 is not a clip. Bit k of the set's clip mask
(k = 0 to 16) is 1 when the I or the Q part of coefficient k is clipped, so
bit 0 belongs to G.

The reference model returns the mask of each set beside the set, from the
same arguments of ``sat_16`` that give the set. The expected ``SATURATED``
is the OR of the masks of every committed set since the last core reset,
less the bits that software has cleared since, and ``IRQ_STATUS.SATURATE``
is expected set after any commit with a mask other than 0. A set that is not
committed (an aborted iteration) contributes nothing.

Lag search
~~~~~~~~~~

The sign of a 16-bit value is +1 when bit 15 is 0 and −1 otherwise. For
every even observation sample t = 2n of the capture (n = 0 to 3,071) and
every lag L from 0 to 63 with ``t − L ≥ 0``, the lag accumulator pair of L
gains ``sgn(y[t])·conj(sgn(x[t − L]))``, whose parts are each −2, 0 or +2.
The accumulators are 14 bits signed and are cleared at word 0 of each
capture. At the end of the capture the magnitude
``M_L = |C_L,re| + |C_L,im|`` (15 bits) is formed and the lag with the
largest M_L is found, ties going to the smaller lag. In automatic mode that
lag is used for the correlation of the same capture when its magnitude is
greater than the programmed floor, and the programmed lag otherwise.

Units and data flow
-------------------

Capture writer
~~~~~~~~~~~~~~

A capture starts at the first cycle in which the stream input registers hold
both valids while the engine waits for one, and stores 3,072 consecutive words
of each stream. If either valid is low in any of words 1 to 3,071, the
capture is abandoned, counted, and restarted at word 0 on the next cycle
with both valids high. The count stops at 65,535 (1.4), and up to release
1.3 it wraps at 2^16. A bank takes one write a cycle, so the writer sends
``wr_ref``, ``wr_obs`` and ``wr_addr`` to every bank along the spine, with a
one-hot ``wr_en``.

Read scheduling and the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With r = L mod 12 and k = L div 12, the read cycles a run from 0 to
1,024/``LANES`` − 1. With two lanes, lane i = 2b + h of bank b takes
reference sample 12a + i, so every bank reads reference bank word a each
cycle. With one lane, bank b's lane takes sample 12(a div 2) + 2b + (a mod 2),
so the bank reads bank word a div 2 and uses half a mod 2.

The observation sample that lane slot i needs lies in slot (i + r) mod 12 of
the twelve 32-bit slots that the banks return, at bank word a' + k, plus one
where that slot index is below r (a' is the reference bank word). Bank b
therefore reads word ``a' + k + [2b < r]`` for its low half and
``a' + k + [2b + 1 < r]`` for its high half. With an odd r, bank ``(r − 1)/2``
reads two consecutive words, one from each observation SRAM, and returns the
low half of one and the high half of the other. A half whose word is beyond
bank word 511 is returned with its valid flag low. The crossbar is a rotation
of the twelve slots and their valid flags by r, in one register stage, and
bank b receives rotated slots 2b and 2b + 1 on ``xb_data``.

Observation read latency
~~~~~~~~~~~~~~~~~~~~~~~~

The path from the observation read-address register to the lane input
register takes six cycles, identical for every bank:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - observation read-address register
     - bank
   * - 1
     - SRAM read data
     - bank
   * - 2
     - ``obs_data`` output register
     - bank
   * - 3
     - crossbar input register
     - top
   * - 4
     - crossbar output register
     - top
   * - 5
     - ``xb_data`` input register
     - bank
   * - 6
     - lane input register
     - bank

The specification's bound is seven cycles. The seventh cycle is kept as a
spare register stage at the top, to be inserted for every bank alike only if
the farthest bank's wire needs it. The reference read is issued four cycles
after the observation read, so that its data meets the observation sample at
the lane input register.

Lane
~~~~

A lane takes one sample pair a cycle and is pipelined for the core clock.
The segment accumulate is a one-cycle read-modify-write with no register
inside it, so a sample in the same segment as the one before it sees its sum.
The three accumulator groups (0, 1 to 8 and 9 to 16) are updated in the same
pipeline stage.

Memory-tap ring
~~~~~~~~~~~~~~~

Sample s−1 of a bank's first lane is the last lane's sample in the previous
bank, and bank 0 takes bank 5's from the previous read cycle. Each bank sends
its last lane's φ, segment and a valid flag on ``tap_out`` and takes its
neighbour's on ``tap_in``, both registered at the pins. The link from bank 5
to bank 0 has 2/``LANES`` more registers at the top. Each bank delays its own
tap-0 terms by a fixed count to meet the incoming tap-1 terms: two cycles with
two lanes and three with one. Within a bank, lane 1 takes lane 0's sample as
its predecessor. With one lane, the upper sample of a word takes the lane's
own previous sample as its predecessor.

Lag search
~~~~~~~~~~

The lag search runs during every capture and keeps a history of the last 64
reference signs. At the end of the capture a pipelined comparator tree gives
the best lag and its magnitude, which are registered in ``LAG_RESULT``.

LMS update
~~~~~~~~~~

After the correlation has drained, the update steps ``acc_sel`` from 0 to 16.
Each bank returns the sum of its lanes for that index on ``acc_out``, and
the top adds the six banks in a pipelined tree. One complex multiplier forms
``conj(G)·R_k`` a coefficient a cycle. The new set is committed in one cycle,
so an APB read never sees a partial set.

The comparison that saturates each part also gives its clip flag (1.1).
The flags of coefficient k are registered into bit k of a 17-bit mask at the
same edge as the coefficient's new value, so the mask is complete at the edge
that completes coefficient 16. The mask is cleared when the update starts.
The commit, one cycle later, ORs the mask into ``SATURATED`` and sets
``IRQ_STATUS.SATURATE`` if the mask is not 0. An update whose iteration is
aborted leaves the mask unused, and the next update clears it.

Iteration
~~~~~~~~~

One iteration takes 3,072 capture cycles, 1,024/``LANES`` correlation read
cycles and at most 100 further cycles, which cover the lag decision, the
configuration broadcast, the drain of the read path and the lanes, the
readout, the update, the commit and the 17 coefficient writes.

Bank partition
--------------

Each bank holds four ``fakeram_256x64`` macros behind the wrapper
``sram_256x64``: ``ref0`` and ``ref1`` hold the even and odd bank words of the
reference, and ``obs0`` and ``obs1`` the same of the observation. Every bank
port is registered at the pin. Inputs are registered on the bank's own
clock before use, and outputs leave from registers.

.. list-table:: Bank ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the bank clock, from its root gate at the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``bank_id``
     - in
     - 3
     - the bank's index, tied at the top
   * - ``wr_en``
     - in
     - 1
     - this bank's bit of the one-hot capture write enable
   * - ``wr_addr``
     - in
     - 9
     - bank word of the write
   * - ``wr_ref``, ``wr_obs``
     - in
     - 64 each
     - reference and observation words
   * - ``rd_valid``
     - in
     - 1
     - a correlation read cycle
   * - ``rd_clear``
     - in
     - 1
     - one cycle before the first read cycle; clears every accumulator
   * - ``rd_ref_addr``
     - in
     - 9
     - reference bank word a'
   * - ``rd_obs_addr``
     - in
     - 10
     - observation base word a' + k
   * - ``rd_rot``
     - in
     - 4
     - r = L mod 12, constant over a correlation
   * - ``rd_half``
     - in
     - 1
     - sample half with one lane, 0 with two
   * - ``obs_data``
     - out
     - 64
     - observation slots 2b and 2b+1, edge 2 of the read path
   * - ``obs_valid``
     - out
     - 2
     - valid flags of those slots
   * - ``xb_data``
     - in
     - 64
     - rotated slots 2b and 2b+1 from the crossbar, edge 4
   * - ``xb_valid``
     - in
     - 2
     - their valid flags
   * - ``tap_in``
     - in
     - 28
     - predecessor's φ (I in 11:0, Q in 23:12), segment (26:24), valid (27)
   * - ``tap_out``
     - out
     - 28
     - the same of this bank's last lane
   * - ``acc_sel``
     - in
     - 5
     - accumulator index for readout
   * - ``acc_out``
     - out
     - 72
     - sum of the lanes' accumulators, I in 35:0 and Q in 71:36
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_addr``
     - in
     - 3
     - 0 to 6: thresholds T_1 to T_7; 7: G
   * - ``cfg_data``
     - in
     - 32
     - threshold in 23:0, or G with I in 15:0 and Q in 31:16
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains, tied low in the RTL and stitched after placement

Bank timing is counted in edges of the clock from edge E, the edge at which
the bank's pin register takes a value that the top launched at edge E − 1:

- a write reaches its SRAM at edge E + 1;
- the ``obs_data`` register holds the words read for ``rd_obs_addr`` from
  edge E + 3 (read-address register at E + 1, SRAM at E + 2);
- the ``xb_data`` pin register takes the crossbar's output at E + 6, and the
  lane input register holds the sample pair at E + 7;
- the ``acc_out`` register holds the sum for ``acc_sel`` from edge E + 2
  while the update steps it, and index 0 from the second edge after the
  lanes have drained; after index 16 it holds that sum until the next
  readout (1.2);
- a configuration word takes effect at edge E + 1, and the top sends all eight
  at least four cycles before the first ``rd_valid``.

Inside a bank, register groups that hold for most of an iteration sit
behind gates of their own under the bank's root. Every gate is forced open
while the bank's reset is asserted and in scan mode (``scan_en`` or
``test_mode``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Open
   * - ``u_lane_gate``
     - the lanes
     - while the read pipeline carries a valid flag or a clear, until the
       lanes have drained
   * - ``u_write_gate``
     - the four SRAMs
     - at each write and each read
   * - ``u_write_pin_gate`` (1.2)
     - the ``wr_`` pin registers
     - at the edge that takes a write from the pins and the edge after it;
       its enable is ``wr_en`` or the pin register's ``wr_en``, timed from
       the pin within the input budget
   * - ``u_read_gate`` (1.2)
     - the read addressing, the observation output and the ``xb_`` pin
       registers
     - from the edge after a read at the pins until the read pipeline has
       drained, after an abort too
   * - ``u_config_gate`` (1.2)
     - the configuration registers
     - at the edge after a ``cfg_valid`` at the pins
   * - ``u_readout_gate`` (1.2)
     - the readout
     - for the two edges after the lanes' busy falls, and while ``acc_sel``
       or its pin register is not 0

The pin registers of the read, tap and configuration buses, ``acc_sel``'s
pin register, the reset register, the read and clear pipelines and every
gate's enable flop stay on the bank's root, because they load in every cycle
or on one-cycle events that no earlier flop in the bank knows of.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Domain
   * - ``clk``
     - ``clk``
     - 1474.56 MHz, 678 ps, from the sample clock
     - every unit but the APB bridge
   * - ``pclk``
     - ``pclk``
     - 200 MHz, asynchronous to ``clk``
     - APB bridge and interrupt output

Scan shift runs both clocks at 200 MHz. The modes are ``func``
(``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1), each with its own SDC. Uncertainty is 20 ps for setup and
8 ps for hold in every mode.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the port. Each passes a two-stage
synchronizer and then resets its domain synchronously, because the kit has no
scan flop with an asynchronous reset. In ``test_mode`` the synchronizers are
bypassed so that the scan controls reset.

The synchronized core reset loads a stretch counter. While the counter runs,
every root gate is held open, the banks' reset is held asserted, and the
controller and capture writer stay idle. The banks' reset is released only
after every root and inner gate has been open for at least two cycles with the
reset at the bank's registers, and the controller starts only after the reset
has left the deepest bank pipeline. A pulse that the synchronizer sees
therefore resets every bank however short it is, and no stream word reaches
a bank that is still in reset. The top sends the reset to every bank through
equal pipeline stages, so all banks leave reset in the same cycle.

Clock gating and idle power
---------------------------

Each bank's ``clk`` is driven by its own gate at the top. The clock root, the
six gates, their enable flops and the controller sit together at the centre
of the spine. Each enable is registered in a flop beside its gate, clocked
from the ungated root branch, so the early gate never sees a late enable. The
path into that flop starts at a leaf-clocked register and loses the whole
insertion delay, so the wake-up request is registered beside the gates and
reaches the enable flops over a short wire. This hop is an ordinary
one-cycle path and carries no timing exception: a two-cycle path would let an
enable flop sample the request while it changes, and could give a bank a
short clock pulse. If placed timing fails it, the request register moves to a
clock branch of intermediate latency.

The controller raises the request when the input registers first see both
valids, and the capture pipeline to the banks has the stages that this
costs, so a bank's clock runs for two cycles before its first write. A gate
closes only after the bank's pipelines have drained to their idle values,
and every root gate is open while the core reset or its stretch is under way.

At the top, the stream input registers and the first writer stage's flags
sit on the ungated branch with valid enables, so word 0 is never lost. The
lag search is gated off outside a capture but stays clocked until its
decision is registered. The correlation branch (crossbar and update) is
clocked from the read start to the end of the update and in the core reset,
and at no other time (1.2); nothing on it loads during the capture, at an
APB write or in the coefficient burst. Two groups on the ungated branch
have gates of their own (1.2): the register file's settings and coefficient
set, opened at an executed write, a commit and the core reset, and the
capture writer's stage data and write bus, opened while a word moves down
the writer's pipeline and in the core reset. Both are open in scan shift. Idle means no iteration under way, with only the root of the tree,
the controller and the APB bridge clocked. Standard-cell power while idle is
at most 15% of that during sustained iterations, measured on the final netlist
from the testbench's two windows at SS 0.63 V 100 C and recorded at TT too.
Leakage sets this ratio: an SLVT cell leaks about 40 times as much as an RVT
cell at SS 100 C. Cells are therefore RVT by default, LVT where timing needs
it and SLVT only on the few paths that need it, with Vt recovered by slack
after routing.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall. The banks stand in two rows of
three around a horizontal spine of top logic: banks 0, 1 and 2 from west to
east in the north row and banks 3, 4 and 5 from east to west in the south
row. North-row banks are placed R0 and south-row banks R180, so every bank's
pin edge faces the spine and each ring link is a hop of about 50 um. The
crossbar, lag search, controller and clock root sit in the middle of the
spine, the capture input registers and the coefficient port at its west end,
the observation input registers at its east end, and the APB bridge below the
channel mouth nearest the north pins. Channels between banks are plain, at
most 12 um wide, and carry buffers only.

The spine's height is set by the signals that cross its narrowest cut,
between the west and middle columns, where only M2, M4 and M6 run east to
west. With configuration on the narrow addressed bus, that cut carries about
650 signals: the observation read data and lane samples of two banks, the
capture write bus, the accumulator readout, the ring and the coefficient
port. On M2, M4 and M6 at the kit's pitches, with 40% of M4 and M6 kept for
the spine's own cells, that needs about 45 um. With a spine of height S and
channels of 12 um, a 3:2 die needs each bank to be S/2 − 8 um wider than
tall.

A bank has all its signal pins on its south edge in R0. The ``obs_``,
``xb_`` and ``wr_`` pins sit in the middle third of that edge, ``tap_in``
just inboard of the west observation SRAM and ``tap_out`` just inboard of the
east one. Its SRAMs stand upright in the four corners, with the observation
pair next to the pin edge, the reference pair behind it and every pin side
facing the lanes in the middle. The farthest bank's ``obs_`` bits lie about
190 um from the crossbar, which sets the one-cycle hops at edges 3 and 5.

Banks route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry only
chip power. The bank's die is fixed at 129.276 × 114.750 um, its core at
127.116 × 112.590 um. It was sized for 62% utilization, taken as
standard-cell and macro area over core area on the scan-inserted netlist at
the floorplan, and that utilization must stay within 1.5 points of 62%, so
the scan-inserted cell area must stay between about 5,850 and 6,280 um²
beside the SRAMs' 2,809 um². The size is not derived from the cell area
again, because one row more or less would move the spine below 45 um or the
die off its area goal. Its
grid has M1 and M2 rails, M5 straps that also reach the SRAMs' M4 supply pins,
and M6 straps that are its supply pins. The top joins them with M7 straps and
feeds M7 from M8 and M9, with bump sources on M9. The outline is derived from
the first placed banks and is fixed at RTL freeze.

Spare cells
-----------

Each level carries groups of spare cells, so that a fault found after the
chip's base layers are made can be fixed in the metal layers alone (the
integration notes, Metal-only changes). The spares are placed by the
layout and do not exist in the RTL, so the RTL, its proofs and the
testbench do not see them.

Group
~~~~~

A group holds 16 cells side by side in two rows. Its tie cell drives the
net ``spare_<level>_<column>_<row>_tie``, which holds every input of the
other 15 cells at 0, the flops' CLK, D, SI and SE included. No spare output
drives anything, so a spare flop is no clock sink and the tree builds
nothing for it.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Cells
     - Master
     - Reason
   * - ``flop0``, ``flop1``
     - ``SDFHx1``
     - the design's scan flop, so that a fix can add state and still join a
       chain
   * - ``nand0``, ``nand1``
     - ``NAND2xp5``
     - universal two-input gate
   * - ``nor0``, ``nor1``
     - ``NOR2xp33``
     - universal two-input gate
   * - ``aoi0``, ``oai0``
     - ``AOI21xp5``, ``OAI21xp5``
     - the and-or forms that synthesis uses most
   * - ``aoi1``, ``oai1``
     - ``AOI22xp5``, ``OAI22xp5``
     - the and-or forms that synthesis uses most
   * - ``xor0``
     - ``XOR2xp5``
     - parity and compare fixes
   * - ``inv0``, ``inv1``, ``inv2``
     - ``INVx1``
     - polarity
   * - ``buf0``
     - ``BUFx4f``
     - drives a longer new net
   * - ``tie0``
     - ``TIELOx1``
     - holds every other spare input of the group low

Every master takes the threshold flavour that has the most cells at its
level in release 1.2's routed netlist (the final netlists of release 1.2's
sign-off run at ``2d97826``). That is LVT (``_ASAP7_75t_L``) in the bank,
with 21,978 of 43,109 cells, and RVT (``_ASAP7_75t_R``) at the top, with
24,753 of 49,097. A spare is never SLVT.

A group is named ``spare_<level>_<column>_<row>``, with ``bank`` or
``top`` as the level. Each of its cells takes the group's name, an
underscore and the cell's name in the table above (``spare_bank_2_3_xor0``, for example),
and scripts find the spares by these names.

Grid
~~~~

The groups stand on a regular grid over the standard-cell area that a fix
is likely to touch, which is the bank's core and the top's spine.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Level
     - Columns and rows
     - Groups
     - Grid points
   * - Bank
     - columns 1 to 4, rows 0 to 4, and ``spare_bank_0_2`` and
       ``spare_bank_5_2``
     - 22
     - the centres of a 4 × 5 division of the lane area, which runs between
       the SRAM halos and over the core's height, and the centre of each
       side gap between the halos of the observation and the reference
       SRAM
   * - Top
     - columns 0 to 15, rows 0 and 1
     - 32
     - rows at a quarter and three quarters of the spine's height, and
       columns evenly spaced from 8 um inside the west end of the die to
       8 um inside the east end, none in the channels

A group is placed with its centre as near its grid point as the free sites
allow, stepping past fixed cells and blockages. Its centre must lie at most
two rows (0.54 um, Manhattan) from its grid point.

Every logic cell of the bank's core and of the top's spine, fill and tap
cells aside, must lie within 25 um (Manhattan, from the cell to the
nearest cell of its nearest group) of a group. At the top, the cells
outside the spine, in the channels and the channel mouths, are exempt, and
the spare report lists them apart with their class (port, tree or repair
buffer, or logic) and their distance. Most are buffers, but the placer
also puts some logic there, mainly update-path registers beside the bank
pins (121 cells, up to 67 um from a group, in the release 1.3 layout). A fix
to those cells needs a longer new wire.

The grid meets the rule with some margin. A group is about 3.3 um wide and
0.54 um tall, so a point of the area lies at most half a grid pitch in each
direction from its nearest group's centre, less about 1.9 um:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Area
     - Pitch or extent
     - Largest distance, with two rows of shift
   * - Bank lane area
     - 22.4 um across, 22.5 um up
     - 11.2 + 11.3 − 1.9 + 0.5 = 21.1 um
   * - Bank side gap
     - 18.7 um across, 24.6 um up
     - 9.4 + 12.3 − 1.9 + 0.5 = 20.3 um
   * - Top spine
     - 26.4 um across, rows 11.3 um from each edge and 22.5 um apart
     - 13.2 + 11.3 − 1.9 + 0.5 = 23.1 um

The spare report measures the real distance on the final database.

Insertion and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The bank's groups are inserted after placement and scan stitching and
before the clock tree. The stitcher takes every ``SDFH*`` flop, and spare
flops placed after it are on no chain.

The top's groups are inserted at the start of the tree stage, once the
centre, APB and end placement fences are lifted. A fence keeps every other
cell out, so a group at a grid point inside one would be legalized outside
it. The end fences are lifted too, because the pin registers stand at the
die edge (x 0 to 2 um), 20 um inside an end fence that holds no group,
which would put them more than 25 um from any group outside it. Only the
clock root's fence remains, 24 × 18 um at the centre of the spine, and no
grid point lies inside it: the rows stand 11.3 um from the spine's middle,
outside the fence's half-height of 9 um, and the nearest columns at x
192.7 and 219.1 um lie outside its span of 193.9 to 217.9 um.

The spare gates, the buffer, the tie cell and the tie net are
``dont_touch``, so that repair, resizing and hold buffering neither remove,
resize nor move them, and the tie net is not buffered. The spare flops are
not ``dont_touch``, because the tree builder stops on a ``dont_touch``
flop, whatever its clock pin is tied to. Every spare, flops included, is
``FIXED``, and the spare report gives the master and place of every spare
in the final database, so that a spare changed by a later step is seen.

The scan chains, the scan shift run and the floorplan check count a spare
flop apart only while its output drives nothing. A flop whose output is
loaded and that is on no chain fails them.

Area
~~~~

The spares take 1.706 um² a group, 37.5 um² in each bank and 54.6 um² at
the top. The bank's scan-inserted cell area with its spares must stay
between 5,850 and 6,280 um², the band that keeps the utilization within
1.5 points of 62% (Floorplan).
The band is read at the floorplan, before the spares exist, so the spare
area from the spare report is added to it. In the bank the spares add about
0.26 points of utilization.

Spare report
~~~~~~~~~~~~

The flow writes ``spares.rpt`` beside each level's final database, one
statement a line, with fields separated by spaces, in um and um²:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Statement
     - Fields
   * - ``level``
     - ``bank`` or ``top``
   * - ``groups``
     - the number of groups
   * - ``kind``
     - a kind (``flop``, ``nand``, ``nor``, ``aoi``, ``oai``, ``xor``,
       ``inv``, ``buf``, ``tie``) and its count, one line a kind
   * - ``group``
     - the name, ``grid`` x y, ``centre`` x y, ``shift`` in rows and
       ``cells`` n
   * - ``cell``
     - the name, master, placement status, x, y, ``dont_touch`` 0 or 1 and
       ``load``, the fanout of its output net (0 when it drives nothing)
   * - ``area``
     - the area of all spare cells
   * - ``logic``
     - the count of cells under the distance rule, ``largest`` distance,
       ``cell`` and ``group`` of that distance
   * - ``exempt``
     - at the top only, a cell outside the spine: name, master, class
       (``port``, ``tree``, ``repair`` or ``logic``), x, y and its distance
       to the nearest group
   * - ``end``
     - the last line

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Cells, estimate
     - 50,000
     - 22,000
   * - Static IR drop per rail
     - 1.0%
     - 2.0%
   * - Signal layers
     - M1 to M6
     - M1 to M7
   * - SLVT share of cells
     - at most 25%
     - at most 25%

Every bank port is registered at the pin. The bank's port budget gives the
top 60% of the period for its clock-to-output and wire on each crossing
(407 ps), and leaves the bank 40% (271 ps) for a register, a buffer and the
pin wire. The bank's SDC therefore sets an input delay of 407 ps and an
output delay of 407 ps on every signal port, against the bank's own clock.
The top's tree balances each bank's clock pin against the bank's own
insertion delay from its timing view. Flat setup and hold across both levels,
with extracted parasitics, is the project's own run, and each block keeps
6 ps of hold margin for it. Figures from the SRAMs are estimates, because
``fakeram_256x64`` has an abstract and a typical-only Liberty, which sign-off
derates by 10%.

Bank port groups
~~~~~~~~~~~~~~~~

Each group below takes the split above in the functional mode, and half of
the 5 ns shift period on each side in scan shift. The split follows from
the pin register: the bank's side holds only that register, its input
buffer and the wire from the pin, so 271 ps covers it at SS with room to
spare, and the top's side holds a register's clock-to-output and the spine
wire that the floorplan gives the group, the longest of which runs from the
middle of the spine to a bank of an end column. ``bank_id`` is tied at the
top and takes no budget.

The slack columns come from ``make crossing-slack`` on the routed bank
(``final.def`` 7096256ed14a) and the routed top (``final.def``
82a0af283274), both from the flow at commit ``f7fc410``. The bank side
is the bank's routed timing with its own SDC, so it is the slack within the
bank's 271 ps. The top side is the routed top
timed with the banks' timing views, the worst of the six banks, so it is the
slack of the whole crossing. Setup is at SS and hold at FF. The run record
Bank crossing slack gives the worst path of each.

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 10 10 10 10

   * - Group
     - Top / bank (ps)
     - Wire on the top's side
     - Bank setup (ps)
     - Bank hold (ps)
     - Top setup (ps)
     - Top hold (ps)
   * - ``wr_en``, ``wr_addr``, ``wr_ref``, ``wr_obs``
     - 407 / 271
     - the writer's spine stage in the middle to all six banks
     - 33.6
     - 16.9
     - 11.9
     - 59.7
   * - ``rd_valid``, ``rd_clear``, ``rd_ref_addr``, ``rd_obs_addr``,
       ``rd_rot``, ``rd_half``
     - 407 / 271
     - the read sequencer in the middle to all six banks
     - 41.0
     - 21.6
     - 26.7
     - 60.4
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - 407 / 271
     - the configuration broadcast in the middle to all six banks
     - 46.0
     - 15.7
     - 8.8
     - 70.5
   * - ``acc_sel``
     - 407 / 271
     - the update in the middle to all six banks
     - 55.5
     - 19.1
     - 113.5
     - 81.7
   * - ``rst_n``
     - 407 / 271
     - the last of the equal reset stages to each bank
     - 53.8
     - 24.1
     - 211.3
     - 51.0
   * - ``obs_data``, ``obs_valid``
     - 407 / 271
     - each bank to the crossbar's input register, about 190 um from the
       farthest bank (edges 2 to 3)
     - 51.6
     - 33.1
     - 129.0
     - 39.5
   * - ``xb_data``, ``xb_valid``
     - 407 / 271
     - the crossbar's output register to each bank, as far (edges 4 to 5)
     - 36.3
     - 23.8
     - 30.9
     - 97.7
   * - ``acc_out``
     - 407 / 271
     - each bank to the adder tree in the middle
     - 36.9
     - 34.1
     - 42.3
     - 12.9
   * - ``tap_out``
     - 407 / 271
     - a hop of about 50 um to the neighbour's ``tap_in``, and bank 5 to
       the top's ring registers
     - 55.7
     - 34.6
     - 171.8
     - 48.9
   * - ``tap_in``
     - 407 / 271
     - the neighbour's ``tap_out``, and the ring registers to bank 0
     - 37.2
     - 20.4
     - 171.8
     - 67.1
   * - ``scan_out``
     - 407 / 271
     - the next bank's ``scan_in``, and bank 5 to the top's first chain flop
     - 63.0
     - 41.4
     - 50.9
     - 25.0
   * - ``scan_in``
     - 407 / 271
     - the previous bank's ``scan_out``, and the port to bank 0
     - 42.2
     - 10.0
     - 50.9
     - 102.3
