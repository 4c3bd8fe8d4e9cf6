Run r15: the ECO in rounds, on run r09's routed layout
======================================================

Both earlier ECO tries (r07, r09) removed every wire and routed every net again, the clock nets too, so
the tree's arrivals moved after the hold repair, and setup and hold got worse. The ECO of commit
0944886 keeps the wires of every net it does not change and never moves a clock wire. We ran it by
hand on r09's routed layout (base 6_1_fill.odb with the flow's 6_final.spef), step by step with the
variables of the flow-eco rule, at six threads, with the setup repair aiming 10 ps above zero and two
rounds. Figures are from the flow's own extraction of each round. Hold in func and shift comes from
separate sessions with the mode set, one corner each.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 before the ECO
     - Round 1
     - Round 2
   * - Setup WNS / TNS at SS
     - -32.5 / -285.1 ps
     - -16.0 / -160.2 ps
     - -12.9 / -14.9 ps
   * - Hold at FF, func / shift
     - -8.2 / +0.1 ps
     - +0.3 / +0.3 ps
     - +0.3 / +0.3 ps
   * - Hold at SS, func / shift
     - +10.2 / +13.8 ps
     - +14.9 / +24.9 ps
     - +15.0 / +25.1 ps
   * - Pins over the slew limit, SS / FF
     - 40 / 50
     - 0 / 0
     - 0 / 0
   * - Placed cells
     - 95,850
     - 95,949
     - 95,951
   * - Nets routed in the round
     - 
     - 577
     - 186
   * - Clock wires changed, of 1,112
     - 
     - 0
     - 0
   * - Time, setup step and hold step
     - 
     - 3 + 24 min
     - 3 + 23 min

How the clock wires stay put: before detailed routing each clock net's wire is encoded again with the
wire type FIXED (the same points, vias and patches), which the router neither rips up nor rewrites,
and set back to ROUTED after it. Each clock wire is compared with its copy from before the edits after
global routing and after detailed routing, and the step stops if one differs. None did. Outside the
routed set the router changed 27 and 17 other nets' wires. No DRT-1231 occurred, since every net with a
pin on a cell beside a changed one is routed again too. The router ended with 0 violations and
check_antennas with 0.

Fixes found on the way, all in eco.tcl: the round's database is written before extraction (written
after it, the next route read the reordered wires as zero-length segments, reported 3.08 million
violations and crashed); nets that the setup step reconnected are estimated again in the hold step
(their stale SPEF hid a 33 ps hold miss on the scan hop operand_now[104] into issue_addend_select[5]);
setup repair runs without buffering (RSZ-0074 on an incremental route) and without pin swaps (a 69-pin
net routed anew lost 17 ps to one load); Vt swaps are neither moved nor routed again. The one hold miss
of r07 and r09 is gone after round 1.

Setup was not met. The repair read +10.1 and +10.2 ps before routing in the two rounds and -16.0 and
-12.9 ps once routed and extracted, so from commit b2ab6e2 the ECO aims 30 ps above zero. Round 2
gained 3.1 ps, more than the 1 ps of the stop rule, so a third round would have run.

Not checked: sign-off on these databases, do-6_report and do-gds after the ECO (the whole flow-eco rule
first ran in run r14), DRC and LVS decks, IR drop, the own scripts.
