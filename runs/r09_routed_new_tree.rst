r09: the new clock tree routed, judged by sign-off's timing group
=================================================================

Run: ``make signoff`` in a fresh clone of commit 048bb1c (the clock-tree hooks of run r08, the flow of
run r07 otherwise), 8 threads, from 03:45 UTC beside run r07. The fixes of the ECO script (8d429cc,
c3b5810) were pulled into the clone before its ECO stage began. The flow reached the final stage at
05:37; ``signoff run --only timing -D variant=base`` then judged that layout, before the ECO, with 4
threads (22 minutes). The target itself went on with the ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
   * - Clock tree and repair
     - -0.1 ps
     - +8.1 ps
   * - Global route and repair (flow's estimate)
     - -14.6 ps
     - +9.4 ps
   * - Final report (flow's extraction, both corners)
     - -32.5 ps, TNS -285 ps
     - -1.7 ps
   * - Sign-off timing group, base layout
     - -32.5 ps, 44 endpoints, TNS -0.285 ns
     - -0.95 ps at FF (tr_chal_valid), -2.6 ps in shift (scan_in[6])

SRAM clocks after the tree (cts_repair.tcl's log), ahead of the registers' mean: 41.5 to 58.5 ps at SS
and 32.2 to 43.4 ps at FF over the nine banks.

From sign-off's clocks check, every item passed (the check failed only on the pending row for it)::

    pass slew/func/TT: 24.098 ps (at most 60), u_bank_b_pr/parity_error$_SDFF_PP0_/CLK; 0 of 11911 pins over
    pass port_skew/func/SS/clk: 0.02441 ns (at most 0.05); 0 of 800 port registers over

Against run r07's tree: clock-pin slew at TT 110.2 to 24.1 ps, port-register skew at SS 44.6 to 24.4 ps,
setup TNS before any ECO -333 to -285 ps (flow's report), the worst setup path now from
u_sequencer/tag_accumulate into u_fold's write data.

Open on this layout before the ECO: setup -32.5 ps (44 endpoints), hold -0.95 ps at FF on two endpoints
and -2.6 ps in shift, and 40 pins above the 0.32 ns slew limit at SS (worst 0.337 ns in the lane; 50 at
FF, worst 0.358 ns), which the ECO's slew repair is there to take.

The ECO of this run, without gate copies, did not converge either (flow's reports, extracted):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS
   * - Before the ECO (both corners)
     - -32.5 / -285 ps
     - -1.7 ps
   * - Setup step, slow corner alone, new nets unwired
     - +15.1 ps (163 cells resized, 15 buffers)
     - 
   * - Hold step, fast corner alone, new nets unwired
     - 
     - -8.2 to +12.0 ps, 1,281 hold buffers
   * - After routing every net again (both corners)
     - -34.2 / -933 ps
     - -17.3 ps

Detailed routing of the hold step converged (30,003 violations after the first pass, 0 at the end).
The worst setup path after it, u_sequencer/tag_combine to u_fold/set_b_write_data0[53], passes
u_fold/split, a BUFx2 that the setup step added to split loads, at 55 ps with 84 ps of slew into
16.8 fF, and its launch clock arrives 53 ps after the capture clock. Both ECO runs (r07, r09) show the
same pattern: the repair is blind to the wires of the cells it adds, and routing every net again,
the clock nets too, moves the tree's arrivals after the hold repair. A next ECO needs a second round
against the new extraction, or routing that leaves untouched nets and the clock nets in place.

The whole sign-off run on the ECO layout (06:43 to 07:13 UTC; the clone's pending list was the one of
commit c3b5810, with the rows of run r03)::

    SIGNOFF FAIL culcairn_scu (not signed off): 23 passed; failed: rtl, ir, clocks; open: slack,
    electrical, record

rtl, ir and clocks failed only on their stale rows; their items passed (IR 2.03%, clock-pin slew
24.8 ps at TT, port-register skew 22.9 ps at SS, clk skew 55.3 ps). Open::

    fail setup/func/SS: -0.034227 ns, u_sequencer/tag_combine$_SDFF_PP0_/QN to
         u_fold/set_b_write_data0[53]$_DFFE_PP_/D; 102 of 25084 endpoints miss, by 0.9332 ns in all
    fail hold/func/SS: -0.01078 ns, g_lane[0].u_lane/operand_now[104]$_DFF_P_/QN to
         u_operand/issue_addend_select[5]$_DFFE_PP_/SI; 1 of 25076 endpoints miss
    fail slew/func/SS: 3 pins over; worst g_lane[0].u_lane/place13859/A 0.3224 ns (at most 0.32)
    fail slew/func/FF: 9 pins over; worst g_lane[0].u_lane/_41936_/A 0.3245 ns (at most 0.32)
    run error runs/signoff.csv has no row for culcairn_scu (the file came with a later commit)

Figures: 97,137 placed cells, power 107.3 mW, hold -17.3 ps at worst (FF). The own scripts of this run
had not finished when this record was written.
