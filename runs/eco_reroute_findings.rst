ECO routing misses that the detailed router does not see
=========================================================

Run r20's ECO left one routing-rule miss, a corner spacing on M2 between u_operand/net13294 (34 pins,
held FIXED by the round as a wide net) and u_operand/net12394 (27 pins). Sign-off's routing check
reported it and the detailed router did not. The ECO then routed those two nets again from a list kept
by hand, which names nothing on a new layout. We looked for the cause and made the reroute stage take
its nets from sign-off's report on the layout that it repairs. r20's database no longer exists, so the
cause was reproduced on a crafted miss in run r23's layout and in OpenROAD's gcd example, not on r20's
miss itself.

The rule and the router's check
-------------------------------

The kit's technology LEF (ASAP7 technology LEF, layer M2) gives::

   PROPERTY LEF58_CORNERSPACING "
   CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02 ;
   " ; # CORNER to CORNER SPACING Rule

M2 wires are 0.018 um wide on tracks 0.036 um apart, so neighbouring tracks leave 0.018 um between
their wires, less than 0.02. Two shapes of different nets on neighbouring tracks whose ends do not
overlap along the track, and stand less than 0.02 um apart along it, are a miss. Cell pins count as
shapes, and several cells have pins on M2: FAx1 (A, B, CI and CON), the scan flip-flops (SDFH pins D,
SE and SI) and the clock gates (CLK).

OpenROAD's detailed router checks the rule in FlexGCWorker (src/drt/src/gc/FlexGC_main.cpp,
checkMetalCornerSpacing and checkMetalCornerSpacing_main), which drops a pair when both of its shapes
are fixed::

   // no violation if fixed
   // if (corner->isFixed() && rect->isFixed() && objPtr->isFixed()) {
   if (rect->isFixed() && objPtr->isFixed()) {
     continue;
   }

Cell pins and obstructions are always fixed shapes there. A net whose wire is FIXED in the database is
read as a fixed net (src/drt/src/io/io.cpp, updateNetRouting: ``if (decoder.getWireType() ==
odb::dbWireType::FIXED) { netIn->setFixed(true); }``), and its wires enter the check as fixed shapes
(src/drt/src/gc/FlexGC_init.cpp, initDRObj: ``currNet->addPolygon(box, pathSeg->getLayerNum(),
pathSeg->getNet()->isFixed())``). No option of ``detailed_route`` changes this. The ECO holds every
clock net, and each wide net that is only a neighbour of a changed cell, FIXED through its detailed
route, while resized and new cells are legalized without regard to those wires. So a corner spacing
between a held wire and a cell's pin on M2, or between two held wires, is never counted by the router
in that round. Sign-off's routing check sets every wire ROUTED and reads the wires back before it runs
``drt::check_drc`` (its script ``routing/tile17.tcl``), so it reports the same pair.

Reproduction on r23's layout
----------------------------

A copy of r23's kept ECO round (5_5_eco_rounds.odb) was given one miss of this kind: a line end of
a_pl_read_data[121] was lengthened, by a patch on its own wire, to 0.010 um short of an M2 pin of
u_bank_a_pr/read_word[116] on the next track. With that wire held FIXED as the round holds its wide
nets, ``detailed_route`` (four threads, 21.6 minutes, pin access included) ended after its first
iteration with ``Number of violations = 0``, and sign-off's routing check on the result then reported::

   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: a_pl_read_data[121] and
   u_bank_a_pr/read_word[116] at 25.442 151.407 um

That is the pattern of r20's record. A second ``detailed_route`` over that result, with the wire ROUTED
again, counted the pair (``Number of violations = 2``, listed as ``Recheck 2`` on M2) and repaired it in
its second iteration (33 minutes), after which sign-off's routing check passed 6 of 6. r20's record says
that its second pass saw nothing. Its log is gone, but note that every progress line of our second
pass's first iteration read ``Completing ...% with 0 violations``, and the count of 2 came only after
them.

The same cases on gcd (stock flow, routed clean, 4 at the first iteration without a case) took under a
minute each and added a miss between two held wires:

.. list-table:: Router's count and the checker afterwards
   :header-rows: 1

   * - Case
     - Held FIXED
     - Router, first iteration and end
     - Miss afterwards
   * - r23, line end 0.010 um from a pin
     - the wire
     - 0, 0
     - reported by sign-off
   * - r23, the result above routed again
     - none
     - 2, 0
     - none (sign-off 6 of 6)
   * - gcd, line end 0.010 um from a pin
     - none
     - 6, 0
     - none
   * - gcd, line end 0.010 um from a pin
     - the wire
     - 4, 0
     - reported by ``drt::check_drc``
   * - gcd, two patches of two nets
     - both nets
     - 4, 0
     - reported by ``drt::check_drc``
   * - gcd, the result above routed again
     - none
     - 8, 0
     - none

