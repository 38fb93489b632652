IMD3 calibration engine: interface
==================================

This is what the neighbouring blocks and software see of the engine: its
ports, its registers, and the outcome wherever two requests can meet on one
register or resource. The arithmetic that produces the coefficients is given
in the specification.

This description is of release 1.5, whose ``ABANDONS`` count saturates.
Items that release 1.1 adds are marked "(1.1)", the behaviour that release
1.4 changes is marked "(1.4)", and the behaviour that release 1.5 mends is
marked "(1.5)". Releases 1.2 and 1.3 keep release 1.1's function and
register map, and release 1.5 keeps release 1.4's register map and ``ID``.
Up to release 1.4, a clear of ``CTRL.ENABLE`` ends the wait for
``CTRL.APPLY``, and an access whose answer is crossing when the core reset
comes can complete OKAY with data 0. In release 1.0 the items of 1.1 are
absent: ``ID`` bits 7:4 read 0, an access to 0x030 completes with
``apb_pslverr``, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` have bits 1:0 only.
Up to release 1.3, ``ABANDONS`` wraps at 2^16, and from release 1.1 to
release 1.3 ``ID`` bits 7:4 read 1. The ports are the same in every
release.

Ports
-----

Every port is registered right behind its pin. Clocked ports are sampled or
driven on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1474.56 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``tx_valid``
     - in
     - 1
     - ``clk``
     - west
     - transmit tap word valid
   * - ``tx_data``
     - in
     - 64
     - ``clk``
     - west
     - transmit tap word
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - west
     - coefficient write
   * - ``coef_last``
     - out
     - 1
     - ``clk``
     - west
     - 17th write of a set
   * - ``coef_addr``
     - out
     - 5
     - ``clk``
     - west
     - coefficient index, 0 to 16
   * - ``coef_data``
     - out
     - 32
     - ``clk``
     - west
     - coefficient, I in 15:0, Q in 31:16
   * - ``obs_valid``
     - in
     - 1
     - ``clk``
     - east
     - observation word valid
   * - ``obs_data``
     - in
     - 64
     - ``clk``
     - east
     - observation word
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB4 controls
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - north
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - north
     - accepted and ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - north
     - transfer end and error
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - north
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - south
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - ``clk``, ``pclk``
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``

A stream word carries sample 2n in bits 31:0 and sample 2n+1 in bits 63:32,
each with I in the low 16 bits, as signed 16-bit values.

Transmit tap and observation
----------------------------

The two streams are sampled every ``clk`` cycle into input registers. A word
counts only while the engine waits for or runs a capture. A capture starts in
the first cycle in which both input registers hold a valid word while the
engine is enabled and waiting, and that word pair is word 0. The capture
takes the next 3,071 cycles' words. If either valid is low in any of them,
the capture is abandoned: ``ABANDONS`` counts it up to 65,535 (1.4),
``IRQ_STATUS.ABANDON`` is set, and a new capture starts at word 0 in the next
cycle in which both valids are high. Words outside a capture are ignored. The streams have no
back-pressure.

Coefficient port
----------------

A set is 17 writes on consecutive cycles in index order, 0 to 16, with
``coef_last`` high on the write of index 16 only. The DAC datapath applies a
set only on ``coef_last``, so a burst cut short by a core reset is never
applied. While ``coef_valid`` is low, ``coef_last``, ``coef_addr`` and
``coef_data`` are 0. Coefficient 0 is G, the observation path's gain, with
1.0 = 16,384; coefficients 1 to 8 are the cubic terms of memory tap 0 in
segments 0 to 7, and 9 to 16 those of memory tap 1.

The update moves each cubic coefficient against its correlation, so the loop
converges only if the DAC datapath adds the cubic terms as below. A datapath
that subtracts them drives the coefficients to the rails. From the 16-bit
samples x16[s] that it also sends on the transmit tap, the datapath forms the
segment g[s] and the cubic reference φ[s] with the lane's arithmetic and the
thresholds programmed in ``THRESH1`` to ``THRESH7`` (the specification, Lane
front end). With complex products and the coefficients c[k] as signed 16-bit
values, the DAC sample u[s] is, for I and Q::

   d[s] = c[1 + g[s]]·φ[s] + c[9 + g[s−1]]·φ[s−1]
   u[s] = sat_16(x16[s] + ((d[s] + 2^9) >>> 10))

Coefficient 0 is not applied, and the first sample of the stream has no
predecessor term. A coefficient of 16,384 (1.0) adds φ[s] scaled from the
lane's 12 bits to the stream's 16. The closed-loop model applies the set in
this way.

A set is sent after each commit when ``CTRL.AUTO_APPLY`` is set, and on a
``CTRL.APPLY`` command. The first write of a set leaves the port at most
8 cycles after the commit or after the command reaches the ``clk`` domain.

Iteration
---------

While ``CTRL.ENABLE`` is set the engine runs iterations back to back. An
iteration is a capture of 3,072 cycles, a lag decision, a correlation of
1,024/``LANES`` read cycles, the readout and update, the commit of the new
set, and, with automatic apply, its 17 writes. The next iteration waits for
the last write. From the first word of one capture to the first word of the
next, with both valids held high, takes at most 3,172 + 1,024/``LANES``
cycles.

With both valids held high and automatic apply on, iterations follow each
other with no gap: word 0 of the next capture is the first pair with both
valids high that is presented at the pins in the cycle after the one in which
``coef_last`` is presented, or later. The same rule holds after a set sent
by ``CTRL.APPLY``. After ``CTRL.ENABLE`` is set, the engine waits for valids
from the cycle in which the write acts in the ``clk`` domain, before the
write completes on the APB side. Word 0 is the first pair with both valids
high presented at the pins from that cycle on, so a pair with both valids
high presented from the fourth ``clk`` cycle after the write completes is
taken as word 0 at the latest. If a set is being sent or waits for
``CTRL.APPLY`` when ``CTRL.ENABLE`` is set, the wait for valids starts after
that set's burst instead, by the rule above.

The lag, the thresholds, the step sizes and the set in use are sampled at
the start of each correlation, so a write to them in mid-iteration takes
effect at the next correlation.

When ``CTRL.AUTO_APPLY`` is clear, the engine starts no further iteration
after a commit until the committed set has been sent by ``CTRL.APPLY``.
``STATUS.APPLY_PENDING`` shows that it is waiting. Only a ``CTRL.APPLY`` or
the core reset ends the wait. Clearing ``CTRL.ENABLE`` (1.5) or setting
``CTRL.AUTO_APPLY`` does not end it. Without this hold the cubic
coefficients would integrate the same error at every iteration, since the
transmitter never sees the new set.

A ``CTRL.APPLY`` accepted while the engine waits for valids, or in the write
that sets ``CTRL.ENABLE``, sends the set in use first, and the capture waits
for the end of that burst.

Clearing ``CTRL.ENABLE`` aborts the iteration at once if its set is not yet
committed: no coefficient changes and nothing is written. Once the set is
committed, its 17 writes complete before the clear takes effect. The set
counts as committed when the clear reaches the controller in the cycle in
which the update reports its last coefficient or in the commit's own cycle,
so a clear that lands up to two ``clk`` cycles before the commit is too late
to abort it.

APB
---

The registers are 32 bits wide in the ``clk`` domain and are reached through
an APB4 bridge in the ``pclk`` domain. The bridge registers its inputs, so an
access takes at least three ``pclk`` cycles including SETUP, and a transfer
starts on registered ``apb_psel`` alone, whatever ``apb_penable`` shows. The
bridge ignores registered ``apb_psel`` in the cycle in which ``apb_pready``
is high and in the next cycle, so a finished access is never started twice.

Each access crosses to the ``clk`` domain by a request and acknowledge
handshake with held data. ``apb_pready`` is high for one cycle at the end of
every transfer. ``apb_pslverr`` and ``apb_prdata`` are valid only then and
are 0 in every other cycle. A write applies only the bytes that
``apb_pstrb`` enables. While the core is in reset, the bridge refuses
accesses with ``apb_pslverr`` (see Resets).

An access completes with ``apb_pslverr`` and no effect when:

- its address is not in the register map (a read returns 0);
- it writes a coefficient while ``CTRL.ENABLE`` is set or a set is being
  sent;
- it writes ``CTRL`` with ``APPLY`` set in an enabled byte
  (``apb_pstrb[1]``) while an iteration is under way (``STATUS.BUSY``); the
  other fields of that write are not applied either. A write with
  ``apb_pwdata`` bit 8 set and that byte not enabled writes no ``APPLY`` and
  is carried out.

Writes to read-only registers and fields are ignored without an error.

Registers
---------

Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1D3C_0n26
     - 31:16 0x1D3C; 11:8 ``LANES`` (n); 7:4 register map revision, 2
       (1.4), 1 in releases 1.1 to 1.3; 3:0 banks, 6
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``; 1 ``AUTO_APPLY``; 2 ``AUTO_LAG``; 8 ``APPLY``
       (write 1 to send the set in use; reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 0 ``BUSY`` (an iteration is under way, from its word 0 to its
       last write, or to its commit without automatic apply, and clear
       from an abandon to the next word 0);
       1 ``APPLY_PENDING``; 2 ``SENDING`` (a set is being written);
       3 ``CAPTURE`` (a capture is under way)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``DONE`` (a set was committed); 1 ``ABANDON`` (a capture was
       abandoned); 2 ``SATURATE`` (a committed set was clipped, 1.1)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits as ``IRQ_STATUS``
   * - 0x014
     - ``LAG``
     - RW
     - 0
     - 5:0 programmed lag
   * - 0x018
     - ``LAG_FLOOR``
     - RW
     - 0x0800
     - 14:0 least magnitude at which the automatic lag is used
   * - 0x01C
     - ``LAG_RESULT``
     - RO
     - 0
     - 5:0 best lag of the last completed capture; 22:8 its magnitude;
       31 the lag used came from the search (see Lag results)
   * - 0x020
     - ``STEP``
     - RW
     - 0x1E12
     - 5:0 μ0 (gain step, 18); 13:8 μ (cubic step, 30)
   * - 0x024
     - ``ITERATIONS``
     - RO
     - 0
     - committed sets, wrapping at 2^32
   * - 0x028
     - ``ABANDONS``
     - RO
     - 0
     - 15:0 abandoned captures, held at 65,535 until the core reset (1.4);
       wrapping at 2^16 up to release 1.3
   * - 0x02C
     - ``LAG_USED``
     - RO
     - 0
     - 5:0 lag decided for the last correlation (see Lag results)
   * - 0x030
     - ``SATURATED`` (1.1)
     - W1C
     - 0
     - 16:0 bit k set when a committed set clipped coefficient k
   * - 0x040 + 4(k−1)
     - ``THRESH1`` to ``THRESH7``
     - RW
     - k·2^20
     - 23:0 segment threshold T_k
   * - 0x080 + 4k
     - ``COEF0`` to ``COEF16``
     - RW
     - 0x0000_4000 for k = 0, else 0
     - 15:0 I, 31:16 Q, signed

Lag results
-----------

The lag search ends shortly after every completed capture, and ``LAG_RESULT``
bits 22:0 are written then, even if the iteration has been aborted. The lag is
decided one cycle later, and ``LAG_RESULT`` bit 31 and ``LAG_USED`` are
written then, unless the iteration has been aborted by that cycle. Neither
waits for the commit, so after an abort ``LAG_USED`` can hold a lag for which
no set was committed.

Saturation status (1.1)
-----------------------

The update limits both parts of every new coefficient to 16 bits, so a set
that reached a rail looks the same as a converged one. A step size too large
for the observation path's gain shows up here.

Each update forms a 17-bit mask whose bit k is set when it clipped the I or
the Q part of coefficient k (the specification defines a clip exactly). At
the edge at which the set is committed, the edge that also counts
``ITERATIONS`` and sets ``IRQ_STATUS.DONE``, the mask is ORed into
``SATURATED``, and ``IRQ_STATUS.SATURATE`` is set if the mask has any bit
set. Nothing else sets either register. Whether a ``CTRL.ENABLE`` clear near
the end of an update aborts the iteration is decided as for the coefficients
(see Iteration), and the status follows that decision.

A bit stays set until software writes 1 to it, so ``SATURATED`` holds the OR
of the masks of every commit since its bits were last cleared. A commit that
clips nothing leaves both registers as they are. The two registers are cleared independently, so ``SATURATE`` can be
clear while ``SATURATED`` still holds bits, and the other way round.

``SATURATED`` is read in one cycle, so a read returns the bits either before
or after a commit and never a part of its mask. To avoid losing a clip that
a commit adds between your read and your clear, write back the value that
you read rather than all ones. A write to a coefficient never changes either
register, so after you rewrite a clipped coefficient its bit stays set until
you clear it.

Abandon count (1.4)
-------------------

``ABANDONS`` counts every abandoned capture from the core reset on, and
stops at 65,535. Once it reads 65,535, at least 65,535 captures have been
abandoned since the core reset, and further abandons leave it there. Only
the core reset clears it, since it is read-only. ``IRQ_STATUS.ABANDON`` is
set by every abandon, whether or not the count moves, so a clear of
``ABANDON`` at the top of the count is followed by a new interrupt at the
next abandon.

The ``ID`` revision changes from 1 to 2 with this release, so that software
can tell whether the count saturates. The register map is otherwise that of
release 1.1.

Interrupt
---------

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, bit 2 included (1.1). The status is held in the ``clk``
domain, and ``irq`` follows it through a synchronizer and an output register
in the ``pclk`` domain, within four ``pclk`` cycles.

Resets
------

``rst_n`` and ``presetn`` are independent, and either may be asserted at any
time. Each acts through a two-stage synchronizer, so an assertion or a release
takes effect at the third rising edge of its own clock after the pin changes,
and a pulse shorter than one clock period may be missed. In the text below,
"while asserted" counts from that edge. The core reset reaches the
coefficient port through one more register of its distribution tree, so the
port is idle from the fourth rising ``clk`` edge after ``rst_n`` falls.

While ``rst_n`` is asserted, and for a stretch of at most 64 ``clk`` cycles
after it is released, the core is in reset. The ``clk`` domain is reset:
every register takes its reset value, the banks are reset, an iteration under
way is lost, and a coefficient burst is cut short (its ``coef_last`` never
comes). The streams are ignored, the coefficient port is idle, and ``irq``
falls.

The bridge sees the core reset through a synchronizer of its own. An access
whose SETUP cycle begins at the second rising ``pclk`` edge after the
assertion takes effect, or later, is answered at once, after three ``pclk``
cycles, with ``apb_pslverr``, data 0 and no effect. An access set up before
then, or crossing when the reset came, completes with ``apb_pslverr`` and
data 0, unless the core had already carried it out. Such an access may
complete with its own answer instead: a read with the value read, a write
with OKAY, whose effect the reset then clears. A write refused with
``apb_pslverr`` may also have taken effect before the reset cleared it. An
answer marked OKAY never carries a value that the register did not hold
(1.5).
The bridge learns that the core has left reset within four ``pclk`` cycles
after the stretch ends, and accesses are then carried out normally. In every
release the stretch lasts at least 48 ``clk`` cycles, so an access whose
SETUP is in the first ``pclk`` cycle after ``rst_n`` rises completes after
three ``pclk`` cycles with ``apb_pslverr`` and data 0.

While ``presetn`` is asserted, the engine keeps calibrating, ``irq`` is low
and ``apb_pready`` is low. An access that was crossing when ``presetn`` came
may or may not take effect. After ``presetn`` is released, a transfer whose
SETUP is in the first cycle is carried out normally, because the bridge starts
on ``apb_psel`` alone.

Order of requests that meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB coefficient write while the update commits
     - The write is refused with ``apb_pslverr``, since ``CTRL.ENABLE`` is set
       whenever an update runs.
   * - ``CTRL.ENABLE`` cleared in the cycle of a commit
     - The set counts as committed and is sent in full if automatic apply is
       on.
   * - ``CTRL.APPLY`` while a set is being sent
     - Refused with ``apb_pslverr`` if an iteration is under way; otherwise a
       second burst of the set in use follows the first.
   * - ``LAG``, ``THRESHn`` or ``STEP`` written in mid-iteration
     - Used from the next correlation on.
   * - ``IRQ_STATUS`` bit cleared in the cycle that sets it
     - The bit stays set.
   * - ``SATURATED`` written with 1s in the cycle of a commit (1.1)
     - The bits of that commit's mask stay set, and every other bit written
       with 1 in an enabled byte is cleared. ``SATURATE`` follows the rule
       above. A write and a commit in different cycles take effect in the
       order of their cycles.
   * - Commit whose set clipped nothing (1.1)
     - ``SATURATED`` and ``SATURATE`` keep the bits of earlier commits.
   * - ``CTRL.ENABLE`` cleared before the commit (1.1)
     - The iteration is aborted. ``IRQ_STATUS.DONE``, ``SATURATED`` and
       ``SATURATE`` stay as they were, even where the update had already
       clipped.
   * - ``CTRL.ENABLE`` cleared in the cycle of a commit (1.1)
     - The set counts as committed, so its mask is ORed into ``SATURATED``
       and ``SATURATE`` is set if the mask is not empty.
   * - APB coefficient write (1.1)
     - Neither ``SATURATED`` nor ``SATURATE`` changes, whether or not the
       coefficient's bit is set.
   * - ``rst_n`` asserted in mid-update or at a commit (1.1)
     - The reset wins. The iteration is lost, and ``SATURATED``,
       ``SATURATE`` and ``IRQ_ENABLE.SATURATE`` read 0 after the reset.
       The lost iteration's clips are never recorded.
   * - ``presetn`` asserted in mid-update (1.1)
     - The update and its commit go on, and the commit sets the status as
       usual. ``irq`` is low while ``presetn`` is asserted and follows the
       status again after the release. A ``SATURATED`` or ``IRQ_STATUS``
       write that was crossing may or may not take effect.
   * - APB access while ``rst_n`` is asserted
     - ``apb_pslverr``, data 0 and no effect, at once from the second
       ``pclk`` edge (see Resets).
   * - Abandon while ``ABANDONS`` reads 65,535 (1.4)
     - ``ABANDONS`` stays at 65,535, and ``IRQ_STATUS.ABANDON`` is set.
   * - ``IRQ_STATUS.ABANDON`` cleared with ``ABANDONS`` at 65,535 (1.4)
     - The bit clears, and the next abandon sets it again.
   * - ``rst_n`` asserted with ``ABANDONS`` at 65,535 (1.4)
     - ``ABANDONS`` reads 0 from the first access that the bridge carries
       out after the reset.
   * - Stream words while ``rst_n`` is asserted
     - Ignored; the first capture after the reset starts no earlier than the
       end of the stretch.
