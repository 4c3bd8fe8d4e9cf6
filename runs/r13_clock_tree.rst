Run r13: the clock tree at the sequencer's launches, before and after the copies
================================================================================

Runs r07 and r09 launched their worst paths 53 to 82 ps after the capture. We traced the clock of the
20 worst setup paths at SS that start in u_sequencer and end outside it, on run r09's tree (4_cts.odb,
placement parasitics with clock wires on M5) and routed layout (6_final.odb and its SPEF), and with the
same scripts on the trees of runs r12 (b2fbb97) and r14 (da4a21e) and on r12's routed layout. The
scripts are in runs/r13/ (run_figures.sh runs clock_figures.tcl on one layout, summarize.py tabulates),
and on r09 they reproduce that run's figures exactly. Arrivals are the rising clock, "mid" halfway
between the early and late arrival of the 5% derates.

Cause
-----

On r09 the launching registers (tag_accumulate, tag_expand, size[0], form_a_table, form_b_table,
read_group) and their captures in u_fold and u_operand all hang on the free register tree, none behind a
gate. The worst path's launch is 13 cells from the port (two port repeaters, three balancing delay
buffers, the register root, levels 0 to 3 and 5, the leaf), about 390 ps at SS. At nominal the launches
were barely late (-10.9 to +29.4 ps over the 20 routed paths, +5.9 ps on the worst). The 48 to 89 ps
that the paths paid came mostly from the 5% derate on the levels that launch and capture do not share.
Reconvergence returns what they share, and the two lowest levels alone are about 88 ps on each side.
The lateness of size[0] (+29 ps nominal) came from its leaf buffer 29 um from the parent. The SRAM tap
chains hang above every split point and cancel.

.. list-table:: Insertion of clk at the flip-flops, min / mean / max of the mid arrival, ps
   :header-rows: 1

   * - Layout
     - SS
     - FF
     - SRAM mean SS / FF
   * - r09 tree
     - 353.9 / 385.2 / 418.6
     - 226.4 / 250.4 / 280.0
     - 333.7 / 212.9
   * - r09 routed
     - 355.6 / 384.0 / 411.5
     - 229.6 / 250.4 / 273.3
     - 332.9 / 213.0
   * - r12 tree
     - 337.6 / 360.2 / 395.9
     - 219.0 / 236.3 / 262.6
     - 308.3 / 197.8
   * - r12 routed
     - 349.2 / 369.1 / 400.9
     - 230.7 / 245.5 / 274.2
     - 319.8 / 208.8
   * - r14 tree
     - 359.1 / 406.3 / 441.4
     - 228.9 / 263.9 / 291.3
     - 354.9 / 226.6

.. list-table:: The 20 worst sequencer paths at SS, launch minus capture, ps
   :header-rows: 1

   * - Layout
     - Late launch minus early capture
     - Nominal
     - Left after reconvergence
   * - r09 tree
     - 49.4 to 103.2
     - -10.3 to +44.3
     - 9.7 to 92.8
   * - r09 routed
     - 48.4 to 89.0
     - -10.9 to +29.4
     - 0.9 to 56.4
   * - r12 tree
     - 44.9 to 69.2
     - -8.6 to +15.9
     - 10.5 to 36.5
   * - r12 routed
     - 37.3 to 71.9
     - -21.7 to +17.1
     - 11.8 to 38.3
   * - r14 tree
     - 57.7 to 71.2
     - -1.2 to +11.9
     - 22.0 to 43.3

What changed
------------

The fix went into the RTL rather than the tree: each destination slice has its own copy of the select
(commit e4bb7cd), so a launch and its captures sit in one neighbourhood. The late launchers of r09 are
gone from the 20 worst paths on every later layout, the worst nominal lateness falls from +44 ps to
+16 ps (r12) and +12 ps (r14), and the worst derated difference from 103 ps to 71 ps. The derate on the
unshared levels is still paid, since the copies do not hang on their captures' leaves. On r12's routed
layout the worst path (fold_select[12] into set B's write data) launches 14.3 ps before its capture and
fails on its 955 ps of data delay, so the remaining setup misses are not the tree's.

With the same hooks the builder inserted 11, 7 and 17 balancing delay buffers on r09, r12 and r14,
which moves the insertion by about 25 ps either way. r14's wider spread at SS (82 ps) comes from the
gated lane and round-sum branches.

We also tried a tree change on r09's placement: the registers that launch failing paths move to a
buffer of their own fed about two levels higher, 30 ps earlier. It brought those launches to 27 to 37
ps after their captures (51 to 72 before), but the setup slack after the tree's repair did not improve
(+17.6 ps against +20.4 ps with a 20 ps margin), because the remaining worst paths were the drainer's
port paths. With the copies in place the change has no target, and it was not taken into the flow.

Not checked: sign-off's clock checks at TT on these layouts, shift mode, hold paths (only the worst
hold slack, +3.0 ps at FF on r12 routed), and the routed layout of r14 with these scripts.
