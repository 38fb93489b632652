Observation read latency
========================

The specification gives six cycles from the observation read-address
register to the lane input register, identical for every bank, within a
bound of seven (specification, Observation read latency). At a lag other
than 0 a lane takes words that another bank's SRAMs hold, through the
crossbar's rotation by r = L mod 12 and the bank's word adjustment, so the
path runs from one bank's address register to another bank's lanes. This
record measures that path on the routed netlists at every lag from 0 to 63.

The figures come from ``make latency`` and ``make latency-selftest`` with
``CHECKS_BANK_DEF``, ``CHECKS_TOP_DEF`` and ``CHECKS_BANK_LEF`` pointing at
copies of both levels' routed ``final.def`` and the bank's LEF, taken
together, ``CHECKS_THREADS=2`` and ``BUILD`` set to a private folder. Set
``BUILD`` rather than ``CHECKS_LAYOUTS`` for such a run, because a
``CHECKS_LAYOUTS`` given on the command line also skips the rules that write
the netlists.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - Bank ``final.def``
     - 7096256ed14a
   * - Top ``final.def``
     - 9f95c46f07fd
   * - Bank LEF
     - 4c7d2c27c1a0
   * - Bank netlist written from the layout
     - c789dcf15516
   * - Top netlist written from the layout
     - d04f2b6e53de

How it is measured
------------------

``tests/flat_timing/level_parasitics.tcl`` writes each level's netlist from
its layout. The simulation runs the top's netlist with six copies of the
bank's netlist, one module for each of ``u_bank0`` to ``u_bank5``, at zero
delay. Cells are modelled from their Liberty functions by
``tests/latency/liberty_cells.py``, and the SRAM and the clock gate take the
own models in ``tb/models/``.

The bench resets both domains, sets ``LAG`` to 0 and ``CTRL`` to
``ENABLE`` and ``AUTO_APPLY``, and runs 64 iterations. Each capture starts
after the previous set has left the coefficient port. While correlation L
reads, the bench writes L + 1 to ``LAG``, which the engine samples at the
end of the next capture. After each correlation it reads ``LAG_USED`` back
and stops if it differs. Every sample carries its capture word in I from
bit 4 up, its half in Q bit 4, the capture's number in Q bits 13:8, and a
marker in Q bit 14 that tells it from the zeros of a half with no partner.

``tests/latency/probes.py`` finds the flops of ``u_read.obs_addr0``,
``obs_addr1``, ``low_odd1``, ``high_odd1``, ``low_ok1``, ``high_ok1``,
``obs_read0`` and ``obs_read1``, and of each lane's ``raw_y_i`` and
``raw_y_q``, by their names in the bank netlist. The bench prints a bank's
read registers in every cycle with a read and a lane input register when it
changes. ``tests/latency/latency_check.py`` then works as follows:

1. It takes the bank word of each valid half from the address register of
   that half's SRAM, so that a bank reading two words at an odd r, and a
   half beyond bank word 511, are followed exactly.
2. Half x of bank word w in bank b is observation sample
   s = 2(6w + b) + x. The lane that takes it pairs it with reference sample
   u = s − L. With two lanes that is lane u mod 2 of bank (u mod 12) div 2,
   in read cycle u div 12 (specification, Read scheduling and the crossbar).
   The check fails where the bank reads the sample in another read cycle.
3. It counts the cycles from that read to the first later cycle in which
   that lane's input register holds the sample, with the capture's number.

The latency is given to the bank whose address register issued the read.
A sample that never arrives, a lane that takes a sample that no read sent
it, a bank that sends fewer samples than have a partner at that lag, a
missing lag, a lag read back wrong, an unknown flag or address, or a bench
that does not finish, fails the check. Every bank must show one latency over
all 64 lags, the same in every bank, and at most seven cycles.

Results
-------