``drt::check_drc`` alone also reports false markers where its tiles meet. On the stock gcd result it
gave five, among them a corner spacing on M2, all across the tile edge at y = 3.99 um. Sign-off's
routing check leaves such markers out, and its ``routing/violations.txt`` holds only the misses it
keeps (none on r23's routed base and on its ECO result).

Changes to the holds
--------------------

A second ``detailed_route`` in each round, after the held wires are ROUTED again (flow/scripts/eco.tcl,
after the loop that recodes them, before ``check_clock_wires "detailed routing"``), would repair such
misses, as it did above. It is not in the flow. It costs a full detailed route with pin access (33
minutes at four threads above) in every round, and its repair may rip up a held clock net, which the
clock-wire comparison then rejects, or route a wide net anew, which cost 15 ps in run r18. Releasing the
wide nets near changed cells removes the hold that hides the miss, at that same cost in timing.

Reroute stage
-------------

``make flow-eco-finish`` now writes the final database from the kept round, runs sign-off's routing
group alone on it (``signoff run --only routing``, output in ``build/signoff/eco_routing_N``), and, when
that fails, routes the nets of every miss in the report again on that database
(flow/scripts/eco_reroute.tcl), then writes and checks the final database again, at most three times.
The stage stops with an error when sign-off cannot run, when the report or a line of
``routing/violations.txt`` does not parse, when those lines do not add up to the counts of the failed
items, when a failed item is not a rule miss (an open or a short from sign-off's own trace), when a miss
names no routed signal net, when the router leaves violations, or when misses remain after the third
pass. The hand-made list flow/eco_reroute.txt is gone. The failing inputs of the report reader are in
tests/own/eco_reroute.

.. list-table:: ``make flow-eco-finish`` at four threads (SIGNOFF_CORES=4)
   :header-rows: 1

   * - Kept round
     - First check
     - Routed again
     - Second check
     - Stage
   * - r23's, unchanged
     - passed 6 of 6 (465 s)
     - none
     - none
     - 16 minutes; 6_final.odb identical to r23's (same SHA-1)
   * - r23's routed base with the crafted miss
     - failed, Corner_Spacing/M2: 1 (573 s)
     - a_pl_read_data[121], u_bank_a_pr/read_word[116] (1,057 s, router clean)
     - passed 6 of 6 (390 s)
     - 46 minutes

On a clean round the stage adds one routing check to the old flow (about 8 minutes at four threads),
since the final report was written anyway. Each pass that routes again adds about 18 minutes of routing,
5 of final report and 7 to 10 of checking.

What was run and what was not
-----------------------------

Run in a scratch folder: the gcd flow and its cases, ``signoff run --only routing`` on r23's routed base
(5_route.odb, passed 6 of 6 in 448 s) and on its ECO result (6_final.odb, passed 6 of 6 in 449 s), the
crafted miss on r23's kept round with the wire held and then released, and ``make flow-eco-finish`` on
both rows of the table above, with a copy of the Makefile at four threads. Not run: the stage inside a
whole ``make signoff`` at six threads, the full sign-off, the own checks and the views on any of these
databases, and the second routing pass inside an ECO round. r23 had no routing miss, so the stage has
not yet met a real one, and r20's miss itself could not be examined.

Inside whole runs (r26 and r27)
-------------------------------

Run r26 (``make signoff`` from a clean checkout of e35523c) is the first whole run with the stage. The
kept round passed the first routing check (6 of 6, 335 s), so no net was routed again, and sign-off's
own routing group passed on the final database.

Run r27 repeated the ECO on r26's routed database with the ECO hold step's 40 ps at the core clock's
outputs (commit 3e5b807). The ECO's detailed route ended with 0 violations, and the stage's first check
failed 4 of 9 items on one spot at (168.165, 98.325) um, between the clock leaf net
clknet_leaf_7_u_round_sum/sum_clock, whose wire the round held, and u_round_sum/net19944, a net of the
hold step: Short on M2 (2) and M3 (1), Cut Short on V2 (1), Lef58EolKeepOut on M3 (3), and sign-off's
own trace counted it as 1 short. The stage stopped there, as written, since a short of the trace was
not a rule miss (``eco_reroute: routing item 'shorts' failed and is not a rule miss``). Why the router
left the short was not examined.

Commit ea66b80 lets the stage take a failed ``shorts`` item when every short it names is a Short or
Cut Short miss of the same two nets in the violations file; the stage then routes those nets again with
the rule misses. The item's text must parse (``N shorts: A to B on LAYER at X Y um``, entries joined by
commas, an optional ``and N more``), and the count must equal the named entries plus the unnamed ones.
On r27's kept round the stage found the short listed, routed u_round_sum/net19944 again (2 pins, 808 s
with the router's pin access; the clock net was not among the nets routed again), and the second check
passed 6 of 6 (292 s).

``tests/own/eco_reroute/short_unlisted`` is r27's report with the trace's short moved to a net that no
Short miss names. On it the script stops before it reads a database::

   SCU_REROUTE_REPORT=tests/own/eco_reroute/short_unlisted \
       openroad -no_init -no_splash -exit flow/scripts/eco_reroute.tcl
   Error: eco_reroute.tcl, 108 eco_reroute: the short of clknet_leaf_7_u_round_sum/sum_clock to
   u_round_sum/net20000 on M2 at 168.165 98.325 um is no Short miss in
   tests/own/eco_reroute/short_unlisted/routing/violations.txt

On r27's own report, run the same way with no database, it printed ``ECO reroute: short of
clknet_leaf_7_u_round_sum/sum_clock to u_round_sum/net19944 on M2 at 168.165 98.325 um, listed as a
Short miss`` and went on to the database.
