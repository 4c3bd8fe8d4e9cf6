Run r17: the ECO with the scan-input buffers, on run r14's routed layout
========================================================================

Run: a fresh clone of commit 99aa71a, with run r14's base variant (the flow through the final stage,
commit da4a21e, whose flow inputs are unchanged since) copied into its build folder, then
``make -o flow-final signoff NUM_CORES=6 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``. Before its sign-off
step the clone took commits 7e1cee0 (no pending rows) and ffc7730 (three RTL statements rewritten for
Icarus), so sign-off compared that RTL with the netlist synthesized from the RTL before it. The own
scripts and the views ran beside the sign-off run, from the moment its parasitics were written. The
first start of this run stopped in the ECO's hold step on EST-0104 (cells and nets made in the database
directly); commit 99aa71a makes the buffers with insert_buffer.

.. list-table:: ECO rounds, the flow's extraction, one corner a session
   :header-rows: 1

   * - Round
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Hold WNS at SS
     - Slew pins over, SS
     - Placed cells
   * - 0 (r14's routed layout)
     - -30.0 / -39.8 ps
     - 
     - -2.6 ps
     - 24
     - 90,012
   * - 1
     - +8.5 / 0 ps
     - +5.0 ps
     - +26.0 ps
     - 0
     - 90,060

Round 1 changed 129 cells (67 Vt swaps; the 8 scan-input buffers, 15 slew buffers and hold buffers
among the rest), routed 267 nets, changed 17 others' wires in the router's repair and no clock wire
(0 of 1,118 after global and after detailed routing). The router ended with 0 violations after six
iterations. The next setup step found the round clean and stopped. Shift mode is not timed in the
flow's sessions; sign-off's figure for it follows.

Sign-off
--------

The verdict was SIGNOFF PASS, 28 groups passed (lines in runs/r17/signoff_lines.txt, figures in
runs/signoff.csv from ``--record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS culcairn_scu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after, by class (sign-off's figures)
   :header-rows: 1

   * - Class
     - Run r09
     - Run r14
     - Run r17
   * - Setup at SS
     - -34.2 ps, 102 endpoints
     - +10.8 ps
     - +8.8 ps
   * - Hold, every corner and mode
     - -17.3 ps (a scan hop)
     - -2.1 ps (scan_in[6], shift, FF)
     - +5.0 ps
   * - Pins over slew, capacitance or fanout limits
     - 3 at SS, 9 at FF
     - none
     - none
   * - Clock-pin slew at TT, port skew
     - 24.8 ps, 22.9 ps
     - 22.6 ps, 37.9 ps
     - 22.6 ps, 37.9 ps
   * - IR drop
     - 2.03%
     - 2.03%
     - 2.03%
   * - Placed cells
     - 97,137
     - 90,043
     - 90,051
   * - Power, PROVE workload at SS
     - 107.1 mW
     - 106.9 mW
     - 106.9 mW

Own scripts and views
---------------------

``make own`` and ``make views`` ran beside the sign-off run, once its parasitics were written:

.. code-block:: text

   5221 loop flip-flops of 12002 in 133 groups, worst setup 168.7 ps at SS, worst hold 25.4 ps at FF
   loop report: PASS
   vt mix: PASS (SLVT 18.3 %, limit 32 %)
   utilization: PASS        (56.2 %)
   clock report: PASS
   xprop: PASS
   views: PASS (884 ports, die 46486.3 um2 in 2 OVERLAP rectangles)

The scan shift simulation and the floorplan check had not finished when this record was first written.
Both were run again on the same layout in the next session, with the scripts of commit ffc7730: every
chain shifted clean (8 passed, 0 failed; chain 7 on pclk 3,277 bits checked) and the floorplan check
passed (utilization 55.8% of the L core, 9 macros, 8 chains, 90,931 nets routed on M1 to M7). The
port-buffer rule that the floorplan check gained later fails this layout (181 output buffers more than
4 um from their pins, the farthest 214.7 um at scan_out[1], and 12 input buffers more than 10 um, the
farthest 57.2 um at rst_n).

What was not run or not checked
-------------------------------

The layout was synthesized from the RTL of da4a21e, and sign-off read the RTL of ffc7730 (three
statements rewritten for Icarus): its equivalence and RTL comparison passed against that netlist, but a
fresh ``make signoff`` at the final commit would synthesize the rewritten RTL, and that has not run. The
base layout is run r14's, copied into this run's build folder rather than built again. The DRC deck
ran on 131 of the die's 651 windows. Sign-off's record check compares nothing yet.