The run took 239,877 cycles and 51 s, netlist copies and compilation
included. Over the 64 lags each bank sent its samples to the lanes of all
six banks, and every sample arrived six cycles after its read::

   latency check:  lag   r  k   bank 0  bank 1  bank 2  bank 3  bank 4  bank 5
   latency check:    0   0  0   6       6       6       6       6       6
   latency check:    1   1  0   6       6       6       6       6       6
   latency check:    2   2  0   6       6       6       6       6       6
   latency check:    3   3  0   6       6       6       6       6       6
   latency check:    4   4  0   6       6       6       6       6       6
   latency check:    5   5  0   6       6       6       6       6       6
   latency check:    6   6  0   6       6       6       6       6       6
   latency check:    7   7  0   6       6       6       6       6       6
   latency check:    8   8  0   6       6       6       6       6       6
   latency check:    9   9  0   6       6       6       6       6       6
   latency check:   10  10  0   6       6       6       6       6       6
   latency check:   11  11  0   6       6       6       6       6       6
   latency check:   12   0  1   6       6       6       6       6       6
   latency check:   13   1  1   6       6       6       6       6       6
   latency check:   14   2  1   6       6       6       6       6       6
   latency check:   15   3  1   6       6       6       6       6       6
   latency check:   16   4  1   6       6       6       6       6       6
   latency check:   17   5  1   6       6       6       6       6       6
   latency check:   18   6  1   6       6       6       6       6       6
   latency check:   19   7  1   6       6       6       6       6       6
   latency check:   20   8  1   6       6       6       6       6       6
   latency check:   21   9  1   6       6       6       6       6       6
   latency check:   22  10  1   6       6       6       6       6       6
   latency check:   23  11  1   6       6       6       6       6       6
   latency check:   24   0  2   6       6       6       6       6       6
   latency check:   25   1  2   6       6       6       6       6       6
   latency check:   26   2  2   6       6       6       6       6       6
   latency check:   27   3  2   6       6       6       6       6       6
   latency check:   28   4  2   6       6       6       6       6       6
   latency check:   29   5  2   6       6       6       6       6       6
   latency check:   30   6  2   6       6       6       6       6       6
   latency check:   31   7  2   6       6       6       6       6       6
   latency check:   32   8  2   6       6       6       6       6       6
   latency check:   33   9  2   6       6       6       6       6       6
   latency check:   34  10  2   6       6       6       6       6       6
   latency check:   35  11  2   6       6       6       6       6       6
   latency check:   36   0  3   6       6       6       6       6       6
   latency check:   37   1  3   6       6       6       6       6       6
   latency check:   38   2  3   6       6       6       6       6       6
   latency check:   39   3  3   6       6       6       6       6       6
   latency check:   40   4  3   6       6       6       6       6       6
   latency check:   41   5  3   6       6       6       6       6       6
   latency check:   42   6  3   6       6       6       6       6       6
   latency check:   43   7  3   6       6       6       6       6       6
   latency check:   44   8  3   6       6       6       6       6       6
   latency check:   45   9  3   6       6       6       6       6       6
   latency check:   46  10  3   6       6       6       6       6       6
   latency check:   47  11  3   6       6       6       6       6       6
   latency check:   48   0  4   6       6       6       6       6       6
   latency check:   49   1  4   6       6       6       6       6       6
   latency check:   50   2  4   6       6       6       6       6       6
   latency check:   51   3  4   6       6       6       6       6       6
   latency check:   52   4  4   6       6       6       6       6       6
   latency check:   53   5  4   6       6       6       6       6       6
   latency check:   54   6  4   6       6       6       6       6       6
   latency check:   55   7  4   6       6       6       6       6       6
   latency check:   56   8  4   6       6       6       6       6       6
   latency check:   57   9  4   6       6       6       6       6       6
   latency check:   58  10  4   6       6       6       6       6       6
   latency check:   59  11  4   6       6       6       6       6       6
   latency check:   60   0  5   6       6       6       6       6       6
   latency check:   61   1  5   6       6       6       6       6       6
   latency check:   62   2  5   6       6       6       6       6       6
   latency check:   63   3  5   6       6       6       6       6       6
   latency check: bank 0: 65146 samples at 64 lags to the lanes of banks [0, 1, 2, 3, 4, 5], latency in cycles and count {6: 65146}
   ...
   latency check: bank 5: 65251 samples at 64 lags to the lanes of banks [0, 1, 2, 3, 4, 5], latency in cycles and count {6: 65251}
   FIGURE obs_read_latency_lags 64
   FIGURE obs_read_latency_cycles 6
   latency check: PASS, 6 cycles from every bank at 64 lags, bound 7

