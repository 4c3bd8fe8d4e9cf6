Setup before the ECO: global route against the routed layout (run r37)
=======================================================================

Release 1.2's setup target asks for setup at SS before the ECO, positive if the tree work allows. It
was -10.4 ps in run r36 and -10.0 ps in run r37 (flow's extraction, as the ECO's setup step reads it),
while the setup repair at global route ends near zero with a margin of 20 ps asked (SETUP_SLACK_MARGIN).
This record compares r37's global-route database (5_1_grt.odb, wires estimated from the global routes)
with its routed base layout (6_1_fill.odb with the flow's extraction 6_final.spef) at SS, endpoint by
endpoint. It reads r37's build; nothing was changed or run again.

Endpoints
---------

runs/setup_before_eco/ends_global_route.tcl and ends_routed.tcl, then compare.py:

.. code-block:: text

   wns max -0.75            (global route)
   wns max -10.04           (routed, before the ECO)
     -10.0 ps routed,  25.2 ps at global route  u_fold/set_b_write_data0[26]$_DFF_P_/D
      -9.5 ps routed,  26.6 ps at global route  u_fold/set_b_write_data0[6]$_DFF_P_/D
      -6.7 ps routed,  29.5 ps at global route  u_fold/set_b_write_data0[92]$_DFF_P_/D
      -4.8 ps routed,  22.2 ps at global route  u_round_sum/tr_msg_data[127]$_SDFFCE_PP1P_/D
      -4.6 ps routed,  27.1 ps at global route  u_fold/set_b_write_data0[87]$_DFF_P_/D
      -1.6 ps routed,  39.0 ps at global route  u_fold/set_b_write_data0[2]$_DFF_P_/D
      -0.4 ps routed,  25.9 ps at global route  u_fold/set_a_write_data0[4]$_DFF_P_/D
   7 endpoints below zero; 173 endpoints below 40 ps in both: routed minus global route -4.8 ps on average, -40.5 to +15.5

The seven endpoints below zero after routing all had 22 to 39 ps at global route, and six of them are
the fold unit's set B write data registers. Across the endpoints below 40 ps in both, routing cost 4.8 ps
on average; these lost 26 to 41 ps.

Clock arrivals
--------------

Late clock arrival at SS (ps) of the worst paths' launch and capture registers, from the same two
sessions:

.. list-table::
   :header-rows: 1

   * - Register (its branch)
     - Tree step
     - Global route
     - Routed
     - Routed less global route
   * - u_sequencer/fold_select[2] (free tree)
     - 388.6
     - 406.0
     - 397.4
     - -8.6
   * - u_sequencer/sum_abort (free tree)
     - 397.7
     - 413.5
     - 403.1
     - -10.4
   * - g_lane[0].u_lane/product_valid (lane gate)
     - 397.4
     - 418.5
     - 397.7
     - -20.8
   * - u_fold/set_b_write_data0[26] (set B write gate)
     - 409.0
     - 433.2
     - 406.7
     - -26.5
   * - u_round_sum/tr_msg_data[127] (round-sum gate)
     - 391.6
     - 415.3
     - 393.0
     - -22.3
   * - u_operand/a_value[28] (value stage gate)
     - 380.9
     - 399.6
     - 387.2
     - -12.4

The tree step's column is r37's 4_cts.odb with wires estimated from placement and the clock wires on M5,
as the tree step's own repair times them (ends_tree_step.tcl); it lies within 9 ps of the routed
arrivals on these six registers, where the global routes' estimate is 9 to 27 ps late.

Routed, the clock arrives earlier everywhere, but two to three times as much earlier behind these clock
gates as on the free tree. The routed worst path, u_sequencer/fold_select[2] into
u_fold/set_b_write_data0[26] (-10.0 ps), reads +34.0 ps at global route: 17.9 ps of the 44 ps that it
loses come from its capture clock moving 17.9 ps more than its launch clock. So the repair at global
route sees these paths with margin that the routed clock takes away, and the repair's margin of 20 ps
does not cover it.

The set B write gate's tree shows where: ``report_net`` on its three levels of nets in the same two
sessions (nets.txt) reads 9.51 fF of wire on the leaf net of set_b_write_data0[26] at global route against 7.11 fF
routed, 18.55 against 12.26 fF on the level-1 net above it, and 13.64 against 13.38 fF on the level-0 net
(a long net of three pins). The global routes' estimate puts a third to a half more wire capacitance on
the tree's short many-pin nets than the router lays down; at global route the leaf buffer's cell delay
read 50.1 ps against 30.6 ps routed. Why the estimate differs on those nets (the global routing grid,
or the layer model of the platform's RC settings) was not examined, nor how the free tree's nets
compare. At the tree step the same three nets read 7.85, 17.31 and 12.05 fF.

Trial g1: the clock nets timed from placement in the repairs after global routing
----------------------------------------------------------------------------------

runs/setup_before_eco/global_route_clock.tcl wraps the stock script's two repair helpers after global
routing (as PRE_GLOBAL_ROUTE_TCL): ahead of each, it writes the placement estimate with M5 clock wires
as SPEF for both corners and reads the clock nets' entries back over the global routes' estimate. On a
copy of r37's tree-step database (4_cts.odb), with db6af27's flow otherwise, six threads, the global
route step and detailed routing ran; the routed database was extracted with the flow's rules and timed
with ends_routed.tcl.

.. code-block:: text

   [INFO FLW-0852] Clock nets timed from placement in the repair after global routing: 862.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2073 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   wns max -59.06            (routed, g1)

With the clock nets so timed, the setup repair after global routing saw no endpoint below its 20 ps
margin and changed nothing, where r37's had resized 632 cells and inserted 97 buffers. Routed, g1 had
121 endpoints below zero at SS, the worst -59.1 ps (u_fold/set_b_write_data0[49]; the operand unit's
value stage next, down to -45.9 ps), against seven and -10.0 ps for r37, and 76,177 cells against
75,896. The placement estimate of the clock, taken alone, is as optimistic against the global routes'
data estimate as the global routes' clock estimate is pessimistic, so the mix is not a fix: the script
is not in the flow and stays here as the trial's.

Not done: a flow change from this. A larger margin at global route would act on all 427 endpoints
below it, where the loss is on the gated branches. Timing the clock nets at global route as the tree
step does (placement estimate, M5) while the data nets keep the global routes' estimate would take the
repair at global route off the flow's stock script, which has no hook between its estimate and its
repair; that, or any other estimate of the clock wires nearer the routed one, would need a run to judge.

Commands
--------

In a checkout of the run's commit whose build/ holds the run, with M the OpenROAD-flow-scripts command
line of flow/Makefile.inc (ORFS, NUM_CORES=3) and D this folder::

   $M CORNERS=slow ANA_PINS=$D/pins.txt ANA_NETS=$D/nets.txt RUN_SCRIPT=$D/ends_global_route.tcl ANA_OUT=$PWD/grt.txt RUN_LOG_NAME_STEM=ana_grt run
   $M CORNERS=slow ANA_PINS=$D/pins.txt ANA_NETS=$D/nets.txt RUN_SCRIPT=$D/ends_routed.tcl \
     ANA_ODB=$PWD/build/flow/results/asap7/culcairn_scu/base/6_1_fill.odb \
     ANA_SPEF=$PWD/build/flow/results/asap7/culcairn_scu/base/6_final.spef ANA_OUT=$PWD/routed.txt RUN_LOG_NAME_STEM=ana_routed run
   python3 $D/compare.py grt.txt routed.txt
   $M CORNERS=slow ANA_PINS=$D/pins.txt ANA_NETS=$D/nets.txt RUN_SCRIPT=$D/ends_tree_step.tcl RUN_LOG_NAME_STEM=ana_tree run
