Release 1.2 (run r36)
=====================

Release 1.2 is made from run r36, one plain ``make signoff`` with no variables from a clean clone of
the release commit ca7d25d with an empty build folder, started at 16:20 on 2026-12-28. Commits after
ca7d25d change documents, run records, runs/signoff.csv (from the run's ``--record``) and
signoff/pending only. Release 1.2 was first made from run r33 (e6e7bf1, runs/r33_release_1_2.rst),
which passed sign-off with 77,723 placed cells against the release's 76,000; r36 meets that target.
The run's excerpts are in runs/release_1_2/: signoff_lines.txt (the sign-off run), eco_lines.txt (the
ECO's lines), own_lines.txt (the own checks and views), release_lines.txt (``signoff run
--release``), flat_timing_block.txt, drc_seeds.txt, census_lines.txt (the census scripts on the build)
and floorplan.png (``make picture``).

What the release commit adds to r33's flow, all in the clock tree step (flow/scripts/cts_repair.tcl):
the clock gates clustered two within 60 um, the input port buffers made the delay cell where hold needs
it, and the scan chains walked again leaf by leaf (f9184e3, run r34, runs/r34_tree_trials.rst); the
leaf level of the small gated nets taken out, leaf pairs of one parent merged, and the leaves of a
clock branch taken along a short path in the scan reorder (bb5a38b, ca7d25d; trials in
runs/r35_clock_leaves.rst). Synthesis and placement are r33's: r36's 3_place.odb holds the same 74,211
cells.

Times
-----

