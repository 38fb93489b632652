DRC coverage of the released top
================================

On ASAP7 the sign-off command runs the deck on a sample of 10 um windows
rather than on the whole merged GDS: 236 of the top's 1,176 windows and 36
of the bank's 156 in each whole run. About half of each draw is the same in
every draw, and the rest changes with ``--seed``. To widen the top's
coverage for release 1.0.1, four further draws ran on the released GDS
(``final.def`` 82a0af283274, the same layout as the release runs), each with
its own output folder and two threads, side by side::

   signoff run signoff/imd3cal.toml --only drc --seed N -j 2 --out build/so_drc_seedN

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - release run, commit ``ae2e703`` (default draw)
     - 236
     - 0
     - 148,343
     - in the whole run
   * - ``--seed 1``
     - 236
     - 0
     - 151,135
     - 3,971 s
   * - ``--seed 2``
     - 236
     - 0
     - 149,838
     - 3,922 s
   * - ``--seed 3``
     - 236
     - 0
     - 147,766
     - 3,986 s
   * - ``--seed 4``
     - 236
     - 0
     - 152,273
     - 4,189 s

Every draw passed with 3 of 3 items. The windows of the five draws were
told apart by the position of the cell layers in each window's GDS, which
the runs leave in their ``drc`` folders. Together they cover 514 distinct
windows of 1,176 (44% of the die), and 122 windows lie in all five. The
count was made with a short script outside the project and is approximate
where two windows at the die's edge share a rounded position.

Not checked
-----------

- 662 of the top's windows, about 56% of the die, were not run through the
  deck in any draw. The whole GDS was never checked in one run, because a
  draw of 236 windows takes about an hour on two threads.
- The bank was checked only in the draw of its own whole run (36 of 156
  windows).
