Run r11: wire estimates against extraction on run r09's layout
=============================================================

Run r09 read -0.1 ps of setup slack at SS after the tree, -14.6 ps at global route and -32.5 ps once
extracted, so repair before routing aimed at the wrong target. We timed r09's 200 worst setup paths at
SS (one per endpoint, worst once extracted) three times along the same pins and edges: with the flow's
extraction (base 6_final.odb and 6_final.spef), with the global-route estimate on 5_1_grt.odb, and with
the placement estimate on the same database (clock wires on M5). runs/r11/rc_correlation.tcl does
this in three sessions at two threads each, and its tables are in runs/r11/r09_rc_correlation.txt.
All 200 paths were found in each session, and none starts at a port.

.. list-table:: Estimated minus extracted slack of the same path, ps
   :header-rows: 1

   * - Estimate
     - Mean
     - Median
     - 90th percentile
     - Largest
   * - Global route
     - 11.4
     - 9.8
     - 28.5
     - 45.1
   * - Global route, clock part only
     - 0.1
     - 0.3
     - 2.9
     - 6.1
   * - Placement
     - 52.2
     - 52.0
     - 73.5
     - 91.3

The clock tree reads about 12 ps slower under the estimate at both ends, so the clock part cancels and
the gap is in the data path. At global route the wire capacitance agrees with the extraction within 2%
overall, and the gap is wire delay on a minority of nets: M6 (capacitance 15% over the estimate, 4.9 ps
a wire arc on average), M3, and nets over 100 um (6.4 ps a wire arc). The placement estimate has about
30% less wire delay and 12% less wire capacitance than the extraction.

A per-layer scale of R and C would move the mean and leave the spread, so we carry the gap as a setup
margin in every repair before routing. The 200 paths were picked as the worst once extracted, which
favours paths that the estimate flattered. Over all 1,701 endpoints within 100 ps of failing the
per-endpoint gap has a median of -0.9 ps and a 90th percentile of 15.6 ps, and r09's worst slack moved
by 17.9 ps. The flow takes 20 ps (SCU_SETUP_MARGIN, passed as SETUP_SLACK_MARGIN to repair after the
tree and after global route, and to placement repair under its own name). That covers the 90th
percentile of the unbiased sample and the move of the worst slack; the paths beyond it are left to the
ECO, which repairs on the extraction itself.

Not checked: hold and the fast corner; the placement estimate was timed on the global-route netlist,
not on 4_cts.odb; layer lengths leave out vias. The 28.5 ps figure of the worst 200 paths, which would
have given a 30 ps margin, was not tried in a run.
