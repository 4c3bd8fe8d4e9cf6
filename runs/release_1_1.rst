Release 1.1 (runs r27 and r28)
===============================

Release 1.1 is signed off by run r28, one plain ``make signoff`` with no variables from a clean checkout
of the release commit ea66b80, which ended with exit status 0 and gave the layout of the candidate run
r27 bit for bit (Run r28, below). Most of this record describes r27, which came first. r27 was not one
plain ``make signoff`` from a clean checkout: it reused the routed base of run r26 (``make signoff`` from a clean checkout of commit e35523c) and runs
the ECO and every later stage with the scripts of the release commits, as follows.

1. A fresh clone of commit 3e5b807, whose every tracked file was dated 12:00 so that the flow's own
   make would take r26's results as current, got a copy of r26's build/flow (timestamps kept). Between
   e35523c and 3e5b807 only flow/scripts/eco.tcl, flow/Makefile.inc and documents changed, and no base
   stage reads those files. ``make signoff`` began at 16:26. The flow's make found synthesis,
   placement, the tree and routing up to date; it merged the base GDS again and ran the base reports.
   The ECO's round 0 read exactly r26's figures (setup -8.631317917134862 ps at the slow corner, 13 pins
   over the slew limit, 89,181 cells), so the ECO started from the same database.
2. The ECO ran one round and kept it as clean. The reroute stage's first routing check then failed on a
   short that the stage did not accept, and ``make signoff`` stopped at 17:16
   (runs/eco_reroute_findings.rst, Inside whole runs).
3. The clone was brought to commit ea66b80, which changes only flow/scripts/eco_reroute.tcl and adds a
   failing case. The commands of the ``signoff`` target then ran one after another from the kept round:
   ``make flow-eco-finish``, ``signoff run signoff/culcairn_scu.toml -j 8 --record``, ``make -k -j 2
   --output-sync=target own views`` and ``make picture``.

Later commits change documents and run records only. Run r28, a plain ``make signoff`` from a clean
checkout of ea66b80, was started at 17:18 to show that the same result comes from scratch (below).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Base GDS merge and reports on r26's routed base
     - 16:26
     - 6
   * - ECO round 1 (setup step 152 s, hold step 1,174 s), kept as clean
     - 16:32
     - 22
   * - Final database, first routing check (failed, the stage stopped)
     - 16:54
     - 22
   * - flow-eco-finish again: routing check (failed), one net routed again (808 s), routing check
       (passed), GDS, final report
     - 17:17
     - 35
   * - Sign-off run (8 cores)
     - 17:52
     - 20
   * - Own checks and views beside each other (and, from 18:12, ``signoff run --release`` at three
       cores and run r28), then the picture
     - 18:12
     - 41

ECO
---

::

   ECO round 0 at the slow corner: setup_wns -8.63 ... hold_wns -8.87 ... slew 13 ... cells 89181
   ECO hold at 390 core clock outputs: 40 ps over the SDC
   ECO round 1 at the fast corner: setup_wns 160.71 ... hold_wns 2.93 ... slew 0 ... cells 89331
   ECO round 1 at the slow corner: setup_wns 24.42 ... hold_wns 24.22 ... slew 0 ... cells 89331
   ECO stops after round 1 (clean), keeps round 1

The hold step found 131 endpoints below their targets and inserted 137 hold buffers (r26: 46 and 50); the round changed
220 cells (61 Vt swaps), against 133 cells in r26's round. Its fast-corner hold figure of +2.93 ps
already includes the 40 ps at the outputs.

Sign-off
--------

``SIGNOFF PASS culcairn_scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (runs/release_1_1/signoff_lines.txt); ``--record`` wrote runs/signoff.csv. Then ``signoff run signoff/culcairn_scu.toml --release --out build/signoff/release -j 3`` on the same
build, beside the own checks and views: ``SIGNOFF PASS culcairn_scu: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with nothing pending and its record group passing 24 of 24 against
the file that the first run wrote (runs/release_1_1/release_lines.txt).

The rtl group passed inside the run (7 of 7, 436 s), with the note that 11 of 37,655 compare points rest on 20,000 random cycles.

Own checks and views
--------------------

The sequence ended with exit status 0 at 18:53. Every own check passed
(runs/release_1_1/own_lines.txt): the loop report (5,221 loop flip-flops in 131 groups, worst 240.4 ps
setup at SS and 25.1 ps hold at FF, none excepted), SLVT at 19.6%, utilization 56.2% in the own report
and 55.9% over the L core in the floorplan check, the clock report, the four-state simulation, the scan
shift of all eight chains, the floorplan check (861 port buffers, at most 4.6 um from an input pin and
2.9 um from an output pin), and flat timing: ``flat timing: PASS``.

``make views`` passed (runs/release_1_1/views_check.txt): every one of the 251,860 table points a corner
within 0.01 ps of the layout at SS and FF (none beyond 1 ps), the standalone SDCs within 0.00 ps, and
the R0 and MY pair timed from the views with +678.5 ps setup and +204.3 ps hold at SS, +836.8 and
+91.2 ps at FF. The pin access check passed on R0|R0, R0|MY and MX above R0, 1,768 pins each with 0
violations, in 5.7 minutes; the global router's 180 overflows at the tr_chal pins in R0|R0 (GRT-0116)
are as in r26.

