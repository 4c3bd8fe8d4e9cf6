DRC windows of run r36
======================

Sign-off's drc group runs the deck on 131 of the die's 651 windows in each draw, and ``--seed`` draws
others. The release run r36 drew once (the sign-off run's own draw) and seeds 1 to 4 were run on its
final database for the release record (runs/release_1_2.rst). After the release, seeds 5 to 10 were
run on the same database, each with its own ``--out``, three at a time at four threads each. Every
draw passed with 0 violations; the markers in rules that stock blocks break too are not judged.

.. list-table::
   :header-rows: 1

   * - Draw
     - drc group
     - Time
     - Markers not judged (rules)
   * - seed 5
     - passed, 3 of 3 items
     - 1,027 s
     - 57,814 (15)
   * - seed 6
     - passed, 3 of 3 items
     - 998 s
     - 56,953 (16)
   * - seed 7
     - passed, 3 of 3 items
     - 1,013 s
     - 56,179 (16)
   * - seed 8
     - passed, 3 of 3 items
     - 992 s
     - 58,950 (16)
   * - seed 9
     - passed, 3 of 3 items
     - 969 s
     - 59,202 (16)
   * - seed 10
     - passed, 3 of 3 items
     - 984 s
     - 57,110 (16)

The tool's lines are in runs/drc_windows/drc_seeds_5_10.txt.

Windows covered
---------------

runs/drc_windows/windows.py reads the window clips that each draw leaves in its drc folder and counts
the distinct windows over the draws (its header says how). Over the eleven draws (the sign-off run's
and seeds 1 to 10) it found 311 distinct windows::

   culcairn_scu/drc: 131 clips, 131 distinct windows, 131 not in an earlier folder, 131 in all so far
   drc_seed1/drc: 131 clips, 131 distinct windows, 60 not in an earlier folder, 191 in all so far
   drc_seed2/drc: 131 clips, 131 distinct windows, 38 not in an earlier folder, 229 in all so far
   drc_seed3/drc: 131 clips, 129 distinct windows, 21 not in an earlier folder, 250 in all so far
   drc_seed4/drc: 131 clips, 131 distinct windows, 25 not in an earlier folder, 275 in all so far
   drc_seed5/drc: 131 clips, 131 distinct windows, 10 not in an earlier folder, 285 in all so far
   drc_seed6/drc: 131 clips, 131 distinct windows, 7 not in an earlier folder, 292 in all so far
   drc_seed7/drc: 131 clips, 131 distinct windows, 5 not in an earlier folder, 297 in all so far
   drc_seed8/drc: 131 clips, 131 distinct windows, 7 not in an earlier folder, 304 in all so far
   drc_seed9/drc: 131 clips, 131 distinct windows, 6 not in an earlier folder, 310 in all so far
   drc_seed10/drc: 131 clips, 131 distinct windows, 1 not in an earlier folder, 311 in all so far
   union: 311 windows at 311 places

The count levels off near 311, far below 651, and the second draw shared 71 windows with the first
where a uniform draw of 131 from 651 would share about 26, so the draws are not uniform over the die.
How the tool chooses its windows was not read. The count is also a lower bound: a clip holds whole
shapes that reach into its window, so two windows whose clips hold only long straps (over an SRAM,
which the deck sees as its LEF pins) have the same key and count once. The 340 windows not counted
were not shown to be empty or covered.
