Release 1.0 (run r22)
=====================

Run r22 is the release run. A fresh clone of commit 5510955, with an empty build folder, ran ``make
signoff NUM_CORES=6 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``: synthesis to the routed block, the ECO's
timing rounds, its reroute stage, the final report and GDS, the full sign-off run, then the own checks
and ``make views`` side by side, and the floorplan picture. ``signoff run signoff/culcairn_scu.toml
--release -j 6`` ran on the same build once the sign-off run had passed.

At 21:37, while the ECO's first round ran, the clone was fast-forwarded to commit 09bba96. The commits
between change no file under flow/, rtl/, tb/, sim/ or signoff/: they add the pin access check to
``make views`` and change documents and run records. Every stage of the layout therefore ran as at
5510955, and the views and the pin access check ran as at 09bba96. Later commits change documents and
records only.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis to the routed block with fill (detailed routing 54 min)
     - 19:44
     - 106
   * - ECO rounds (round 1 clean, kept)
     - 21:30
     - 32
   * - Reroute stage (two listed nets)
     - 22:02
     - 18
   * - Final report and GDS
     - 22:20
     - 8
   * - Sign-off run (8 cores)
     - 22:28
     - 28
   * - Own checks and views with pin access, beside the release run (6 cores)
     - 22:56
     - 43

``make signoff`` ended with exit status 0 at 23:39, 3 h 55 min after it began.

The ECO and the reroute stage gave exactly the figures of runs r20 and r21, so the flow repeated at six
threads::

   ECO round 1 at the slow corner: setup_wns 15.017875891810501 ... hold_wns 25.713875576090828
   ECO stops after round 1 (clean), keeps round 1
   ECO reroute: 2 nets listed, 2 to route again, 0 not in this database as routed signal nets
   ECO reroute: u_operand/net12394 routed again, 27 pins
   ECO reroute: u_operand/net13294 routed again, 34 pins

Sign-off
--------

``SIGNOFF PASS culcairn_scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (runs/release_1_0/signoff_lines.txt; record is not applicable with --record, and the run
wrote runs/signoff.csv). The release run: ``SIGNOFF PASS culcairn_scu: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (runs/release_1_0/release_lines.txt), its record group
passing against the file the first run wrote.

.. list-table:: Main figures (the sign-off run)
   :header-rows: 1

   * - Figure
     - r22
   * - Setup at SS, TT, FF
     - +15.0, +127.6, +173.8 ps
   * - Hold at FF, SS (func and shift)
     - +4.9, +25.7 ps
   * - Port-register skew, clk; clock-pin slew at TT
     - 21.7 ps; 35.5 ps
   * - Mean clk arrival at the port registers, SS / TT / FF
     - 385.7 / 300.3 / 252.7 ps
   * - Static IR drop, worst rail
     - 2.03%
   * - Power, PROVE workload at SS
     - 106.6 mW (SRAMs 70.4 mW, estimate)
   * - Wire length, vias
     - 705,239 um, 985,021
   * - Routing, DRC deck, LVS
     - 6 of 6, 3 of 3, 7 of 7 items
   * - Placed cells (sign-off's count), cells after synthesis
     - 89,008, 85,386
   * - Mutants, control mutants
     - 30 of 30, 19 of 20

Every figure on the sign-off run's figures line equals run r21's, which built the same layout from
run r18's routed base in a second clone; against run r20, before the reroute, the slacks differ by
0.01 ps and the wire length by 1 um.

Own checks and views
--------------------

Every own check passed (runs/release_1_0/own_lines.txt): the loop report (5,221 loop flip-flops in 133
groups, worst 245.2 ps setup at SS and 24.8 ps hold at FF, none excepted), SLVT at 18.8%, utilization
55.7% over the L core at the floorplan and 56.0% in the own report, the clock report, the four-state
simulation, the scan shift of all eight chains and the floorplan check (861 port buffers, at most
5.6 um from an input pin and 2.7 um from an output pin).

``make views`` passed (runs/release_1_0/views_check.txt): standalone SDCs within 0.00 ps of the
project's, setup and hold arcs 0.0 ps, late clock-to-output within 2.0 ps and early within 0.1 ps of
the layout at SS and FF, and the two instances read from the views alone timed with +635.9 ps setup
and +284.9 ps hold at SS. The pin access check routed all 1,768 signal pins of an R0 and MY pair,
0.024 um apart, with 0 violations in 4.0 minutes.

What stays open
---------------

The release bars passed with nothing pending, and these weaknesses are listed in the README: the
placed size (89,008 cells against about 52,000 planned), setup resting on the ECO, the
tree's derate on unshared levels, control mutant 90, the views' measurement conditions, two abutted
copies whose M5 pins cannot both be on track, the power and IR estimates, the DRC deck's 131 of 651
windows, and the reroute list, which acts only on misses that an earlier sign-off run reported. The
rtl group notes that 13 of its 37,686 compare points (bits of the drainer's m_axis_tdata) rest on
20,000 random cycles, not a proof.