.. list-table::
   :header-rows: 1

   * - Run
     - Lags
     - Samples timed
     - Latency (cycles)
     - Result
   * - Before, lag 0 only, earlier routed top (d7f86c9cf49d)
     - 1
     - 6,144
     - 6 in every bank
     - pass
   * - After, routed top 9f95c46f07fd
     - 64
     - 391,200
     - 6 in every bank at every lag
     - pass

The latency is that of the specification's table at every rotation, on both
sides of the word adjustment and at the largest lag, and the spare seventh
stage is not in use.

Self test
---------

``make latency-selftest`` splices one more flop, behind an inverter to keep
the polarity, after each of the 64 ``u_read.obs_data`` flops of bank 3's
copy, and runs the same 64 lags. It passes only if the check fails, finds
bank 3 at seven cycles and the other five banks at six, and covers all 64
lags. It passed in 59 s. Bank 3 was late at every lag, whichever lanes took
its samples::

   latency check:    0   0  0   6       6       6       7       6       6
   latency check:   37   1  3   6       6       6       7       6       6
   latency check:   63   3  5   6       6       6       7       6       6
   latency check: bank 3: 65211 samples at 64 lags to the lanes of banks [0, 1, 2, 3, 4, 5], latency in cycles and count {7: 65211}
   latency check: the banks differ, latencies [6, 7]
   latency-selftest: PASS (bank 3 was found one cycle late at every lag, the others on time)

The check was also given edited copies of a three-lag log by hand, and it
failed on each. With correlation 2 relabelled as lag 3, no sample of that
correlation reached the lane that lag 3 gives it, and the lag set no longer
matched. With nine of bank 4 lane 1's values one cycle later at lag 1, bank 5
showed 6 and 7 cycles at that lag. Without the bench's closing line, the log
was refused. These edits are not part of the self test.

Not checked
-----------

The lags run in ascending order, each programmed during the correlation
before it, and the lag always comes from ``LAG``. The automatic lag from the
search is not used here, so the path from the search to the read
sequencer's rotation is left to the testbench. The one-lane build was not
simulated, because no one-lane netlist exists. For it, the check pairs each
sample with the read of its own half and skips the other read of the same
word. The simulation has no cell delays, so the count says nothing of
timing, which the flat timing run covers.

Final layouts with hold repair at missing ends only
---------------------------------------------------

``make latency`` ran again at commit ``f7fc410`` on the rebuilt top
(``final.def`` 82a0af283274, with 1,119 hold cells against 6,658) and the
same bank (``final.def`` 7096256ed14a), once from the flow's build and once
in the sign-off make. Both passed with six cycles from every bank at all 64
lags; the flow build's run printed::

   latency check: bank 0: 65146 samples at 64 lags to the lanes of banks [0, 1, 2, 3, 4, 5], latency in cycles and count {6: 65146}
   latency check: bank 5: 65251 samples at 64 lags to the lanes of banks [0, 1, 2, 3, 4, 5], latency in cycles and count {6: 65251}
   FIGURE obs_read_latency_lags 64
   FIGURE obs_read_latency_cycles 6
   latency check: PASS, 6 cycles from every bank at 64 lags, bound 7
