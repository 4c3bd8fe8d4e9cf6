Run r32: the ECO again on run r31's base layout
===============================================

Run r31 (``make signoff`` from a clean checkout of a2ca59a) routed its base layout, and the ECO's hold
step then stopped twice in its detailed route on DRT-1231 (runs/r31_recovery_run2.rst). Run r32 runs
the ECO again on that base layout with new scripts, and then sign-off and flat timing on the result. It
is a trial, not a release run: the ECO and every later step ran in the clone that had held r31's build,
and the base stages were not run again.

1. The clone was brought to commit 7b3d0f8, whose base flow inputs are those of a2ca59a, and
   flow/scripts/eco.tcl and flow/Makefile.inc were replaced by the files that commits 938a56a and
   6e51fe3 then made of them (byte-equal to those of 6e51fe3).
2. ``make -o flow-final flow-eco``, which takes r31's routed and filled base layout as it is and runs
   the ECO rounds, the final database, the reroute stage's routing check, the GDS and the final report.
3. ``signoff run signoff/culcairn_scu.toml -j 6 --out build/signoff/preview`` (no ``--record``, so the
   record group compares with release 1.1's runs/signoff.csv), and flat timing with
   ``FLAT_CHIP_CLOCK=block`` on its parasitics.

The first attempt of step 2 had the DRT-1231 retry and the shift offset (938a56a) but not the held
nets of 6e51fe3; it is described under ECO below.

ECO
---

The hold step's detailed route stopped on the same pin as in r31, and the flow then ran the step again
with that pin listed (r32/eco_lines.txt)::

   [ERROR DRT-1231] Pin u_fold/addend_line\[837\]$_DFF_P_/SE does not have access point
   ECO pins without access point in an earlier attempt: 1, nets freed on their cells: 4
   ECO cells near the changes: 78, nets to route: 164, wires removed: 88, clock nets among them kept: 4, wide nets kept: 6
   ECO nets outside the routed set whose wire the router changed: 2 of 77598

The four freed nets are the flip-flop's D, QN, SE and SI nets; the SE net is net17767, the 51-pin
branch of scan_en. The second attempt routed them with the changed nets and the step ended with no
routing violation. Why the router found no access point for SE while that net kept its wire was not
found.

In the first attempt, without held nets, the hold step put 29 hold buffers, one of them (HB4xp67) on the
input net of tr_msg_ready, and the next setup step timed the round at -17.1 ps at SS (TNS -299.7 ps)
against -2.5 ps before the ECO. In a session of our own with the flow's SDC, the slow corner and the
round's extraction, the worst path into u_round_sum/tr_msg_data[126] starts at tr_msg_ready, passes
the new buffer (84.0 ps at SS) and the one that the tree's repair had put there, and read -37.3 ps
against +48.3 ps on the base layout. The fast corner alone cannot see that cost, and the repair buffers
the first net of a failing path that can take a buffer, counted from the path's start. With the held
nets of 6e51fe3 the setup step listed 3,607 nets on the worst paths of 1,074 endpoints below 100 ps at
SS, the hold step held 3,518 of them (the rest are clock nets, held already), and inserted 29 hold
buffers elsewhere:

.. code-block:: text

   ECO round 0 at the slow corner: setup_wns -2.515 ... hold_wns 13.872 ... cells 77722
   ECO mean clock arrival of clk: func 250.0 ps, shift 257.1 ps; core clock outputs asked 47.0 ps over the SDC
   ECO round 1 at the fast corner: setup_wns 147.992 ... hold_wns 5.071 ... cells 77762
   ECO round 1 at the slow corner: setup_wns 4.718 ... hold_wns 28.842 ... cells 77762
   ECO stops after round 1 (clean), keeps round 1

The reroute stage's routing check passed on its first pass.

Sign-off
--------

``SIGNOFF FAIL culcairn_scu (not signed off): 27 passed; failed: clocks, record``
(r32/signoff_lines.txt). The record group failed because the run compared with release 1.1's recorded
figures (cell area, power, synthesized cells, wire length and excepted endpoints moved beyond their
bands), as a run without ``--record`` does. The clocks group failed on one pin::

   fail slew/func/TT: 65.339 ps (at most 60), u_fold/term_value[46]$_DFF_P_/CLK; 1 of 11907 pins over

The pin is driven by clknet_2_0_0_u_fold/term_slices[1].term_clk from 69.7 um away, in the base layout
and after the ECO alike. The tree step's far-register rule gives a register more than 60 um from its
driver a buffer halfway, but looked only at nets named clknet_leaf_*, and below a clock gate the tree
builder names nets by level. On r31's tree a rule over every clock net finds this register and no
other. Commit e6e7bf1 widens the rule; the tree step and everything after it change with it, so the
release run starts from a clean checkout again.

Every other group passed: setup +4.7 ps at SS, hold +5.3 ps at FF (func and shift), PROVE power
98.17 mW at SS of which 70.42 mW is the SRAMs' estimate, so 27.75 mW outside them (clock 5.35,
sequential 7.37, combinational 15.04 mW), synthesized cells 73,723, cell area 11,597 um2, drc on 131
windows, rtl with 11 of 37,397 compare points on 20,000 random cycles, gatesim 24 of 24.

Flat timing with a chip branch as wide as the block's tree
-----------------------------------------------------------

``flat timing: PASS`` with ``FLAT_CHIP_CLOCK=block`` (r32/flat_timing_block.txt). In shift the
block's mean counts 1,558 flip-flops (11,778 in func), since no gated register is a sink there, and
the stream outputs' worst hold at FF is +5.5 ps flat (+43.2 ps alone), where r30 missed by 4.3 ps. In
func at FF the stream outputs read +12.4 ps flat and the transcript outputs +18.5 ps.

Own checks and views
--------------------

``make -k -j 2 --output-sync=target own views SIGNOFF_OUT=build/signoff/preview`` on the same build
ended with exit status 0 (r32/own_lines.txt): the loop report (1,961 loop flip-flops, worst 220.4 ps
setup at SS and 25.1 ps hold at FF), SLVT at 21.8%, utilization 54.0% of the L core on the final layout
(53.6% in the floorplan check), the clock report, the four-state simulation, the scan shift of all eight
chains, the floorplan check, the views check, pin access on the three pairs, the footprint check
against release 1.1 (886 pins, 27 M9 straps) and flat timing passed.

Nothing here was run from a clean checkout, and the pending list was not run with ``--release``.
