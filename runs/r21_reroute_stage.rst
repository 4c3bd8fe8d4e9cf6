Run r21: the ECO's reroute stage on run r20's database
======================================================

Run r20's clone (r18's routed database and the ECO of commit 208f4c8) was brought to commit 5510955,
which adds the reroute stage after the ECO's timing rounds (flow/scripts/eco_reroute.tcl, the list
flow/eco_reroute.txt, target flow-eco-finish in flow/Makefile.inc). r20's kept round was copied to
5_5_eco_rounds.odb, and ``make flow-eco-finish NUM_CORES=6`` routed the two listed nets again and wrote
the final report and the GDS. ``signoff run signoff/culcairn_scu.toml -j 8 --out
build/signoff/reroute`` then ran the full sign-off on the result, and ``signoff run --release`` after it.
The own checks and the views were not run again in r21: they ran on r20's layout, which differs from
r21's only in the wires of these two nets.

Reroute stage
-------------

::

   ECO reroute: 2 nets listed, 2 to route again, 0 not in this database as routed signal nets
   [INFO DRT-0199]   Number of violations = 41.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 1.      (1st)
   [INFO DRT-0199]   Number of violations = 0.      (2nd)
   ECO reroute: u_operand/net12394 routed again, 27 pins
   ECO reroute: u_operand/net13294 routed again, 34 pins
   ECO reroute step: 1318 s

The detailed router took 13 min 36 s of the step's 22 minutes at six threads; the rest is loading and
pin access. The violation counts match those of the same step done by hand on r20's database at four
threads.

Sign-off
--------

``SIGNOFF PASS culcairn_scu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
(runs/r21/signoff_lines.txt). The routing group passed 6 of 6, the corner-spacing miss of r20 gone.
Setup at SS +15.0 ps and hold +4.9 ps (15.006 and 4.914 ps, against r20's 15.018 and 4.923); the
record group passed 24 of 24 against runs/signoff.csv of r20. Power (106.55 mW) and wire length
(705,240 um) read as in r20.

``signoff run signoff/culcairn_scu.toml --release -j 6`` on the same database then ended ``SIGNOFF
PASS culcairn_scu: 29 passed`` with the same groups passed and not applicable.

This is not the release run: r21's database was not built from a clean checkout of one commit, but from
r18's routed base (commit 384813f), the ECO of 208f4c8 and the reroute of 5510955. The inputs of the
stages before the ECO are the same in those commits.
