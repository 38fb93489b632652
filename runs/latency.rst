Observation read latency
========================

The specification gives six cycles from the observation read-address
register to the lane input register, identical for every bank, within a
bound of seven (specification, Observation read latency). This record
measures that path on the netlists. The figures come from ``make latency``
with ``CHECKS_BANK_DEF`` and ``CHECKS_TOP_DEF`` pointing at copies of both
levels' routed ``final.def``, the bank's (7096256ed14a) and the top's
(d7f86c9cf49d), taken together. Runs on the same bank with the top's
placement, and on older layouts of both levels, gave the same counts.

How it is measured
------------------

The simulation runs the top's netlist with six copies of the bank's netlist,
one module for each of ``u_bank0`` to ``u_bank5``, at zero delay. Cells are
modelled from their Liberty functions by ``tests/latency/liberty_cells.py``,
and the SRAM and the clock gate take the own models in ``tb/models/``.

The bench resets both domains, sets ``LAG`` to 0 and ``CTRL.ENABLE``, and
sends one capture of 3,072 words through the ports. Each sample carries its
word index in I from bit 4 up, the bits that the lane input register keeps,
and its half in Q. At lag 0 every bank's lanes take the bank's own words, so
the path from one bank's address register to its own lanes is measured
alone.

``tests/latency/probes.py`` finds the flops of ``u_read.obs_addr0``,
``u_read.obs_addr1``, ``u_read.low_odd1``, ``u_read.obs_read0`` and
``obs_read1``, and of each lane's ``raw_y_i`` and ``raw_y_q``, by their names
in the bank netlist, and the bench prints them once a cycle. For every read
cycle ``tests/latency/latency_check.py`` takes the bank word from the address
registers and counts the cycles until each lane input register first holds
that word's sample. A read that never arrives, a wrong half, an unknown
address or a bench that does not finish fails the check.

Results
-------

Every bank showed 512 read cycles, each taken by both lanes::

   latency check: bank 0: 512 read cycles, latency in cycles and count {6: 1024}
   ...
   latency check: bank 5: 512 read cycles, latency in cycles and count {6: 1024}
   latency check: PASS, 6 cycles in every bank, bound 7

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Latency (cycles)
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6

The latency is that of the specification's table, and the spare seventh
stage is not in use. The whole run, capture and correlation, takes about
3,900 cycles and a few seconds.

Self test
---------

``make latency-selftest`` splices one more flop, behind an inverter to keep
the polarity, after each of the 64 ``u_read.obs_data`` flops of bank 3's
copy. The check found that bank one cycle late and failed::

   latency check: bank 3: 512 read cycles, latency in cycles and count {7: 1024}
   latency check: the banks differ, latencies [6, 7]
   latency check: FAIL

Not checked
-----------

Only lag 0 is run, so a read of one bank reaching another bank's lanes
through the crossbar is not timed here; the function of those routes is the
testbench's. The one-lane build was not simulated, because no one-lane
netlist exists; the check reads the lane count from the probes and pairs the
two reads of a word with its two halves for it. The simulation has no cell
delays, so the count says nothing of timing, which the flat timing run
covers.
