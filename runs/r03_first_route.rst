r03: clock tree, routing and the first sign-off figures
======================================================

Run: the flow of commit def52ab from the placed database of run r02 (which the committed RTL and
constraints reproduce exactly: a clean placement in a fresh clone gave the same 3_place.odb) through the
clock tree, global and detailed routing, fill and the GDS, 8 threads, FLOW_VARIANT=route. Then
``signoff run`` in groups on that layout (-D variant=route), and the project's own scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS
     - Notes
   * - Clock tree and repair
     - 11.5 min
     - -0.4 ps
     - +8.1 ps
     - 7,586 hold buffers
   * - Global route and repair
     - 20.5 min
     - -20.0 ps
     - +10.0 ps
     - no overflow
   * - Detailed route
     - 35 min
     - 
     - 
     - 30,311 violations after the first pass, 0 after six iterations, 16.8 GB
   * - Sign-off timing (extracted)
     - 6 min
     - -39.6 ps, 88 endpoints, TNS -1.10 ns
     - -10.4 ps at FF (func), -24.1 ps (shift)
     - 

From signoff's slack check::

    fail setup/func/SS: -0.039636 ns (at least 0), u_sequencer/size[3]$_SDFFE_PP0P_/QN to
         u_fold/set_a_write_data0[3]$_DFFE_PP_/D; 88 of 25099 endpoints miss, by 1.096 ns in all
    fail hold/func/FF: -0.01042 ns (at least 0), tr_chal_data[125] to u_challenge/port_data[125]$_DFF_P_/D;
         12 of 25091 endpoints miss, by 0.03009 ns in all
    fail hold/shift/SS: -0.024078 ns (at least 0), scan_in[5] to g_lane[0].u_lane/operand_now[69]$_DFF_P_/SI

Cause. The worst setup paths run from the sequencer's size register through an 82-fanout buffer and a
long wire into the bank write registers, with the capture clock 52 ps earlier than the launch. The tree
builder put the 22 clock gates on their own sub-tree and balanced it coarsely, so clk spreads 334 to
482 ps over all registers. The scan_in[5] hold miss is an input that the stitch connected straight to a
flip-flop after the port buffers were placed, which signoff's electrical check also reports.

Clock figures (post-route, timing_report.tcl)::

    clk   slow  port registers    800  latency min  366.2 max  444.6 ps, largest offset from all registers' mean  55.2 ps
    clk   fast  port registers    800  latency min  239.3 max  292.1 ps, largest offset from all registers' mean  36.4 ps
    pclk  slow  port registers    112  latency min   96.0 max   98.8 ps, largest offset from all registers' mean   1.5 ps

The SRAM clock pins were meant to be tapped 40 to 50 ps early; they land between 23 ps late and 20 ps
early, because the wire from the chosen tree net to set A is up to 145 um long. Hold at the SRAM inputs
at FF (design review R14), worst over the nine banks: address 36.3 ps, write enable 63.5 ps, chip
enable 44.7 ps, write data 5.2 ps. All are met, write data with little margin.

Sign-off groups that passed on this layout: size, structure, equivalence, crossings, gate simulation
(24 of 24 runs, synthesized and final netlists, random and all-ones starts), placement, grid, macros,
parasitics, corners, routing, sdc, constrained, exceptions, power (107 mW on the PROVE window, 70 mW of
it the SRAMs' estimate), LVS, and DRC (the kit's deck on 131 of the die's 651 windows; 58,400 markers in
15 rules that stock blocks break too are not judged). Own scripts: Vt mix SLVT 18.8% (limit 32%), utilization 57.1% of the L core after
routing, the floorplan and scan check and the four-state simulation passed.

Open after this run: setup and hold slack, clock skew at the port registers, three pins over the slew
limit, the missing port buffer on scan_in[5]. The fix is an ECO stage on the routed database; the tree
itself needs the SRAM taps moved closer and the gated branches balanced in the next full run.

Single-cycle loops (scripts/loop_report.py on the routed database with signoff's extracted SPEF),
the head of the table and its totals::

    loop group                                   bits  setup SS ps  hold FF ps  exceptions
    g_lane[0].u_lane/product[123:0]               124        269.2        49.0  none
    u_round_sum/sums[123:0]                       124        302.9        40.6  none
    u_round_sum/sums[371:248]                     124        351.1        38.7  none
    u_round_sum/sums[247:124]                     124        366.1        39.1  none
    5172 loop flip-flops of 11928 in 133 groups, worst setup 249.3 ps at SS, worst hold 27.3 ps at FF
    loop report: PASS

The other loops are enabled registers, whose hold multiplexer feeds Q back to D. The scan shift
simulation of the routed netlist (tests/scan/scan_shift.py) passed all eight chains.

Clock insertion and skew at the register clock pins (scripts/clock_report.tcl, func mode, SPEF)::

    clock report func slow, parasitics from SPEF
      clock  sinks     min    mean     max    skew   pins   slew ps  worst slew at
      clk    11790   363.7   389.4   449.8    86.2  15192     130.5  u_bank_a_pr_clock_buffer/A
      pclk     129    96.0    97.3    98.8     2.8    196      29.7  clkbuf_3_6_0_pclk/A

The script first printed these figures in ns under a ps heading, because read_spef set the session's
time unit from the SPEF; it now sets the unit back to ps after reading the SPEF.

.. image:: r03/routed.png
