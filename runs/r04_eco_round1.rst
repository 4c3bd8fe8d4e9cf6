r04: first ECO round on the routed block
========================================

Run: ``make flow-eco`` as at commit 95d718d (then with the r03 layout as its source), 8 threads,
22:49 to 23:21 UTC. eco.tcl took 19 minutes, 9 of them in detailed routing (about 20 GB); the final
report and GDS took 5 more.

Changes: a buffer at scan_in[5], 324 hold buffers, 88 cells resized (70 by Vt), 2 buffers for slew,
410 cells placed (largest move 8.3 um), 545 nets rerouted. Routing errors fell from 1,682 after the
first pass to 0 after the fourth; no antenna violation.

.. list-table::
   :header-rows: 1

   * - When
     - Parasitics
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Slew over the limit
   * - Before
     - signoff's SS and FF SPEF
     - -39.6 / -1,096
     - -39.9 / -720
     - 3 pins, worst 334.7 ps
   * - After repair, before routing
     - signoff's SPEF; new nets unwired
     - 0.0 / 0.0
     - +5.0 / 0.0
     - 2 pins, 321.1 ps
   * - After routing
     - OpenRCX extraction of the ECO layout
     - -43.4 / -498
     - -15.3 / -15.3
     - 2 pins, 321.9 ps

Cause. The repair saw no wire on the nets it created, so it was optimistic, and the rerouted nets moved
clock latencies: the worst path after routing, u_sequencer/form_b_table[1] to u_operand/b_value[123],
has 439 ps of clock delay at launch against 365 at capture. The 35 failing endpoints are in the operand
unit's a_value and b_value and the fold unit's write data. The hold miss left is u_challenge/last/SI
behind a new hold buffer.

Next: repair against a re-extraction of each round, with 10 ps of setup and hold margin, and leave the
clock nets out of the rerouted set. The ECO layout was not judged by signoff, so run r03 stays the
reference layout.
