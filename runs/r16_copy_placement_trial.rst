Run r16: the sequencer's copies placed at their loads, a trial to global route
============================================================================

Run r12's worst extracted path started at a fold copy that global placement had left 160 um from its
loads, near the sequencer that feeds its D input. We tried moving every copy to the median of its leaf
loads (through buffers and inverters) after global placement, with runs/r16/place_copies.tcl, on a copy
of run r14's database after global placement (commit da4a21e), and continued placement repair, the
tree and global route at three threads. Trial 1 moved each copy with its buffer tree; trial 2 also moved
the enable multiplexer in front of each copy's D input, which trial 1 left behind.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - r14
     - Trial 1
     - Trial 2
   * - Placement repair, start and end WNS
     - -17.9, +20.7
     - -56.5, +20.3
     - -19.2, +20.3
   * - After the tree's repair, WNS / TNS
     - +20.1 / 0
     - +20.5 / 0
     - +19.6 / 0
   * - Global route before its repair, WNS / TNS
     - -75.1 / -2,946
     - -26.0 / -969
     - -54.9 / -2,208
   * - Global route after its repair, WNS / TNS
     - +19.4 / 0
     - +19.4 / 0
     - +19.3 / 0
   * - Hold buffers at the tree and at global route
     - 4,393 and 386
     - 4,274 and 452
     - 4,362 and 496
   * - Distance from copy to its loads, fold and operand copies (mean)
     - 17.6 and 25.2 um
     - 2.6 and 3.4 um
     - 2.7 and 1.9 um

The copies end within a few um of their loads and no longer set the worst path at global route, but
each repair brings every run to the 20 ps margin, so global route cannot tell the versions apart. In
all three the copies launch 64 to 71 ps after the registers that capture from them, about 35 ps after
reconvergence, because they hang on other leaves of the tree. Detailed routing and extraction were not
run, so the trial decides nothing, and the hook is not in the flow. The chains had been stitched before
the move, so each moved copy still drives a scan hop back to its old place.