.. list-table:: Flat timing, worst slack flat (alone) in func, ps
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - stream in
     - 41.3 (29.7)
     - 48.5 (39.9)
     - 163.2 (157.1)
     - 13.3 (9.0)
   * - stream out
     - 35.2 (87.7)
     - 44.8 (97.5)
     - 192.7 (225.7)
     - 9.7 (42.8)
   * - transcript in
     - 68.6 (56.4)
     - 67.3 (58.8)
     - 311.9 (305.7)
     - 13.5 (9.2)
   * - transcript out
     - 178.5 (231.0)
     - 34.5 (87.2)
     - 373.7 (406.7)
     - 7.7 (40.7)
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

In shift every port passed, the worst hold flat +6.7 ps at scan_in[0] at FF. The worst output hold flat
at FF is now +7.7 ps (tr_msg_data[29]) where r26 had -6.6 ps. The ECO's estimate aimed at +45 ps alone
at each core clock output; after routing and sign-off's extraction the worst read +40.7 ps alone. The
wider chip branch model (FLAT_CHIP_CLOCK=block) was not run on r27.

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - 1.0 (run r22, layout of 5510955)
     - 1.1 (run r27)
   * - Outline
     - 303.48 x 203.04 um, 61,618.6 um2; pins at 0.012 um off the M5 tracks, so an MY copy needs a
       0.024 um gap
     - 302.40 x 203.04 um, 61,399.3 um2, on the chip's grid (specification, Floorplan); R0|R0, R0|MY and
       MX above R0 abut with no gap
   * - Utilization of the L core
     - 55.7% (floorplan check on the final layout), 56.0% (own report)
     - 53.0% at the floorplan; 55.9% over the L core on the final layout (floorplan check), 56.2% (own report)
   * - Setup at SS, before and after the ECO
     - -10.5 ps, +15.0 ps
     - -8.6 ps, +24.6 ps
   * - Hold, before and after the ECO
     - +2.1 ps (flow, FF), +4.9 ps (sign-off, FF)
     - -8.2 ps (flow, slow corner: scan_in[0] into its chain, buffered by the ECO), +5.2 ps (sign-off,
       FF)
   * - Placed cells (sign-off), after synthesis
     - 89,008, 85,386
     - 89,322, 85,595
   * - Power, PROVE workload at SS
     - 106.6 mW (SRAMs 70.4 mW), estimate
     - 106.6 mW (SRAMs 70.4 mW), estimate
   * - Static IR drop, worst rail
     - 2.03%
     - 2.32% (VSS)
   * - Port-register skew, clk (SS)
     - 21.7 ps
     - 37.8 ps
   * - View arcs
     - setup and hold scalars at 0 ps input slew; clock-to-output over 7 loads up to 23 fF; late arcs
       within 2.0 ps of the layout
     - setup and hold tables over 7 data and 7 clock slews (5 to 320 ps), clock-to-output over 7
       clock slews and 7 loads (1.44 to 92.16 fF); every table point within 0.01 ps of the layout at SS and FF
   * - Flat timing of the ports in a test top
     - not run
     - passed at SS and FF in func and shift; worst output hold +7.7 ps flat at FF (r26, before the ECO's output hold: -6.6 ps)

What failed or went unchecked
-----------------------------

* r27 was not one plain ``make signoff`` from a clean checkout of the release commit (above); run r28
  is, and repeats r26 and r27 bit for bit (below).
* r27's first routing check failed on a short that the ECO's detailed route did not report. Why the
  router left it was not examined.
* Setup at SS rests on the ECO (-8.6 ps before it).
* Port-register skew on clk rose from 21.7 ps to 37.8 ps, under the 50 ps limit; its cause was not
  examined.
* The rtl group passed five more times alone on r27's database, in 185 to 189 s at four cores
  (runs/release_1_1/rtl_repeat.txt), as it did on r26's (runs/r26/rtl_repeat.txt).
* Everything listed as open in the README.

Run r28
-------

Run r28 is ``make signoff`` with no variables from a clean clone of commit ea66b80 with an empty build
folder, started at 17:18 beside r27. Its stages repeat runs r26 and r27 bit for bit so far (SHA-256 of
the files, first 16 digits)::

   1_2_yosys.v        6a59ee74fd49693e  r26 and r28
   4_cts.odb          8368d7cb5055dd4a  r26 and r28
   5_route.odb        c54b162b2fdd9fd6  r26 and r28
   6_final.odb (base) 598fd674503a93f0  r26 and r28
   5_5_eco_rounds.odb a00dbc531b2322de  r27 and r28
   6_final.odb (ECO)  59510e9fe723d6f4  r27 and r28

Its ECO printed exactly r27's figures (round 1: setup 24.4157472993608 ps at the slow corner, hold
2.92607605981847 ps at the fast corner, 89,331 cells), and its first routing check failed on the same
short; its reroute stage routed u_round_sum/net19944 again and the second check passed 6 of 6, as in
r27, and the final database is r27's, bit for bit. Its sign-off run ended ``SIGNOFF PASS culcairn_scu:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` at 19:44
(runs/r28/signoff_lines.txt), with a figures line equal to r27's and a runs/signoff.csv equal to the one
committed from r27. ``make signoff`` ended at 20:14 with exit status 0: every own check passed with
flat timing's port table equal to r27's line for line, the views check and the pin access check passed
with the same lines as r27's (runs/r28/own_lines.txt), and the picture is the same file. ``signoff run
signoff/culcairn_scu.toml --release --out build/signoff/release -j 5`` on r28's build then ended
``SIGNOFF PASS culcairn_scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its
record group passing 24 of 24 (runs/r28/release_lines.txt). r28's ``make signoff`` took 2 h 56 min (17:18 to
20:14), beside r27's later stages and the release runs.
