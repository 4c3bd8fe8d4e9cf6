Runs
====

One row per run that decided something. Figures at SS unless noted; slacks in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01
     - 2938011
     - synthesis, LANES 1 and 2
     - 
     - 
     - 
     - 
     - 
     - 85,547 (1 lane)
     - r01_trial_synthesis.rst
   * - r02
     - aed0901 (RTL 35b49aa)
     - placement, trial global route
     - +2 (ideal clocks)
     - 0
     - -9 (before the tree)
     - 0
     - 
     - 91,230 instances
     - r02_placement.rst
   * - r03
     - def52ab
     - routed, filled, GDS; sign-off groups
     - -39.6
     - -1,096
     - -24.1 (shift), -10.4 (FF)
     - 0
     - 0 (router)
     - 101,056 instances
     - r03_first_route.rst
   * - r04
     - 95d718d
     - ECO round on r03, rerouted, GDS
     - -43.4 (OpenRCX)
     - -498
     - -15.3
     - 
     - 0 (router)
     - 
     - r04_eco_round1.rst
   * - r05
     - 5c879be, b9b97e8
     - set B grid variants (drop analysis); two-step ECO trials on r03
     - -56.7 (trial 3; two nets unrouted)
     - 
     - -18.5 (trial 3, FF)
     - 
     - 0 (router)
     - 
     - r05_ir_probe_and_eco_trials.rst
   * - r06
     - f925015
     - make signoff from a clean checkout: GDS, every sign-off group, own scripts
     - -39.6
     - -1,096
     - -24.1 (shift), -10.4 (FF)
     - 0
     - 0 (router), deck passed
     - 95,091 placed
     - r06_clean_signoff_f925015.rst
   * - r07
     - 9c8b79f, ECO of 8d429cc
     - make signoff from a clean checkout with the ECO: GDS, every sign-off group, own scripts, views
     - -37.4 (-23.2 before the ECO)
     - -1,581
     - -19.1 (one scan hop)
     - 0
     - 0 (router), deck passed
     - 97,325 placed
     - r07_clean_signoff_eco.rst
   * - r08
     - 9e9be06
     - clock tree alone on r03's placement (new SRAM taps and challenge gate)
     - +0.1 (after the tree's repair)
     - 
     - +10.0
     - 
     - 
     - 
     - r08_clock_tree_taps.rst
   * - r09
     - 048bb1c
     - r08's tree routed and the ECO; sign-off timing before the ECO, whole sign-off after it
     - -32.5 before, -34.2 after the ECO
     - -285 before, -933 after
     - -2.6 before, -17.3 after
     - 0
     - 
     - 97,137 placed
     - r09_routed_new_tree.rst
   * - r10
     - 747c2b5
     - synthesis with Yosys's generic ABC pass, through placement; r09's placed size by origin
     - -2.63 placed (-1.00 with -noabc)
     - 
     - 
     - 
     - 
     - 87,095 placed at 3_place
     - r10_abc_synthesis.rst
   * - r11
     - 747c2b5
     - r09's 200 worst paths timed with the global-route and placement estimates against extraction
     - -9.8 estimated at global route, -32.5 extracted
     - 
     - 
     - 
     - 
     - 
     - r11_estimate_vs_extraction.rst
   * - r12
     - b2fbb97
     - the registered copies from a clean checkout through detailed routing and the final stage
     - -13.6 at global route, -20.3 extracted
     - -72
     - +3.0
     - 0
     - 
     - 
     - r12_copies_clean_run.rst
   * - r13
     - 048bb1c, b2fbb97, da4a21e
     - clock arrival of the sequencer's launches and their captures on r09, r12 and r14
     - 
     - 
     - 
     - 
     - 
     - 
     - r13_clock_tree.rst
   * - r14
     - da4a21e, ECO of b2ab6e2
     - make signoff from a clean checkout: the copies, the drainer's late select, the ECO in rounds;
       SIGNOFF FAIL (a stale row, and hold -2.1 ps on scan_in[6] in shift at FF)
     - +10.8 (sign-off), -30.0 before the ECO
     - 0
     - -2.1 (scan_in[6], shift, FF)
     - 0
     - 0 (router), deck passed
     - 90,043 placed
     - r14_clean_signoff.rst
   * - r15
     - 0944886 on r09's layout
     - the ECO in rounds on r09's routed layout, two rounds by hand
     - -12.9 (-32.5 before)
     - -15 (-285 before)
     - +0.3 at FF
     - 
     - 0 (router)
     - 95,951 placed
     - r15_eco_rounds_on_r09.rst
   * - r16
     - da4a21e
     - copies placed at their loads after global placement, two trials to global route
     - +19.4 at global route (r14 +19.4)
     - 0
     - 
     - 0
     - 
     - 
     - r16_copy_placement_trial.rst
   * - r17
     - 99aa71a on r14's layout, sign-off at ffc7730
     - the ECO with a buffer ahead of each chain's first SI; make -o flow-final signoff: SIGNOFF PASS
     - +8.8 (sign-off)
     - 0
     - +5.0
     - 0
     - 0 (router), deck passed
     - 90,051 placed
     - r17_eco_scan_inputs.rst
   * - r18
     - 384813f from a clean checkout, sign-off at d12c1ed
     - port buffers at their pins; make signoff: SIGNOFF FAIL (setup on two endpoints after the ECO
       routed a 46-pin net anew)
     - -12.0 (sign-off), -10.5 before the ECO
     - -18.4
     - +5.1
     - 0
     - 0 (router), deck passed
     - 89,008 placed
     - r18_port_buffers.rst
   * - r19
     - 384813f (ci2), 13d62d8 (ci3)
     - make ci in fresh clones: function checks beside the flow through global placement, the outline
       computed once per make call; 15 min 21 s (28 min 0 s before)
     - 
     - 
     - 
     - 
     - 
     - 
     - r19_ci_time.rst
   * - r20
     - 208f4c8 (ECO) on r18's routed database
     - the ECO with wide nets held; make -o flow-final signoff: SIGNOFF FAIL (one corner-spacing miss
       on M2 beside a held wide net), 27 groups passed
     - +15.0 (sign-off)
     - 0
     - +4.9
     - 0
     - 1 rule miss (routing check), deck passed
     - 89,008 placed
     - r20_release_candidate.rst
   * - r21
     - 5510955 (reroute stage) on r20's database
     - make flow-eco-finish (two listed nets routed again), full sign-off run: SIGNOFF PASS, 29 groups
     - +15.0 (sign-off)
     - 0
     - +4.9
     - 0
     - clean (routing and drc groups passed)
     - 89,008 placed
     - r21_reroute_stage.rst
   * - r22
     - 5510955 from a clean checkout (views at 09bba96)
     - release 1.0: make signoff, SIGNOFF PASS (28 groups), signoff run --release PASS (29), own checks,
       views and pin access passed
     - +15.0 (sign-off)
     - 0
     - +4.9
     - 0
     - clean (routing and drc groups passed)
     - 89,008 placed
     - release_1_0.rst
   * - r23
     - 7e44969 from a clean checkout
     - first run on the 1.1 outline: make signoff, SIGNOFF FAIL (24 groups passed; slack, clocks,
       electrical and sdc failed)
     - +21.5 (sign-off)
     - 0
     - -227.3 (a crossing left timed)
     - 0
     - clean (routing and drc groups passed)
     - 88,296 (ECO)
     - r23_grid_outline.rst
   * - r24
     - c2c1607 from a clean checkout
     - the fixes of r23, recorded up to the ECO's first timing
     - +0.1 (routed, flow)
     - 0
     - -1.3 (routed, flow)
     - 0
     - 
     - 88,218 (ECO start)
     - r24_fixes_of_r23.rst
   * - r26
     - e35523c from a clean checkout
     - release candidate of 1.1: make signoff, SIGNOFF PASS (28 groups), signoff run --release PASS
       (29), rtl group 6 of 6 runs; own checks, views and pin access passed but flat timing (23 outputs
       at FF, worst -6.6 ps hold flat)
     - +23.4 (sign-off)
     - 0
     - +5.2
     - 0
     - clean (routing and drc groups passed)
     - 89,235 placed
     - r26_release_candidate.rst
   * - r27
     - ECO and later stages of 3e5b807 and ea66b80 on r26's routed base
     - release candidate of 1.1: SIGNOFF PASS (28 groups); the reroute stage routed one net again
       after a short
     - +24.6 (sign-off)
     - 0
     - +5.2
     - 0
     - clean (routing and drc groups passed)
     - 89,322 placed
     - release_1_1.rst
   * - r28
     - ea66b80 from a clean checkout
     - release 1.1: make signoff exit 0, every stage equal to r26 and r27 bit for bit, SIGNOFF PASS (28
       groups), signoff run --release PASS (29), own checks, views and pin access passed
     - +24.6 (sign-off)
     - 0
     - +5.2
     - 0
     - clean (routing and drc groups passed)
     - 89,322 placed
     - release_1_1.rst
   * - r29
     - bd426f3, 15e6df2, d32342e (trials r29a, r29b, r29c)
     - clock tree, each change in its own build folder
     - +18.4 (r29c, after repair at the tree, placement parasitics)
     - 
     - +10.0
     - 
     - 
     - 77,105 at the tree (r29c)
     - r29_recovery_trials.rst
   * - r30
     - 15e6df2 from a clean checkout
     - first recovery run of 1.2: make signoff, SIGNOFF PASS (28 groups), own checks, views, pin access,
       footprint and flat timing passed
     - +5.1 (sign-off; -10.1 before the ECO)
     - 0
     - +1.0
     - 0
     - clean (routing and drc groups passed)
     - 79,378 placed
     - r30_recovery_run1.rst
   * - r31
     - a2ca59a from a clean checkout, ECO again at d72d2df
     - base layout routed; the ECO's hold step stopped twice on DRT-1231 (a flip-flop pin without access)
     - -2.5 (flow, before the ECO)
     - -4.0
     - -1.8 (flow)
     - 0
     - 0 (base route)
     - 77,713 placed (base)
     - r31_recovery_run2.rst
   * - r32
     - r31's base layout (a2ca59a), ECO with eco.tcl and Makefile.inc of 6e51fe3
     - ECO (DRT-1231 retry, held setup nets, shift offset), sign-off: clocks failed on one pin's slew at
       TT (65.3 ps), record compared with 1.1; flat timing with the wide chip branch passed
     - +4.7 (sign-off; -2.5 before the ECO)
     - 0
     - +5.3
     - 0
     - clean (routing and drc groups passed)
     - 77,753 placed
     - r32_eco_trial.rst
   * - r33
     - e6e7bf1 from a clean checkout (first release 1.2 run)
     - make signoff: SIGNOFF PASS (28 groups), ``--release`` passed (29), own checks, views, pin access,
       footprint, flat timing (also with the wide chip branch) passed
     - +10.4 (sign-off; -16.5 before the ECO)
     - 0
     - +5.1
     - 0
     - clean (routing and drc groups passed; seeds 1 to 4: 0 violations each)
     - 77,723 placed
     - r33_release_1_2.rst
   * - r34
     - f9184e3 from a clean checkout
     - make signoff: SIGNOFF PASS (28 groups), own checks, views, pin access, footprint, flat timing
       passed; ``--release``, the wide chip branch and drc seeds not run
     - +12.9 (sign-off; -19.4 before the ECO)
     - 0
     - +5.7
     - 0
     - clean (routing and drc groups passed)
     - 76,558 placed
     - r34_tree_trials.rst
   * - r35
     - bb5a38b from a clean checkout
     - make signoff, stopped during placement when trial t_lm5 showed the leaf pair merge's saving
     - (not reached)
     - (not reached)
     - (not reached)
     - (not reached)
     - (not reached)
     - (not reached)
     - r35_clock_leaves.rst
   * - r36
     - ca7d25d from a clean checkout (release 1.2)
     - make signoff: SIGNOFF PASS (28 groups), own checks, views, pin access, footprint, flat timing
       passed; ``--release`` passed (29 groups, also with nothing
       pending), flat timing with the wide chip branch passed
     - +14.0 (sign-off; -10.4 before the ECO)
     - 0
     - +6.6
     - 0
     - clean (routing and drc groups passed; seeds 1 to 4: 0 violations each)
     - 75,928 placed
     - release_1_2.rst
   * - r37
     - ae30ad1 from a clean checkout (release 1.2's flow, new tests)
     - make signoff, exit status 0 in 2 h 16 min: SIGNOFF PASS (28 groups), own checks (scan capture
       4 of 4), views, pin access, footprint and flat timing passed; detailed routing not equal to r36's
     - +13.2 (sign-off; -10.0 before the ECO)
     - 0
     - +6.6
     - 0
     - clean (routing and drc groups passed)
     - 75,920 placed
     - README (Status), runs/port_skew_1_2.rst
   * - r38
     - f2ada14 from a clean checkout (clock branch split)
     - make signoff, exit status 2: SIGNOFF FAIL, clocks group (clock-pin slew 73.2 ps at TT on a merged
       leaf net, limit 60); own checks, views, pin access, footprint and flat timing passed (the own clock
       report has no clock-pin limit); port-register skew 24.2 ps; the split taken out of the flow after it
     - +3.6 (sign-off; -6.7 before the ECO)
     - 0
     - +5.3
     - 0
     - clean (routing and drc groups passed)
     - 75,942 placed
     - runs/port_skew_1_2.rst
   * - t38 (trial)
     - db6af27's ECO on r38's base layout
     - ECO rounds, final database, sign-off's routing, parasitics, slack, clocks and electrical groups
       passed: the clock slew step split the drainer leaf (76.5 ps at SS), clock-pin slew 51.2 ps at
       TT, port-register skew 24.2 ps; on r37's base layout (t37) the step split nothing
     - +3.9 (sign-off's slack group)
     - 0
     - +5.2
     - 0
     - clean (routing group passed)
     - 75,952 (flow's count)
     - eco_clock_slew.rst
   * - g1 (trial)
     - r37's tree-step database, clock nets timed from placement in the repairs after global route
     - detailed route, extracted: the setup repair after global route saw nothing to repair
     - -59.1 (flow's extraction, before any ECO)
     - 
     - 
     - 
     - 
     - 76,177
     - setup_before_eco.rst
   * - r39
     - db6af27 from a clean checkout (the ECO's clock slew step)
     - make signoff, exit status 0 in 2 h 12 min: SIGNOFF PASS (28 groups), own checks, views, pin
       access, footprint and flat timing passed; the clock slew step split nothing, and the final
       database is byte-equal to r36's
     - +14.0 (sign-off; -10.4 before the ECO)
     - 0
     - +6.6
     - 0
     - clean (routing and drc groups passed)
     - 75,928 placed
     - README (Status), r39/make_signoff_lines.txt
   * - r40
     - 601c6bc from a clean checkout (scan capture check on apb_ready, shared corner libraries)
     - make signoff reached SIGNOFF PASS (28 groups); its base layout repeated r37's detailed routing
       (ECO round 0 at -10.04), not r36's, and the ECO was clean after round 1. The machine was
       replaced while its own checks and views ran, so the run has no end, no exit status and no
       kept build
     - -10.0 before the ECO
     - 
     - 
     - 
     - 
     - 
     - this row
   * - r41
     - 6418726 from a clean checkout (the mended RTL, the bench not yet following it)
     - make signoff stopped in detailed routing, since the bench of that commit still expected the old
       owed-message behaviour; global route 0 overflow, its setup repair ended at -2.6 ps against the
       flow's 20 ps margin, 251 hold buffers
     - 
     - 
     - 
     - 0
     - 
     - 75,545 at global route
     - this row
   * - r42
     - 47ba226 from a clean checkout
     - make signoff stopped in detailed routing: the bench then listed 13 runs and sign-off's design group
       allows 12 (CI on b0703ef failed there). Its placed database equals r41's, its clock tree
       database differs in content with logs equal but for paths
     - 
     - 
     - 
     - 
     - 
     - 
     - this row
   * - r43
     - af877e7 from a clean checkout (the mended RTL and the bench that checks it)
     - make signoff: base layout with 0 global-route overflow; the ECO's first hold step stopped on
       DRT-1231 (u_fold/set_b_write1$_SDFF_PP0_/SE) and routed clean on its retry; the ECO kept round 2
       (round limit), with 20 pins of u_fold/net14276 over the 320 ps slew limit at SS; the session's
       stop ended it in the ECO's last stage, before the sign-off command. Its base layout's wide nets
       (r43/wide_nets_summary.txt) gave the fanout limit of d330a2f
     - +0.09 after ECO round 2 (-25.9 before the ECO)
     - 0
     - +21.4 (SS), +5.1 (FF)
     - 0
     - 
     - 75,641 after ECO round 2
     - r43/make_signoff_lines.txt, r43/wide_nets_summary.txt
   * - r44
     - d330a2f from a clean checkout (fanout limit of 30 loads in the repairs before routing)
     - make signoff stopped in detailed routing: resizing after global placement built 1,164 buffers in
       713 nets, the repair at global route ended at -12.6 ps (r43: -2.6 ps), nets of 30 loads read up
       to 223 ps on the global-route estimate, and the scan_en max-delay paths' worst slack at SS fell
       to 23.3 ps (r43: 30.5 ps; the message of 1f40262 gives 380 ps, against r43's fast-corner figure,
       which is wrong); global route 0 overflow. The limit was taken out in 1f40262
     - -12.6 at global route
     - -26.0 at global route
     - 
     - 0
     - 
     - 76,808 at global route
     - this row
   * - r45
     - 1f40262 from a clean checkout (the ECO splits buffer-driven signal nets above 280 ps at SS)
     - make signoff: placement, tree and global route as r43 (-7.1 ps at global route, 0 overflow), and
       its detailed route equals r43's (the same database checksum). ECO round 1 split u_fold/net14276
       and u_fold/net11817 and left no slew over; its hold step stopped on DRT-1231 at
       u_fold/set_b_write1$_SDFF_PP0_/SE, as in r43, and routed clean on its retry; round 2 gained
       nothing, and the ECO kept round 1. SIGNOFF FAIL on the slack group alone: u_operand/b_value[28]
       -0.63 ps at SS, whose gates the setup repair resized in neither round (this gave 016d9ab).
       The session's stop ended the run in its pin-access check, after the views
     - -0.63 (-25.9 before the ECO)
     - -0.63
     - +5.1 (FF), +21.4 (SS)
     - 0
     - 0
     - 75,642
     - r45/make_signoff_lines.txt, r45/floorplan.png
   * - r46
     - 016d9ab from a clean checkout (the ECO tries each size of a data cell's function on the worst
       paths below 5 ps)
     - make signoff; its machine stopped before it reached a verdict, and none of its results was kept
     - 
     - 
     - 
     - 
     - 
     - 
     - this row
   * - r47
     - f6ac8b0 from a clean checkout, then a1c0e44 in the same checkout (the size trial's loop mended);
       sign-off again at 51bc135 (the pending list emptied)
     - make signoff: base layout -27.0 ps at SS before the ECO; ECO round 1 split three nets over
       280 ps, its size trial read +4.6 ps on the estimate, and routed it read -11.4 ps at
       u_operand/b_value[28]; the round-2 setup step then stopped on a segmentation fault in the size
       trial. make signoff again at a1c0e44 reused the routed base layout and repeated round 1 to the
       same -11.4 ps; round 2 resized nine cells and read +3.4 ps routed, and the ECO kept it. The
       reroute stage's first check found one short, its second pass none. SIGNOFF FAIL on the slack
       group alone: nothing failed under the pending setup row. The sign-off command at 51bc135 on the
       same final layout: SIGNOFF PASS, 29 groups, record 24 of 24
     - +3.43 (-27.0 before the ECO)
     - 0
     - +5.9 (FF), +21.2 (SS)
     - 0
     - 0
     - 75,630
     - r47/make_signoff_lines.txt, r47/floorplan.png
   * - r47b
     - a745e8c from a clean checkout, branch eco-size-10 (the size trial on endpoints below 10 ps, at
       most 40 of them)
     - make signoff beside r47: base layout -34.9 ps at SS before the ECO, against r47's -27.0 ps from
       the same base inputs; stopped on the same segmentation fault in round 1's size trial. Again at
       8339850 (the loop mended) from its routed base: round 1 -2.8 ps routed, round 2 +0.27 ps
       routed (flow's extraction); stopped by hand before sign-off once r47's round 2 read +3.4 ps
     - +0.27 (flow's extraction; -34.9 before the ECO)
     - 
     - +5.1 (FF, flow's extraction), +22.2 (SS)
     - 
     - 
     - 
     - this row
   * - r47c
     - 625f5bc (branch eco-path-split: the ECO also splits a wide buffer-driven net on the worst
       paths once a pin is above 150 ps), r47's routed base layout copied into a clean checkout
     - round 1's setup step split net14439 (184.1 ps, 42 of 83 loads moved) and read +2.9 ps on its
       estimate; stopped by hand in round 1's hold step once r47's sign-off found setup met, so no routed
       result
     - 
     - 
     - 
     - 
     - 
     - 
     - this row
