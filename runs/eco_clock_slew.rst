ECO clock slew step: trials on the base layouts of runs r37 and r38
===================================================================

Run r38 (f2ada14) failed sign-off's clocks group on one merged leaf net, clknet_leaf_13_u_drainer/
entry_clk[7] (32 registers): 73.2 ps of clock-pin slew at TT against the limit of 60 ps, where runs r36
and r37 read 45.2 and 44.8 ps at the same net (runs/port_skew_1_2.rst). Commit db6af27 adds a step to
the ECO's setup step (flow/scripts/eco.tcl, specification, ECO): every register clock pin is timed at SS
against the round's extraction, and a clock net with a pin above SCU_ECO_CLOCK_SLEW (55 ps) gets a copy
of its buffer on the same input net, beside the half of its registers farther from the buffer, which
then hang on the copy; the hold step routes the three nets again. This record gives the figures that
set the threshold and two trials of the step. They are trial figures; the full run on the commit is r39
(runs/index.rst).

Slew at TT against SS
---------------------

runs/eco_clock_slew/pin_slew.tcl on each run's final database with sign-off's extraction of the same
corner (build/signoff/culcairn_scu/parasitics/SS.spef and TT.spef), then
runs/eco_clock_slew/compare.py on the two pin lists:

.. code-block:: text

   r36  11907 pins; TT/SS from 0.68 to 0.92; pins with TT at or above SS: 0   worst SS 50.8 ps, worst TT 45.2 ps
   r37  11907 pins; TT/SS from 0.68 to 0.92; pins with TT at or above SS: 0   worst SS 50.5 ps, worst TT 44.8 ps
   r38  11907 pins; TT/SS from 0.62 to 0.96; pins with TT at or above SS: 0   worst SS 76.5 ps, worst TT 73.2 ps

compare.py exits with 1 when a pin reads as much at TT as at SS; given the two lists of r36 the other
way round it reported all 11,907 pins and exited with 1. On the base layouts (before the ECO) the flow's
own extraction (base/6_final.spef) read the same worst nets at SS to 0.1 ps: 50.8 ps in r36, 50.5 ps in
r37 and 76.5 ps in r38. So a pin at 55 ps at SS reads at most about 53 ps at TT, and no pin of r36 or
r37 reaches the threshold.

Trials
------

Each trial ran the ECO rounds of db6af27's flow (the setup and hold steps of flow-eco, six threads) on a
copy of a run's base layout (6_1_fill.odb and 6_final.spef), in a work folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Figure
     - r38's base layout (trial t38)
     - r37's base layout (trial t37)
     - Run r38's own ECO
   * - Clock nets split
     - 1: clknet_leaf_13_u_drainer/entry_clk[7], 76.5 ps at SS, 16 of its 32 registers moved to
       clkbuf_eco_split_0 at (106.2, 13.5) um
     - 0
     - (no such step)
   * - Round 1 at SS: setup, hold (flow's extraction)
     - +3.9 ps, +28.6 ps
     - +13.2 ps, +23.2 ps
     - +3.6 ps (sign-off)
   * - Round 1 at FF: hold
     - +5.2 ps
     - +5.1 ps
     - +5.3 ps (sign-off)
   * - Cells after the round (flow's count)
     - 75,952
     - 75,929
     - 75,942 placed (sign-off)
   * - ECO stops
     - after round 1, clean
     - after round 1, clean
     - after round 1, clean

t37 repeated run r37's ECO: the same setup figure after round 1 as r37's sign-off (+13.2 ps). On t38's
kept round (its own extraction, pin_slew.tcl at SS), neither half of the split net is among the 15
worst clock nets, the 15th of which reads 38.8 ps; the worst pin of the layout reads 54.7 ps, on
clknet_0_u_fold/hold_slices[3].hold_clk, a net that r38 had too. The hold step's log reads ``ECO clock nets routed again after a split: 3`` and ``ECO clock nets
with a changed wire after global routing: 0 of 865``.

t38's kept round then went through flow-eco-finish (final database, sign-off's routing group, GDS) in a
scratch checkout of db6af27, and ``signoff run --only parasitics,slack,clocks,electrical`` read it:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 263 s
   PASS  electrical   13 of 13 items passed, 287 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  clocks       16 of 16 items passed, 746 s
   figures: period_ns=1 setup_slack_ns=0.003891 hold_slack_ns=0.005248
   port_skew/func/SS/clk: 0.024158 ns (at most 0.05), u_challenge/port_data[9]$_DFF_P_/CLK at 0.3393, mean 0.3635
   clock_slew_ps: 51.158

So on r38's layout the step turns the clocks group's failure into a pass with 8.8 ps to the limit, and
costs no setup or hold against r38's own ECO. The other groups (drc, lvs, power, the bench and the rest)
were not run on t38.

Not done: a layout where a split half still exceeds the threshold (the next round would split it
again, at most SCU_ECO_ROUNDS rounds), and a net over the threshold whose driver is not a buffer (the
step reports it and leaves it; sign-off would then fail).

Commands
--------

From the repository root, with B a run's build folder and a corner C of SS or TT::

   PIN_SLEW_DB=$B/flow/results/asap7/culcairn_scu/eco/6_final.odb \
     PIN_SLEW_SDC=$B/flow/results/asap7/culcairn_scu/eco/6_final.sdc \
     PIN_SLEW_SPEF=$B/signoff/culcairn_scu/parasitics/$C.spef PIN_SLEW_CORNER=$C PIN_SLEW_OUT=pins_$C.txt \
     openroad -no_splash -no_init -threads 2 -exit runs/eco_clock_slew/pin_slew.tcl
   python3 runs/eco_clock_slew/compare.py pins_SS.txt pins_TT.txt

The trials ran flow-eco's two steps per round by hand (the ECO_RUN command line of flow/Makefile.inc
with WORK_HOME set to the trial's folder, whose base results were links to the run's), as flow-eco
would, without its dependence on flow-final.
