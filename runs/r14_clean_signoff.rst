Run r14: make signoff from a clean checkout, with the copies, the drainer's late select and the ECO in rounds
=============================================================================================================

Run: a fresh clone of commit da4a21e (the registered copies, the scan walk by clock branch, the 20 ps
margin before routing, the drainer's late select), built with NUM_CORES=6 through ``make flow-place``,
``make flow-cts``, the flow's ``grt`` step and its report, then ``make flow-final``. Global route was
read before detailed routing began (+19.4 ps, inside the margin). The ECO (eco.tcl and the flow-eco
rule of commit b2ab6e2) was pulled in before its stage, which changed no input of the stages before
it, and the rest ran as ``make -o flow-final signoff NUM_CORES=6 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record``. Stage times: synthesis 3 minutes, placement 8, tree 8, global route 14,
detailed route 43, final 5, ECO 27, sign-off 25.

.. list-table:: The flow's own figures at SS (setup) and FF (hold)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold
   * - Placement, after repair (20 ps margin)
     - +20.7 ps
     - 
   * - Tree and its repair
     - +20.1 ps / 0
     - +10.0 ps, 4,393 hold buffers
   * - Global route and its repair
     - +19.4 ps / 0
     - +9.8 ps, 386 more
   * - Extracted after detailed routing
     - -30.0 ps / -39.8 ps, 3 endpoints
     - -4.0 ps (both corners in one session)
   * - ECO round 1, extracted, one corner a session
     - +10.9 ps / 0 at SS
     - +5.1 ps at FF, +22.0 ps at SS

The ECO's round 1 resized 121 cells (67 of them Vt swaps), added 24 hold and 15 slew buffers, routed
223 nets and held all 1,118 clock wires; the router ended with 0 violations after 6 iterations and
changed 17 nets outside the routed set. The next round's setup step found the round clean and stopped.

Sign-off
--------

The verdict was SIGNOFF FAIL: 26 groups passed, electrical failed only because its pending row from
run r09 was stale (every electrical item passed), and slack was open on one item. Its lines are in
runs/r14/signoff_lines.txt. The one miss:

.. code-block:: text

   fail hold/shift/FF: -0.002061 ns (at least 0), scan_in[6] to u_loader/g_entry[0].shifted[78]$_DFF_P_/SI;
   1 of 25245 endpoints miss, by 0.002061 ns in all

The first flip-flop of chain 6 sits on the loader's gated branch. Sign-off times shift mode with the
clock gates open, while the flow's session with scan_en free read this hop at +13.8 ps at FF. Commit
716a5fc puts a second buffer ahead of each chain's first SI in the ECO's first hold step (run r17).

.. list-table:: Before and after, by class
   :header-rows: 1

   * - Class
     - Run r09 (sign-off)
     - Run r14 (sign-off)
   * - Setup at SS
     - -34.2 ps, 102 endpoints, TNS -0.93 ns
     - +10.8 ps
   * - Hold, every corner and mode
     - -17.3 ps (one scan hop)
     - -2.1 ps (scan_in[6] in shift at FF), every other item met
   * - Slew, capacitance, fanout
     - 3 pins at 0.3224 ns at SS, 9 at FF
     - none over
   * - Clock-pin slew at TT, port skew
     - 24.8 ps, 22.9 ps
     - 22.6 ps, 37.9 ps
   * - Clock latency and skew (sign-off's figures)
     - 
     - 405 ps, 76.6 ps
   * - IR drop
     - 2.03%
     - 2.03%
   * - Placed cells
     - 97,137
     - 90,043
   * - Logic cells after synthesis
     - 
     - 76,905
   * - Power, PROVE workload at SS
     - 107.1 mW
     - 106.9 mW

The scan walk by branch cut the hold buffers at the tree from 7,864 to 4,393, which is most of the
7,094 cells that the placed count lost. The die area goal (61,619 um2) passed with 61,618.6 um2.

Own scripts and views
---------------------

``make own`` ran on the ECO layout with sign-off's parasitics and stopped at its fifth script:

.. code-block:: text

   5221 loop flip-flops of 12002 in 133 groups, worst setup 169.2 ps at SS, worst hold 25.4 ps at FF
   loop report: PASS
   vt mix: PASS (SLVT 18.3 %, limit 32 %)
   utilization: PASS        (56.2 % of the L core, taps included)
   clock report: PASS       (clk at SS: 366.6 / 405.3 / 443.2 ps, skew 76.6 ps)
   /work/clean5/rtl/scu_sequencer.sv:736: syntax error
   xprop: FAIL (compile)

Icarus rejected the named assignment pattern of the sequencer's fold copies, and then two variable
indices into arrays of structures in the drainer and fold units, all three new since run r09. Commit
ffc7730 writes them in forms Icarus accepts, with the same function (xprop passes, the bench too). The
scan shift simulation and the floorplan check did not run in r14, because ``make own`` stops at the
first failure. ``make views`` wrote the LEF, the netlists and the SS Liberty; its FF session ended
without output or message, so neither the FF Liberty nor the views check was made.

What was not run or not checked
-------------------------------

The DRC deck ran on 131 of the die's 651 windows, as in every run. Sign-off's record check compares
nothing yet (the figures went to runs/signoff.csv). The scan shift simulation, the floorplan check, the
FF timing view and the views check were not run on this layout.
