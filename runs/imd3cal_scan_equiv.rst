Top scan order and equivalence
==============================

The top's chains 0 to 7 used to start at the scan input ports, pass the
top's own ``clk`` flops and then enter ``u_bank0``. The synthesized netlist
drives ``u_bank0/scan_in[7:0]`` from the ports, so sign-off's ``equiv`` and
``rtl`` checks found eight macro inputs that differ, and ``rtl`` left the
next state of ``u_update.coef_new[176]`` undecided beside them.

Fix
---

The place stage now starts chains 0 to 7 at ``u_bank5/scan_out[i]`` and
ends them at the port ``scan_out[i]``. The stitcher takes an instance output
pin as a chain input, follows the buffers that timing-driven placement had
put between that pin and the port, moves the port to the chain's last flop
and removes the buffers that no longer drive anything. Every bank pin then
has the net that synthesis gave it, and only the scan outputs, which the
configuration lists as inserted, differ from the synthesized netlist.

The same routed top (commit ``7cd4153``, which also carries the grid change
of ``runs/imd3cal_grid.rst``) was checked with
``signoff run signoff/imd3cal.toml --only equiv,rtl -j 3``.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (whole run of 9a970a6)
     - After (7cd4153)
   * - ``equiv`` macro inputs
     - 8 of 1,884 differ (``u_bank0/scan_in[7:0]``)
     - 1,884 of 1,884 proved equal
   * - ``rtl`` macro inputs
     - 8 of 1,884 differ
     - 1,884 of 1,884 proved equal
   * - ``rtl`` register next states
     - 1 of 7,320 undecided (``u_update.coef_new[176]``)
     - 7,320 of 7,320 proved equal
   * - ``rtl`` run time
     - 824 s
     - 65 s

With the scan difference gone, the register that had been undecided was
proved like every other, so no separate proof of it was needed. The
undecided result came with the macro differences, and its cause was not
traced further. The three pending rows for these items were removed.

Scan shift
----------

``make scan-top`` traced every chain of the routed top back from its scan
output and shifted a pattern through all nine chains.

.. code-block:: text

   trace: chain 0 on clk: 902 flops of the level and 6 bank segments of 4872 in all, 0 inverters, 5774 in the shift path
   trace: chain 7 on clk: 903 flops of the level and 6 bank segments of 4926 in all, 0 inverters, 5829 in the shift path
   trace: chain 8 on pclk: 95 flops of the level, 0 inverters, 95 in the shift path
   9 passed, 0 failed
   scan-top: PASS

The trace now also fails a chain whose top flops come before a bank, or
whose last bank is not the one that the chain list names as its input.
Each chain stays in one clock domain. 86 flops, the first stages of the
synchronizers and the registers behind the APB handshake, still end no
chain.

Not checked
-----------

- The own equivalence run (``make equiv-top``) no longer ties the banks'
  scan inputs on both sides. On the same routed top it proved the final
  database equivalent to the RTL in 18 s, with ``scan_en`` held at 0 and
  the six banks compared at their pins.
- The chain wire grows, because each chain's first top flop lies where the
  snake order puts it, up to the spine's far end from ``u_bank5``. Shift
  timing covers that wire and passed in the routed top.
