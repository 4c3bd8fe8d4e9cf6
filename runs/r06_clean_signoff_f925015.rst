r06: make signoff from a clean checkout of f925015
==================================================

Run: ``make signoff`` in a fresh clone of commit f925015 with an empty build folder and an empty HOME,
8 threads for the flow and for the sign-off command, 00:07 to 03:02 UTC: the flow to 01:42, the
sign-off run to 02:26, then the project's own scripts. At that commit the target ends at the flow's final stage (no ECO) and
judges variant base. The clone lay outside the workspace that holds the locked files, so the lock
check had nothing to compare (N/A); every other group ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2.4 min
   * - Floorplan, power grid
     - 1.2 min
   * - Placement (global 5.7 min)
     - 8.5 min
   * - Clock tree and repair
     - 9.4 min
   * - Global route and repair
     - 19.1 min
   * - Detailed route
     - 38.3 min (17.4 GB)
   * - Fill, final report, GDS
     - about 10 min
   * - ``signoff run``, every group
     - 44 min

Verdict, as printed::

    SIGNOFF OPEN culcairn_scu (not signed off): 22 passed; open: rtl, ir, slack, clocks, electrical, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

The flow reproduced run r03 exactly: the same worst paths and figures in every failing item (setup
-39.6 ps at SS over 88 endpoints, hold -10.4 ps at FF on tr_chal_data and -24.1 ps in shift at
scan_in[5], port-register skew 55.2 ps, clock-pin slew 117.3 ps at TT, three pins at 0.335 ns of
slew, IR drop 3.006% on VDD, 2,751 registers reported as differing by the rtl check) and the same
passes (DRC deck, LVS, equivalence, gate simulation 24 of 24, crossings, bench 16 of 16 items, coverage,
power 107.0 mW). The record check failed because runs/signoff.csv did not exist yet.

Figures from report.json: synthesized cells 85,579, cell area 13,092 um2, wire length 699,130 um,
clock latency 389 ps at SS, clock skew 86 ps, 51,060 timed endpoints, 10 exceptions over 1,783
endpoints.

The project's own scripts then ran on the final layout and passed: loop report (worst setup 249 ps at
SS, worst hold 27 ps at FF, no exception), Vt mix (SLVT 18.8% of placed cells), utilization (57.1% of
the L core), clock report (clk skew 86.2 ps at SS and 62.8 ps at FF in func, worst clock-pin slew
130.5 ps at SS on an SRAM clock buffer's input; the SDC sets no clock-path limit, so the script only
reports it), four-state simulation, scan shift through all eight chains, and the floorplan and scan
check. The whole target took 174.5 minutes (682 CPU minutes) beside other runs.

This run is the baseline of the changes that followed: the rtl check (synthesis keeps the state
encoding), the IR drop (set B's M6 straps), the port buffer at scan_in, and the ECO stage (run r05).
