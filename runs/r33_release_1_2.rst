Run r33: the first release 1.2 run
==================================

Release 1.2 was first made from run r33; it passed sign-off with 77,723 placed cells against the
release's 76,000, and release 1.2 was made again from run r36 (runs/release_1_2.rst), which meets it.
This record stands as written for r33. Run r33 is one plain ``make signoff`` with no variables from a clean clone of
the release commit e6e7bf1 with an empty build folder, started at 03:31 on 2026-12-28. Commits after
e6e7bf1 change documents, run records, runs/signoff.csv (from the run's ``--record``) and
signoff/pending only. The run's excerpts are in runs/r33/: signoff_lines.txt (the sign-off
run), eco_lines.txt (the ECO's lines), own_lines.txt (the own checks and views), release_lines.txt
(``signoff run --release``), flat_timing_block.txt, drc_seeds.txt, census_lines.txt (the census scripts
on the build) and floorplan.png (``make picture``).

What the release commit adds to the runs before it: the ECO's hold step runs again after a pin without
an access point (DRT-1231) with that pin's cell's nets freed, asks the core clock's outputs the shift
mode's later mean arrival on top of the 40 ps (938a56a), and holds the nets of the slow corner's worst
setup paths while it repairs (6e51fe3); the tree step's far-register rule covers every clock net
(e6e7bf1). Run r32 had tried the first three on run r31's base layout (runs/r32_eco_trial.rst).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis to the routed and filled base layout, base reports and GDS
     - 03:31
     - 64
   * - ECO: one round (setup step 119 s, hold step 982 s, the next setup step's timing), kept as clean
     - 04:35
     - 20
   * - Final database, routing check (passed on its first pass), GDS, final report
     - 04:55
     - 10
   * - Sign-off run (8 cores)
     - 05:05
     - 18
   * - Own checks and views beside each other (two jobs), then the picture
     - 05:23
     - 29

ECO
---

.. code-block:: text

   ECO round 0 at the slow corner: setup_wns -16.488 ... hold_wns 14.871 ... cells 77696
   ECO nets on the worst setup paths of 1177 endpoints below 100 ps at SS, held in the hold step: 4028
   ECO mean clock arrival of clk: func 248.8 ps, shift 255.9 ps; core clock outputs asked 47.1 ps over the SDC
   ECO round 1 at the fast corner: setup_wns 149.352 ... hold_wns 4.947 ... cells 77732
   ECO round 1 at the slow corner: setup_wns 15.233 ... hold_wns 27.033 ... cells 77732
   ECO stops after round 1 (clean), keeps round 1

The setup step changed 91 cells (76 of them Vt swaps); the hold step inserted 26 hold buffers and 8
scan-input hold buffers. Its detailed route did not stop on DRT-1231 on this layout, so the retry did
not run (it ran on r32's). The reroute stage's routing check passed on its first pass: no short this
time.

Sign-off
--------

``SIGNOFF PASS culcairn_scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (runs/r33/signoff_lines.txt); ``--record`` wrote runs/signoff.csv. Setup +10.4 ps at SS
(func, m_axis_tready into u_drainer/m_axis_tdata[6]), hold +5.1 ps at FF (func and shift,
u_fold/set_b_write_data0[32] into the wd_in[33] pin of u_bank_b_pr's SRAM), port-register skew 29.5 ps
on clk at SS (u_reset_sync_core/released, 29.5 ps after the mean), clock-pin slew 43.7 ps at TT, IR drop
2.32% (VSS), 0 routing violations, drc on 131 windows with no violation, rtl with 11 of 37,397 compare
points on 20,000 random cycles, mutants 29 of 30 and 19 of 20 (survivors 12 and 90, as in r30),
coverage 98.96% of lines and 98.11% of branches, gatesim 24 of 24.

``make signoff`` ended with exit status 0 at 05:52, 2 h 21 min after it started. Then ``signoff run
signoff/culcairn_scu.toml --release --out build/signoff/release -j 4`` on the same build, beside the own
checks, ended ``SIGNOFF PASS culcairn_scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` at 05:59, its record group passing 24 of 24 against the runs/signoff.csv that the first run
wrote (runs/r33/release_lines.txt). signoff/pending of the release commit held three project
rows (placed_cells_1_2, eco_route_r31 and flat_timing_chip_branch), which name no check of the sign-off
command; the two whose items now pass were removed after the run, and placed_cells_1_2 stays.

Own checks and views
--------------------

Every own check passed (runs/r33/own_lines.txt): the loop report (1,961 loop flip-flops in
104 groups, worst 220.8 ps setup at SS and 25.0 ps hold at FF, none excepted), SLVT at 21.8%,
utilization 54.0% in the own report and 53.6% over the L core in the floorplan check, the clock report,
the four-state simulation, the scan shift of all eight chains, the floorplan check (861 port buffers, at
most 2.6 um from an input pin and 3.0 um from an output pin), and flat timing: ``flat timing: PASS``,
its worst output hold flat +11.4 ps at FF (stream outputs in shift; +18.9 ps in func) and its worst
setup flat +20.0 ps at SS (stream inputs).

``make views`` passed: every one of the 251,860 table points a corner within 0.01 ps of the layout at SS
and FF (none beyond 1 ps), the standalone SDCs within 0.00 ps, and the R0 and MY pair timed from the
views with +594.2 ps setup and +244.4 ps hold at SS, +810.4 and +104.2 ps at FF. The pin access check
passed on R0|R0, R0|MY and MX above R0, 1,768 pins each with 0 violations, in 5.7 minutes (the global router's 180 overflows at the tr_chal pins in R0|R0 as in release 1.1). The
footprint check passed: the abstract's outline, its 886 pins with their rectangles and layers, and the
27 M9 straps equal doc/footprint_1_1.txt, release 1.1's.

Flat timing with a chip branch as wide as the block's tree
-----------------------------------------------------------

The project's flat timing ran a second time on r33's final database and sign-off's parasitics with
``FLAT_CHIP_CLOCK=block``, which clocks each chip register of the test top with the mean early and late
arrival of the block's flip-flops (``openroad -threads 2 scripts/flat_timing.tcl``, beside the own
checks): ``flat timing: PASS`` at SS and FF in func and shift (runs/r33/flat_timing_block.txt).
The worst figures, flat (alone):

.. code-block:: text

   func SS   stream in    setup   9.8 (10.4)    stream out   setup  12.1 (70.8)
   func FF   stream out   hold   12.9 (51.1)    transcript out hold  17.1 (55.3)
   shift FF  stream out   hold    5.9 (43.3)    scan in      hold   32.5 (34.1)

In shift the block's mean counts 1,558 flip-flops against 11,778 in func, since no gated register is a
sink there, and the stream outputs, which missed by up to 4.3 ps in run r30, pass by 5.9 ps after the
ECO asked them the shift mode's 7.1 ps on top of the 40 ps.

DRC deck on further seeds
-------------------------

Sign-off's drc group checks 131 of the die's 651 windows of 10 um, and ``--seed`` draws another 131. It
ran on r33's final database four more times, seeds 1 to 4, each with its own --out and four cores, two
at a time from 05:55, beside the own checks and the ``--release`` run (runs/r33/drc_seeds.txt). Every draw passed with no violation
(drc_violations 0), in 916 to 956 s; the stock markers, which the group counts and does not judge, were
58,296, 58,025, 57,234 and 52,605 (57,501 in the run's own draw). Which windows each draw took was not
extracted: a window's GDS holds whole the shapes that reach into it, and two estimates of its place from
the layers' bounding boxes did not place every window.

Release 1.1 against release 1.2
-------------------------------

1.1 is run r28 (ea66b80; runs/release_1_1.rst, runs/census_r28.rst), 1.2 is run r33. Cells come from
runs/census_r28/placed_census.py and synth_census.py on each build, counted as sign-off counts (every
placed instance but fill, decap, taps and the SRAMs); power, slack, IR and skew from each sign-off run,
clock insertion from the own clock report at SS.

.. list-table:: Cells by unit, placed (synthesized without buffers and ties)
   :header-rows: 1
   :widths: 30 35 35

   * - Unit
     - 1.1
     - 1.2
   * - g_lane[0].u_lane
     - 24,201 (22,967)
     - 20,693 (20,091)
   * - u_operand
     - 17,740 (16,858)
     - 14,584 (13,079)
   * - u_fold
     - 14,190 (13,033)
     - 10,996 (9,611)
   * - u_drainer
     - 6,103 (5,993)
     - 6,261 (5,993)
   * - u_round_sum
     - 6,080 (5,836)
     - 6,020 (5,836)
   * - Banks (nine)
     - 4,786 (4,545)
     - 4,724 (4,545)
   * - u_loader
     - 3,107 (2,892)
     - 2,947 (2,892)
   * - u_sequencer
     - 2,934 (2,850)
     - 2,908 (2,815)
   * - u_set_a, u_set_b
     - 1,193 (1,162)
     - 1,175 (1,162)
   * - u_cmd_bridge, u_challenge, u_apb_regs, reset synchronizers
     - 1,433 (1,410)
     - 1,448 (1,410)
   * - Top level (tree, port, hold and repair buffers without hierarchy)
     - 7,555 (0)
     - 5,967 (0)
   * - Total
     - 89,322 (77,546)
     - 77,723 (67,434)

.. list-table:: The rest
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 (r28)
     - 1.2 (r33)
   * - Synthesized cells, without buffers and ties
     - 85,595, 77,546
     - 73,723, 67,434
   * - Flip-flops placed (synthesized)
     - 11,993 (12,009)
     - 11,907 (11,923)
   * - Hold buffers (tree, global route, ECO)
     - 3,979 (3,613, 228, 138), and 8 on scan_in
     - 1,909 (1,431, 452, 26), and 8 on scan_in
   * - Repair buffers (of which global placement)
     - 5,260 (5,098)
     - 6,157 (5,779)
   * - Clock tree buffers, dummy loads, clock gates
     - 1,044, 649, 24
     - 1,332, 0, 54
   * - Clock insertion on clk at SS (own report: min, mean, max), skew
     - 360.2, 400.4, 448.2 ps; 88.0 ps
     - 340.0, 379.5, 440.1 ps; 100.1 ps
   * - PROVE power at SS: total, SRAMs' estimate, outside the SRAMs
     - 106.62, 70.42, 36.20 mW
     - 98.17, 70.42, 27.75 mW
   * - Clock, sequential, combinational power
     - 8.02, 10.47, 17.71 mW
     - 5.34, 7.36, 15.04 mW
   * - Setup at SS before the ECO (flow's extraction), after it (sign-off)
     - -8.6 ps, +24.6 ps
     - -16.5 ps, +10.4 ps
   * - Hold at FF (sign-off)
     - +5.2 ps
     - +5.1 ps
   * - Static IR drop, worst rail
     - 2.32% (VSS)
     - 2.32% (VSS)
   * - Utilization of the L core at the floorplan (flow/scripts/outline.py), on the final layout
       (floorplan check)
     - 53.0%, 55.9%
     - 50.7%, 53.6% (54.0% in the own report)
   * - Port-register skew, clk at SS
     - 37.8 ps
     - 29.5 ps
   * - Clock-pin slew at TT
     - 33.9 ps
     - 43.7 ps
   * - PROVE and BUILD taken to two lanes, challenge to first folded write (bench)
     - 6,380, 1,175, 13 cycles
     - 6,380, 1,175, 13 cycles
   * - Loop report: worst setup at SS, worst hold at FF
     - 240.4 ps, 25.1 ps
     - 220.8 ps, 25.0 ps

The lane, operand and fold units take 9,858 placed cells less (the three-product lane, and the clock
gates in place of enable logic), and the hold buffers halve (the delay cell and the gates). Repair buffers rise by 897, nearly all in global placement's repair of slew
and long wires, and the tree has 288 more buffers (the gates' subtrees) and no dummy loads.

What failed or went unchecked
-----------------------------

* The placed size is 77,723 cells against release 1.2's 76,000, after three attempts (run r30 79,378:
  clock gates and the delay cell; runs r31 to r33 77,723: the three-product lane; trial r29e, flat
  synthesis: 70,094 cells at placement, but setup repair at the tree stopped at -93.4 ps). The flow adds
  10,289 cells to the 67,434 synthesized logic cells, among them 6,157 repair buffers, 1,909 hold buffers,
  1,332 clock buffers and 844 port buffers. It stays in signoff/pending.
* Setup at SS before the ECO is -16.5 ps (r31's base, without the far register's buffer, read -2.5 ps);
  the ECO brings it to +10.4 ps at sign-off.
* Utilization on the final layout is above 53%; at the floorplan, as release 1.1 measured it, it is
  50.7%.
* Everything listed as open in the README.