Times are read from the build's log and file times.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis to the routed and filled base layout, base reports and GDS
     - 16:20
     - 59
   * - ECO: one round (setup step 125 s, hold step 1,008 s, the next setup step's timing), kept as clean
     - 17:21
     - 24
   * - Final database, GDS, final report, routing check (passed on its first pass)
     - 17:45
     - 5
   * - Sign-off run (8 cores)
     - 17:50
     - 20
   * - Own checks and views beside each other (two jobs), then the picture
     - 18:10
     - 27

ECO
---

.. code-block:: text

   ECO round 0 at the slow corner: setup_wns -10.405 ... hold_wns -3.796 ... cells 75896
   ECO nets on the worst setup paths of 995 endpoints below 100 ps at SS, held in the hold step: 3389
   ECO mean clock arrival of clk: func 242.5 ps, shift 244.3 ps; core clock outputs asked 41.8 ps over the SDC
   ECO round 1 at the fast corner: setup_wns 161.785 ... hold_wns 5.190 ... cells 75937
   ECO round 1 at the slow corner: setup_wns 13.951 ... hold_wns 21.460 ... cells 75937
   ECO stops after round 1 (clean), keeps round 1

The setup step changed 276 cells (236 of them Vt swaps) and inserted 2 hold buffers; the hold step
inserted 30 hold buffers and 8 scan-input hold buffers. Its detailed route did not stop on DRT-1231, so
the retry did not run. The reroute stage's routing check passed on its first pass.

Sign-off
--------

``SIGNOFF PASS culcairn_scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (runs/release_1_2/signoff_lines.txt); ``--record`` wrote runs/signoff.csv. Placed cells
75,928. Setup +14.0 ps at SS (func, u_sequencer/form_a_table[4] into u_operand/a_value[28]), hold
+6.6 ps at FF (func and shift, tr_chal_data[122] into u_challenge/port_data[122]), port-register skew
27.5 ps on clk at SS (u_reset_sync_core/released, 27.5 ps after the mean), clock-pin slew 45.2 ps at TT
(u_drainer/g_entry[7].data[129]), IR drop 2.32% (VSS), 0 routing violations, drc on 131 windows with
no violation, rtl with 11 of 37,397 compare points on 20,000 random cycles, mutants 29 of 30 and 19 of
20 (survivors 12 and 90, as in r33), coverage 98.96% of lines and 98.11% of branches, gatesim 24 of 24.
PROVE power 97.15 mW at SS, 26.73 mW outside the SRAMs' 70.42 mW.

``make signoff`` ended at 18:37, 2 h 17 min after it started, with no error in its log (the make
recipe exits with the sign-off run's, the own checks' and the picture's status; its exit status was not
captured, as the run was started with nohup). Then ``signoff run
signoff/culcairn_scu.toml --release --out build/signoff/release -j 3`` on the same build ended
``SIGNOFF PASS culcairn_scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` at
19:27, its record group passing 24 of 24 against the runs/signoff.csv that the first run wrote
(runs/release_1_2/release_lines.txt). signoff/pending of the release commit held one project row
(placed_cells_1_2), which names no check of the sign-off command; it was removed after the run, since
r36 meets the target.
``signoff run --release`` ran a second time on the same build from a second clone of ca7d25d with an
empty signoff/pending and the runs/signoff.csv that r36 wrote (``--out build/signoff/release_empty -j
4``, from 19:18): ``SIGNOFF PASS culcairn_scu: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` at 19:54, record 24 of 24, with nothing pending (second part of release_lines.txt).

Own checks and views
--------------------

Every own check passed (runs/release_1_2/own_lines.txt): the loop report (1,961 loop flip-flops in
104 groups, worst 222.6 ps setup at SS and 25.4 ps hold at FF, none excepted), SLVT at 22.5%,
utilization 53.3% in the own report and 52.9% over the L core in the floorplan check, the clock report,
the four-state simulation, the scan shift of all eight chains, the floorplan check (861 port buffers, at
most 2.6 um from an input pin and 3.0 um from an output pin), and flat timing: ``flat timing: PASS``,
its worst input hold flat +11.5 ps at FF (transcript inputs in func), worst output hold +12.8 ps at FF
(stream outputs in shift) and worst setup flat +40.1 ps at SS (transcript inputs).

``make views`` passed (files, arcs, integration, sdc; lines in own_lines.txt). The pin access check
passed on R0|R0, R0|MY and MX above R0, 1,768 pins each with 0 violations, in 5.8 minutes (the global
router's 180 overflows at the tr_chal pins in R0|R0 as before). The footprint check passed: the
abstract's outline, its 886 pins with their rectangles and layers, and the 27 M9 straps equal
doc/footprint_1_1.txt, release 1.1's.

Flat timing with a chip branch as wide as the block's tree
-----------------------------------------------------------

The project's flat timing ran a second time on r36's final database and sign-off's parasitics with
``FLAT_CHIP_CLOCK=block``, which clocks each chip register of the test top with the mean early and late
arrival of the block's flip-flops (``FLAT_CHIP_CLOCK=block FLAT_WORK=build/own/flat_timing_block make
flat-timing``, after ``make signoff``; the Makefile sets FLAT_WORK itself, so the run wrote to
build/own/flat_timing over the own check's files, whose lines stand in own_lines.txt): ``flat timing:
PASS`` at SS and FF in func and shift (runs/release_1_2/flat_timing_block.txt). The worst figures, flat
(alone):

.. code-block:: text

   func SS   transcript in  setup  29.5 (28.4)    stream out     setup  54.5 (113.6)
   func FF   transcript in  hold    5.2 (6.6)     stream out     hold    8.3 (45.9)
   shift FF  stream out     hold    7.6 (43.1)    scan in        hold   29.9 (31.5)

Against the block-alone check the transcript inputs lose 1.4 to 1.8 ps of hold at FF and stay 5.2 ps
positive (r33's worst was +5.9 ps, on the stream outputs in shift).

DRC deck on further seeds
-------------------------

Sign-off's drc group checks 131 of the die's 651 windows of 10 um, and ``--seed`` draws another 131. It
ran on r36's final database four more times, seeds 1 to 4, each with its own --out: seeds 1 to 3 with
three cores each, side by side from 18:38 beside the ``--release`` run and flat timing, and seed 4 with
four cores from 19:24 (runs/release_1_2/drc_seeds.txt). Every draw passed with no violation
(drc_violations 0), in 939 to 1,300 s; the stock markers, which the group counts and does not judge,
were 57,938, 58,002, 57,032 and 52,752 (57,064 in the run's own draw). Which windows each draw took was
not extracted, as for r33.

Release 1.1 against release 1.2
-------------------------------

1.1 is run r28 (ea66b80; runs/release_1_1.rst, runs/census_r28.rst), 1.2 is run r36; r33's column is
the first release 1.2 run. Cells come from runs/census_r28/placed_census.py and synth_census.py on each
build, counted as sign-off counts (every placed instance but fill, decap, taps and the SRAMs); power,
slack, IR and skew from each sign-off run, clock insertion from the own clock report at SS.

.. list-table:: Cells by unit, placed (synthesized without buffers and ties)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - 1.1 (r28)
     - r33
     - 1.2 (r36)
   * - g_lane[0].u_lane
     - 24,201 (22,967)
     - 20,693 (20,091)
     - 20,689 (20,091)
   * - u_operand
     - 17,740 (16,858)
     - 14,584 (13,079)
     - 14,570 (13,079)
   * - u_fold
     - 14,190 (13,033)
     - 10,996 (9,611)
     - 10,935 (9,611)
   * - u_drainer
     - 6,103 (5,993)
     - 6,261 (5,993)
     - 6,119 (5,993)
   * - u_round_sum
     - 6,080 (5,836)
     - 6,020 (5,836)
     - 6,046 (5,836)
   * - Banks (nine)
     - 4,786 (4,545)
     - 4,724 (4,545)
     - 4,723 (4,545)
   * - u_loader
     - 3,107 (2,892)
     - 2,947 (2,892)
     - 2,991 (2,892)
   * - u_sequencer
     - 2,934 (2,850)
     - 2,908 (2,815)
     - 2,905 (2,815)
   * - u_set_a, u_set_b
     - 1,193 (1,162)
     - 1,175 (1,162)
     - 1,175 (1,162)
   * - u_cmd_bridge, u_challenge, u_apb_regs, reset synchronizers
     - 1,433 (1,410)
     - 1,448 (1,410)
     - 1,442 (1,410)
   * - Top level (tree, port, hold and repair buffers without hierarchy)
     - 7,555 (0)
     - 5,967 (0)
     - 4,333 (0)
   * - Total
     - 89,322 (77,546)
     - 77,723 (67,434)
     - 75,928 (67,434)

.. list-table:: The rest
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 1.1 (r28)
     - r33
     - 1.2 (r36)
   * - Synthesized cells, without buffers and ties
     - 85,595, 77,546
     - 73,723, 67,434
     - 73,723, 67,434
   * - Flip-flops placed (synthesized)
     - 11,993 (12,009)
     - 11,907 (11,923)
     - 11,907 (11,923)
   * - Hold buffers (tree, global route, ECO)
     - 3,979 (3,613, 228, 138), and 8 on scan_in
     - 1,909 (1,431, 452, 26), and 8 on scan_in
     - 793 (595, 166, 32), and 8 on scan_in
   * - Repair buffers (of which global placement)
     - 5,260 (5,098)
     - 6,157 (5,779)
     - 6,069 (5,777)
   * - Clock tree buffers, dummy loads, clock gates
     - 1,044, 649, 24
     - 1,332, 0, 54
     - 797, 0, 54
   * - Clock insertion on clk at SS (own report: min, mean, max), skew
     - 360.2, 400.4, 448.2 ps; 88.0 ps
     - 340.0, 379.5, 440.1 ps; 100.1 ps
     - 310.0, 363.6, 438.4 ps; 128.4 ps
   * - PROVE power at SS: total, SRAMs' estimate, outside the SRAMs
     - 106.62, 70.42, 36.20 mW
     - 98.17, 70.42, 27.75 mW
     - 97.15, 70.42, 26.73 mW
   * - Clock, sequential, combinational power
     - 8.02, 10.47, 17.71 mW
     - 5.34, 7.36, 15.04 mW
     - 4.46, 7.37, 14.91 mW
   * - Setup at SS before the ECO (flow's extraction), after it (sign-off)
     - -8.6 ps, +24.6 ps
     - -16.5 ps, +10.4 ps
     - -10.4 ps, +14.0 ps
   * - Hold at FF (sign-off)
     - +5.2 ps
     - +5.1 ps
     - +6.6 ps
   * - Static IR drop, worst rail
     - 2.32% (VSS)
     - 2.32% (VSS)
     - 2.32% (VSS)
   * - Utilization of the L core at the floorplan (flow/scripts/outline.py), on the final layout
       (floorplan check)
     - 53.0%, 55.9%
     - 50.7%, 53.6% (54.0% in the own report)
     - 50.7%, 52.9% (53.3% in the own report)
   * - Port-register skew, clk at SS
     - 37.8 ps
     - 29.5 ps
     - 27.5 ps
   * - Clock-pin slew at TT
     - 33.9 ps
     - 43.7 ps
     - 45.2 ps
   * - PROVE and BUILD taken to two lanes, challenge to first folded write (bench)
     - 6,380, 1,175, 13 cycles
     - 6,380, 1,175, 13 cycles
     - 6,380, 1,175, 13 cycles
   * - Loop report: worst setup at SS, worst hold at FF
     - 240.4 ps, 25.1 ps
     - 220.8 ps, 25.0 ps
     - 222.6 ps, 25.4 ps

From r33 to r36 the synthesized netlist and the placement are the same; the 1,795 cells come from the
clock tree step and after: 535 clock buffers fewer (1,332 to 797), 1,116 hold buffers fewer (the scan
order by leaf and by a short path within each branch, the input port delay cells, and the SRAM read
stages' leaves), 88 repair buffers fewer (49 slew buffers at global route against r34's 122) and 53
scan-only buffers fewer. The tree's insertion on clk fell by 16 ps on the mean and its spread grew to
128.4 ps, since the gates whose leaf level was taken out now run 16 to 19 ps earlier (the SRAM read
stages had been 30 to 43 ps late); the port-register skew stayed below r33's. The clock group's power
fell from 5.34 to 4.46 mW.

What failed or went unchecked
-----------------------------

* Setup at SS before the ECO is -10.4 ps; the ECO brings it to +14.0 ps at sign-off.
* The exit status of ``make signoff`` was not captured (above); its log shows no error.
* Everything listed as open in the README.
