Run r26: first release candidate of 1.1
=======================================

Run r26 is ``make signoff`` with no variables from a clean clone of commit e35523c, with an empty build
folder, on this machine (15 cores, 48 GB). It holds every fix of runs r23 and r24 (names and crossing
patterns, the 20 ps slew margin, the buffer halfway to a far flip-flop), the tr_msg pins that end short
of the bounding box's diagonal, the reroute stage driven by sign-off's routing report, and the new gates
of s_axis_tready and m_axis_tvalid (commit 5108b89; the SDC's scan-mode false path no longer names those
two outputs, e35523c). A run of commit 52c449a, started two minutes earlier, was stopped before its
synthesis ended once 5108b89 was committed; it decided nothing. r26 started at 12:58.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis, floorplan, scan and placement
     - 12:58
     - 16
   * - Clock tree (no flip-flop more than 60 um from its leaf buffer, so no buffer was added)
     - 13:14
     - 8
   * - Global route and its repair
     - 13:22
     - 15
   * - Detailed route (41.5 min), fill, base report
     - 13:37
     - 58
   * - ECO round 1 (setup step 160 s, hold step 1,167 s), kept as clean
     - 14:35
     - 22
   * - Final database, sign-off's routing group (passed on the first pass, no net routed again), GDS,
       final report
     - 14:57
     - 14
   * - Sign-off run (8 cores)
     - 15:11
     - 21
   * - Own checks and views beside each other, then the picture
     - 15:32
     - 63

``make signoff`` ended with exit status 1 at 16:35, because ``make flat-timing`` failed (below). The
rtl group's five runs alone and ``signoff run --release`` ran beside the own checks and views.

Flow figures
------------

