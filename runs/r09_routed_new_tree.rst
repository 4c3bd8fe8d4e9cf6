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
FF, worst 0.358 ns), which the ECO's slew repair is there to take. The ECO, sign-off on its layout and
the own scripts of this run had not finished when this record was written.
