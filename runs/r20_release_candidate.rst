Run r20: release candidate, the ECO with wide nets held
=======================================================

Run r18's routed database (the flow of commit 384813f from a clean checkout, every port buffer at its
pin) was copied into a fresh clone of commit 208f4c8, and ``make -o flow-final signoff NUM_CORES=6
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran the ECO, the sign-off command, the own checks and the
views there. 208f4c8 changes the ECO only: the setup repair leaves every cell with a pin on a net of 32
pins or more as it is, and such a net keeps its wire, held FIXED through detailed routing, where it is
only a neighbour of a changed cell (run r18 lost 15 ps on a 46-pin net routed anew). The inputs of the
stages before the ECO are the same in both commits.

ECO
---

::

   ECO cells held on nets of 32 pins or more: 32631
   ECO cells new or resized: 73 (27 Vt swaps), nets new or reconnected: 59
   ECO cells near the changes: 84, nets to route: 228, wires removed: 109, clock nets among them kept: 5, wide nets kept: 15
   ECO clock nets with a changed wire after detailed routing: 0 of 1122
   ECO round 1 at the slow corner: setup_wns 15.02 ... hold_wns 25.82
   ECO round 1 at the fast corner: setup_wns 172.44 ... hold_wns 4.92
   ECO stops after round 1 (clean), keeps round 1

.. list-table:: The flow's own figures, SS setup and FF hold (ps)
   :header-rows: 1

   * - Step
     - r18 (ECO of 384813f)
     - r20 (ECO of 208f4c8)
   * - Before the ECO
     - -10.5 / +2.1
     - -10.5 / +2.1
   * - Setup repair, estimated
     - +30.6
     - +30.5
   * - Round 1, routed and extracted
     - -12.0 / +5.1
     - +15.0 / +4.9

The setup repair changed as many cells as before but none on a wide net, and the round lost 15 ps
between its estimate and the extraction instead of 42.

Sign-off
--------

``SIGNOFF FAIL culcairn_scu (not signed off): 27 passed; failed: routing``. Slack passed in every mode
and corner: setup +15.0 ps at SS (product_valid to u_fold/set_b_write_data0[5]), hold +4.9 ps at FF. The
routing check found one rule miss that the router had not reported::

   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_operand/net12394 and
   u_operand/net13294 at 121.288 88.659 um

u_operand/net13294 has 34 pins, so it is one of the 15 wide nets whose wire the round kept FIXED, and
net12394 (27 pins) was routed beside it. The detailed router finished with 0 violations, so it did not
count the corner-spacing miss against a FIXED wire. The kit's DRC deck passed on the GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (r14's layout)
     - r20
   * - Setup at SS / hold at FF
     - +8.8 / +5.0 ps
     - +15.0 / +4.9 ps
   * - Clock-pin slew at TT, port skew
     - 22.6 ps, 37.9 ps
     - 35.5 ps, 21.7 ps
   * - Static IR drop
     - 2.03%
     - 2.03%
   * - Placed cells, power (PROVE at SS)
     - 90,051, 106.9 mW
     - 89,008, 106.6 mW
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

Own checks and views
--------------------

Every own check passed on the layout (runs/r20/own_lines.txt): the loop report (worst 245.2 ps setup at
SS and 24.8 ps hold at FF, no exception), SLVT at 18.8%, utilization 56.0%, the clock report (clk mean
385.7 ps at SS and 252.7 ps at FF, 57.1 and 41.7 ps of skew), the four-state simulation, the scan shift
of all eight chains and the floorplan check (port buffers at most 2.7 um from an output pin and 5.6 um
from an input pin).

The views check passed (runs/r20/views_check.txt). With every port buffer at its pin the late
clock-to-output arcs lie within 2.0 ps of the layout at loads up to 23 fF, where r17's were up to
54.3 ps optimistic at SS and 64.4 ps at FF.

.. list-table:: Views check, worst of each class (ps)
   :header-rows: 1

   * - Class
     - r17 SS / FF
     - r20 SS / FF
   * - Setup and hold arcs
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Late clock-to-output
     - 54.3 / 64.4 (321 and 280 comparisons beyond 3 ps)
     - 2.0 / 2.0
   * - Early clock-to-output
     - 1.6 / 0.6
     - 0.1 / 0.1
   * - Standalone SDC against the project's
     - 0.00 / 0.00
     - 0.00 / 0.00

The two instances read from the views alone, at R0 and MY, timed m_axis_tdata[0] into the other's
s_axis_tdata[0] with +635.9 ps setup and +284.9 ps hold slack at SS, and +828.7 and +126.0 ps at FF.

What failed or went unchecked
-----------------------------

The layout is not signed off: the routing group fails on the one corner-spacing miss. We ran the
detailed router once more on the ECO's database, where the held wires are ROUTED again
(``detailed_route`` with M2 to M7, 4 threads, 19 minutes): it reported 0 violations from its first
pass, so it does not see this miss, and its result was not given to sign-off. The remaining ways are to
destroy and route the two nets again, or to keep a wide net's wire only where no changed net is routed
next to it. We then tried the first by hand on the ECO's database: both nets' wires destroyed, routed
again by incremental global routing and ``detailed_route`` (4 threads, 39 minutes; the router began
at 41 violations and ended at 0). Sign-off's routing check alone on that database (``signoff run
--only routing -D variant=fix``) passed, 6 of 6 items. It is not yet a scripted stage of the flow,
and the other groups, the own checks and the views were not run on it. ``signoff run --release`` was not run, since an item is open. The run is not one ``make
signoff`` from a clean checkout: the stages up to routing are run r18's, and the ECO and checks ran in
a second clone.
