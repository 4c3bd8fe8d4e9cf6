r08: SRAM clock taps and the challenge register's gate, judged after the clock tree
===================================================================================

Run: the clock-tree stage alone (ORFS do-cts, 4 threads, 11.7 minutes) on the placed database of run
r03, with the new cts_prepare.tcl and cts_repair.tcl. Judged with placement parasitics (M5 clock
wires), one corner a session. Not routed: these figures are estimates until a full run repeats them.

SRAM taps. In r03 each SRAM had one buffer beside its clock pin, fed by a bare wire of 38 to 145 um
from a tree net, which loaded the tree and left the SRAMs between 23 ps late and 20 ps early::

    u_bank_a_pl/u_sram/u_macro clk buffered from clknet_3_2_0_clk_regs, driver at 281.7 ps, 145.5 um away
    u_bank_a_pl/u_sram/u_macro clk arrival at SS 388.8 ps, -3.0 ps ahead of the registers' mean

Each SRAM now gets a chain of BUFx12 from a tree pin, one buffer every 45 um at most, routed around
the macros, with the last buffer beside the pin. The script aims at 50 ps ahead at SS and 35 ps at FF,
times the chains, and plans a chain outside its window again (at most three times).

.. list-table:: SRAM clock ahead of the registers' mean (ps)
   :header-rows: 1

   * - Bank
     - a_pl
     - a_pr
     - a_ql
     - a_qr
     - b_pl
     - b_pr
     - b_ql
     - b_qr
     - eq
   * - r03, SS
     - 1.8
     - 2.0
     - -18.4
     - 20.0
     - 24.8
     - 5.6
     - -0.2
     - -0.5
     - 12.5
   * - r08, SS
     - 47.9
     - 53.7
     - 46.5
     - 42.3
     - 58.6
     - 56.5
     - 55.9
     - 54.1
     - 41.4
   * - r08, FF
     - 34.1
     - 39.8
     - 37.0
     - 30.1
     - 45.5
     - 44.0
     - 43.2
     - 41.9
     - 28.3

Challenge register's gate. The placer left port_valid, last and ready_presented 70 to 140 um west of
the 128 data flip-flops at the notch. The tree builder moved the gate to the middle of all its sinks and
builds no leaf buffers below 200 sinks (CTS-0100 Leaf buffers 0), so the three hung on a buffer up to
129 um away: 117 ps of clock slew at TT and 55 ps late at SS after routing (runs r03, r06). Sinks more
than 50 um from the register's median now get a copy of the gate on the same clock and enables
(u_challenge/u_port_gate/u_cell_distant): 9 to 13 ps of slew at TT and within 3 ps of the mean at SS
and FF.

.. list-table::
   :header-rows: 1

   * - Check (placement parasitics)
     - r03 tree
     - r08 tree
   * - Worst setup into an SRAM, SS
     - 296.9 ps
     - 216.7 ps
   * - Read path out of an SRAM, SS
     - 477.5 ps
     - 510.7 ps
   * - Hold into an SRAM, FF
     - 8.1 ps
     - 10.0 ps
   * - Hold at tr_chal_data, FF
     - -9.9 ps
     - +7.9 ps
   * - clk skew at SS (clock_report.tcl)
     - 80.7 ps
     - 54.3 ps
   * - Setup endpoints failing before the repair
     - 655 (-120.7 ps)
     - 353 (-74.3 ps)
   * - After the repair: setup, hold, hold buffers
     - +0.3 ps, +10.0 ps, 7,586
     - +0.1 ps, +10.0 ps, 7,665

Not checked: routing and sign-off of this tree (the routed run r07 was built before it), the
equivalence check with the gate copy, and 37 other tree pins that the placement estimate puts above
60 ps at TT in both trees (worst clkbuf_leaf_2_clk/A, 118 ps); sign-off found 3 over the limit on the
routed r03 tree, all at the challenge register. The clock report script read the SRAM's Liberty first
and so took the session's units from it, which gave wrong figures without a SPEF; it now reads it last.
