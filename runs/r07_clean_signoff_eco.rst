r07: make signoff from a clean checkout, with the ECO stage
===========================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9c8b79f beside the locked
files, with an empty build folder and an empty HOME, 8 threads, from 01:48 UTC. The flow reached the
final stage at 03:27. The ECO's setup step then stopped in repair_design (RSZ-3006: a clock gate, held as
a driver of a clock net, refused a buffer ahead of its SE pin). eco.tcl was fixed (commit 8d429cc holds
the clock nets only, and b9b97e8 before it gave each step its own incremental global route), pulled into
the clone, and the target was run again from the ECO stage at 03:51 (``make -o flow-final signoff``).
Every other file was as at 9c8b79f, which the later commits leave unchanged up to the flow's final stage
(8d429cc also carries the new clock-tree hooks, which this run did not use, because its tree was built
before).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS
   * - Placement (global 10.9 min)
     - 14 min
     - 
     - 
   * - Clock tree and repair
     - 10.2 min
     - -0.6 ps
     - +7.2 ps
   * - Global route and repair (no overflow)
     - 16.7 min
     - -5.2 ps
     - +8.7 ps
   * - Detailed route
     - 35.1 min, 16.8 GB
     - 
     - 
   * - Final report (flow's extraction, both corners)
     - 
     - -23.2 ps, TNS -333 ps
     - -5.3 ps
   * - ECO setup step (slow corner alone)
     - 3 min
     - -23.2 to +15.2 ps, new nets unwired
     - 
   * - ECO hold step (fast corner alone), routing
     - 46 min
     - 
     - -10.3 to +12.0 ps, 1,314 hold buffers
   * - ECO final report (flow's extraction)
     - 
     - -37.4 ps, TNS -1,581 ps
     - -19.1 ps
   * - ``signoff run``, every group
     - 41 min
     - -37.4 ps, 125 endpoints
     - -19.1 ps, 1 endpoint

Verdict, as printed::

    SIGNOFF FAIL culcairn_scu (not signed off): 23 passed; failed: rtl, ir, electrical, record;
    open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The four failed checks failed only on their own pending rows, which were written after run r03 and
which this run no longer needed::

    fail pending/*: nothing fails under the pending row culcairn_scu:rtl: remove the row

Their items passed: rtl (11,912 of 11,924 registers and all 1,251 SRAM inputs proved, 0 differences in 64
random runs), ir (VDD 2.03%, 12.8 mV, VSS 1.80%, both at u_bank_b_pl), electrical (every slew, load and
port buffer), and record (runs/signoff.csv written by this run). The rows are removed. Passed besides:
lock, design, bench, coverage, mutants, equiv, gatesim (24 of 24), structure, crossings, placement, size,
grid, macros, routing (0 opens, 0 shorts, 0 violations of 98,249 nets), lvs, drc (the deck's 258 rules),
power (107.1 mW), sdc, constrained, exceptions, corners, parasitics and goals.

Open::

    fail setup/func/SS: -0.037359 ns, u_sequencer/form_b_table[1]$_SDFFCE_PN0N_/QN to
         u_operand/b_value[84]$_SDFFCE_PP0P_/D; 125 of 25083 endpoints miss, by 1.581 ns in all
    fail hold/func/FF: -0.019105 ns, g_lane[0].u_lane/operand_now[104]$_DFF_P_/QN to
         u_operand/issue_addend_select[5]$_DFFE_PP_/SI; 1 of 25075 endpoints miss
    fail slew/func/TT: 110.2 ps (at most 60), u_challenge/ready_presented$_DFF_P_/CLK; 3 of 11911 pins over

Diagnosis. The ECO made setup worse after routing. The worst path passes clone28130, a BUFx4 that the
setup step copied from a gate and left at its original's place, at 125 ps for 8.9 fF, and the launch
register's clock arrives 82 ps after the capture register's. Gate copies are now off in the ECO (commit
c3b5810). The single hold miss is a scan hop with no cell between QN and SI, from the lane's gated tree
(355 ps) to the free tree (427 ps at SS). The hold step saw it met at +12 ps before routing; since every
net, the clock nets too, is routed again along its guide, the tree's arrivals moved after the repair.
The clock-pin slew at the challenge register is the fault that run r08's tree fixes; this run was built
before it. The port-register skew passed (44.6 ps against 50).

The project's own scripts on the ECO layout: loop report PASS (5,167 loop flip-flops in 133 groups, worst
setup 207.8 ps at SS, worst hold 24.9 ps at FF, no exception), Vt mix PASS (SLVT 18.5% of 97,325 placed
cells), utilization PASS (57.4% of the L core), clock report PASS (clk skew 91.8 ps at SS and 57.9 ps at
FF in func; worst clock-tree slew 143.5 ps at SS at clkbuf_0_u_challenge/port_clk/A), four-state
simulation PASS, scan shift 8 of 8 chains on the ECO netlist, floorplan and scan check PASS (57.1%,
98,229 nets on M1 to M7). ``make views`` then wrote the hand-off views and its check passed::

    culcairn_scu_ss.lib: 884 pins, 838 setup and hold arcs, 433 clocked outputs, PVT_0P63V_100C
    culcairn_scu_ff.lib: 884 pins, 838 setup and hold arcs, 433 clocked outputs, PVT_0P77V_0C
    views: PASS (884 ports, die 46486.3 um2 in 2 OVERLAP rectangles)

The target ended with exit 1, from the sign-off verdict, after 138 minutes from the ECO stage.

Figures (report.json): 97,325 placed cells, 85,585 synthesized, cell area 13,263 um2, wire length
703,048 um, clock latency 389 ps and skew 91.8 ps at SS.

.. image:: r07/routed.png