.. list-table:: The flow's own reports, setup at SS and hold at the report's corner (ps)
   :header-rows: 1

   * - Stage
     - r23
     - r26
   * - After the tree (estimated wires)
     - +22.2 / +9.9
     - +20.5 / +9.9
   * - After global route
     - +19.5 / +9.6
     - +18.3 / +9.6
   * - Routed and extracted, before the ECO
     - -11.5 / -9.2
     - -8.6 / -8.2 (hold: scan_in[0] into its chain's first SI, which the ECO buffers)
   * - ECO, kept round (setup at SS, hold at FF)
     - +23.4 / +5.1 (round 2, at the round limit)
     - +23.4 / +2.9 (round 1, clean)

Global routing ended with no overflow (M2 36.6%, M3 31.9%, M4 26.0%). The ECO started with 13 pins
over the slew limit (r23: 94) and ended with none.

Sign-off
--------

``SIGNOFF PASS culcairn_scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (runs/r26/signoff_lines.txt), with ``--record`` writing runs/signoff.csv. Then ``signoff run
signoff/culcairn_scu.toml --release --out build/signoff/release -j 6`` on the same build:
``SIGNOFF PASS culcairn_scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its
record group passing 24 of 24 against that file (runs/r26/release_lines.txt).

The rtl group passed inside the whole run (326 s) and five more times alone on the same database, each
with its own --out, in 196 to 219 s (runs/r26/rtl_repeat.txt). Every run notes that 11 of 37,655 compare
points (bits of m_axis_tdata) rest on 20,000 random cycles.

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - r26
   * - Setup at SS, TT, FF (func)
     - +23.4, +115.1, +155.6 ps
   * - Hold at FF, TT, SS
     - +5.2, +12.4, +24.2 ps
   * - Worst port output setup at SS
     - +85.7 ps, m_axis_tvalid from the reset synchronizer's second stage (r23: +21.5 ps through the
       scan bypass and the reset tree)
   * - Port-register skew, clk; clock-pin slew at TT
     - 37.6 ps; 33.9 ps
   * - Mean clk arrival at the registers, SS / TT / FF
     - 400.4 / 312.5 / 263.9 ps
   * - Static IR drop, VSS / VDD
     - 2.32% / 2.06%
   * - Power, PROVE workload at SS
     - 106.6 mW (SRAMs 70.4 mW, estimate)
   * - Wire length, vias
     - 684,357 um, 982,034
   * - Placed cells (sign-off's count), after synthesis
     - 89,235, 85,595
   * - Mutants, control mutants
     - passed (2 of 2 items); control survivor 90 as before

Own checks and views
--------------------

Every own check passed but flat timing (runs/r26/own_lines.txt): the loop report (5,221 loop
flip-flops in 131 groups, worst 240.4 ps setup at SS and 25.1 ps hold at FF), SLVT at 19.6%, utilization
56.2% in the own report and 55.8% over the L core in the floorplan check, the clock report, the
four-state simulation, the scan shift of all eight chains and the floorplan check (861 port buffers, at
most 4.6 um from an input pin and 2.9 um from an output pin).

``make views`` passed (runs/r26/views_check.txt): every table point of the setup, hold and
clock-to-output models within 0.01 ps of the layout at SS and FF (251,860 points a corner), the
standalone SDCs within 0.00 ps, and the R0 and MY pair timed from the views with +678.6 ps setup and
+204.2 ps hold at SS. The pin access check passed on all three pairs, 1,768 pins each with 0
violations, in 6.2 minutes; the global router reported 180 overflows in R0|R0 at the tr_chal pins
(GRT-0116, as in runs/pin_access_1_1.rst) and none in R0|MY and MX above R0, which is the first layout
with the moved tr_msg pins.

Flat timing
-----------

``make flat-timing`` ended ``flat timing: FAIL (23 failures)``. The two stream outputs that failed in
r23 now pass: m_axis_tvalid has +35.2 ps setup flat at SS (+85.7 ps alone). The failures are new, all
hold at FF in func, on 23 tr_msg_data outputs, the worst tr_msg_data[95] at -6.6 ps flat with +27.9 ps
alone. Every core clock output loses 34.5 to 34.8 ps of hold at FF in the top (r23: 31.8 to 32.8 ps), for
the reason given in runs/flat_hold_r23.rst: the block alone charges an output no clock spread between
its launching register and the chip's. In r23 the worst transcript output had +46.5 ps alone; moving
the tr_msg pins shortened those output wires, and 114 of the 390 core clock outputs now close under
45 ps alone at FF.

.. list-table:: Worst slack flat (alone) in func, ps
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - stream in
     - 41.3 (31.7)
     - 48.5 (41.9)
     - 163.2 (155.6)
     - 13.3 (7.6)
   * - stream out
     - 35.2 (85.7)
     - 44.8 (95.5)
     - 192.7 (227.2)
     - 9.7 (44.2)
   * - transcript in
     - 66.0 (55.8)
     - 67.3 (60.8)
     - 310.1 (302.3)
     - 13.5 (7.7)
   * - transcript out
     - 178.5 (229.0)
     - 8.2 (58.9)
     - 373.7 (408.1)
     - **-6.6** (27.9)
   * - APB in
     - 2704.7 (2699.3)
     - 42.6 (42.9)
     - 2777.7 (2774.7)
     - 11.5 (11.9)
   * - APB out
     - 2336.8 (2353.3)
     - 87.9 (104.6)
     - 2585.4 (2595.1)
     - 41.9 (51.5)

In shift every port passed (worst hold flat +6.7 ps at scan_in[0] at FF).

Fix
---

Commit 3e5b807 makes the ECO's hold step ask 40 ps more hold at the 390 core clock outputs than the
SDC's zero minimum budget, on top of the repair's 5 ps margin: 40 ps covers the 34.8 ps that r26's
outputs lose and the 37 to 39 ps that r23's lost with a chip branch as wide as the block's tree. Only
the hold step's session sets it; the setup step writes the constraints that sign-off and the views read,
so the budgets stay as they are. Run r27 repeats the ECO and everything after it with that change
(runs/release_1_1.rst).
