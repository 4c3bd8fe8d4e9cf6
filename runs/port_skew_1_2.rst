Port-register skew of release 1.2
=================================

Sign-off's clocks check on run r36 (release 1.2) reads 27.5 ps of port-register skew on clk at SS
(limit 50 ps), set by u_reset_sync_core/released 27.5 ps after the mean; run r33 read 29.5 ps at the
same register. The 1.1 figure (37.8 ps at tr_msg_data[97]) and its cause are in
runs/port_skew_1_1.rst. This record finds why the synchronizer's register is the latest in 1.2.

What was run
------------

On the final databases of r36 (ca7d25d) and r33 (e6e7bf1), each with the SS parasitics that the
run's own sign-off extracted (parasitics/SS.spef):

* runs/port_skew_1_1/port_skew.tcl with SKEW_TRACE naming the register; it reproduces sign-off's
  figures (r36: 800 port registers, mean 363.6 ps, 27.5 ps at u_reset_sync_core/released);
* runs/port_skew_1_2/leaves.tcl, which lists every clock buffer with its input and output arrival
  (late, rising), its input slew, its sinks and its place.

The same port_skew.tcl on r36's clock tree stage (4_cts.odb, wires estimated on M5) reads 22.3 ps,
also at the synchronizer's register, so the tree set the order and routing added 5.2 ps.

Cause
-----

The register is a port register because its output gates the stream and transcript handshake outputs
(it faces m_axis, s_axis, tr_chal and tr_msg). It sits at (13.0, 105.4) um, on the west edge next to
the reset pin, and hangs on the free register tree (net clk_regs), not behind a clock gate. That tree
has eight level-3 buffers. The one above the register, clkbuf_3_2_0_clk_regs at (34.4, 91.3) um,
covers the west strip beside the notch and carries 384 sinks on 18 leaf buffers, against 116 to 229
sinks on 6 to 11 leaves for the other seven. It drives them over a net that reaches 36 um west
and 17 um north. Its output slew is 56.5 ps, and the leaves at the far end see up to 84 ps at their
input, so they start up to 18 ps after the branch's nearest leaf (357.9 to 376.3 ps at the leaf input)
and switch more slowly. The register's leaf, clkbuf_leaf_51_clk_regs at (14.7, 108.0) um, is one of
the farthest and also the largest: the leaf-pair merge of ca7d25d gave it 32 sinks, and its delay
is 41.1 ps against 35 to 39 ps for its neighbours. The register therefore arrives late within the
latest branch of the tree.

r33 had the same shape (before the leaf-pair merge): the same branch with 19 leaves and 384
sinks, leaf inputs from 380.9 to 401.1 ps with up to 90 ps of input slew, and the register on
clkbuf_leaf_50_clk_regs (16 sinks). 1.1's figure came from the tr_msg group, 29 to 34 ps early
behind the round-sum gate (runs/port_skew_1_1.rst). In r33 and r36 that group lies within 21 ps of the
mean, so the synchronizer's register became the extreme.

In r36 the earliest port registers are the challenge port's (u_challenge/port_data, -22.4 ps), so a
change that brought the synchronizer's register to the mean would leave the figure at about 22 ps.
The branch's load is the tree builder's geometric split of the sinks, which the flow does not set.

Trial: the branch split in two
------------------------------

runs/port_skew_1_2/clock_branch_split.tcl, sourced after the leaf steps at the tree stage, gives a clock
buffer that drives 12 or more clock buffers (and nothing else) a second buffer on its input net, and
splits the loads at the median along the longer side of their box. Trial t14 copied r36's results up to
the placement into a folder of its own and ran the flow's clock tree step alone (``do-4_1_cts``, six
threads, 458 s) from a clone of 1967147 with the script added. Three nets were split::

   [INFO FLW-0846] Clock branch clknet_2_2_0_u_fold\/addend_clk: 12 buffers split 6 and 6, new buffer clkbuf_split_0.
   [INFO FLW-0846] Clock branch clknet_3_2_0_clk_regs: 18 buffers split 9 and 9, new buffer clkbuf_split_1.
   [INFO FLW-0846] Clock branch clknet_3_2__leaf_g_lane\[0\].u_lane\/lane_clock: 12 buffers split 6 and 6, new buffer clkbuf_split_2.

port_skew.tcl on the tree step's database, wires estimated, against r36's tree step:

.. list-table::
   :header-rows: 1

   * - Tree step
     - r36
     - t14
   * - clk registers' mean, min, max (ps)
     - 362.7, 307.6, 439.7
     - 362.7, 308.3, 440.3
   * - Port-register skew
     - 22.3 ps, u_reset_sync_core/released
     - 18.4 ps, u_loader/port_data (s_axis)
   * - u_reset_sync_core/released from the mean
     - +22.3 ps
     - +9.1 ps
   * - Worst setup before repair at the tree, after it
     - -66.1 ps, +20.0 ps
     - -71.3 ps, +20.0 ps
   * - Cells at the tree step; clock, hold, repair buffers
     - 75,575; 733, 595, 5,920
     - 75,554; 736, 568, 5,920

The split takes the synchronizer's register to the branch's mean and lowers the port-register skew by
3.9 ps at the tree step; the latest and earliest registers of the tree lie elsewhere, so the clock
skew is unchanged. Setup before repair at the tree starts 5.2 ps worse (u_operand/b_value[87] in both)
and ends at the same margin. Commit f2ada14 put the script into the flow, and run r38 (``make signoff`` from a clean
checkout of f2ada14) was its first whole run. Sign-off's port-register skew came to 24.2 ps, set now by
the earliest register (u_challenge/port_data[9], 24.2 ps before the mean), against 26.5 ps in r37 and
27.5 ps in r36, which do not have the split. But r38 failed sign-off's clocks group: 14 clock pins of
the merged leaf net clknet_leaf_13_u_drainer/entry_clk[7] (32 registers) had up to 73.2 ps of slew at
TT against the limit of 60 ps (r36: 45.2 ps, r37: 44.8 ps, at the same register). The split did not
touch that net. Its extracted RC tree (sign-off's SS.spef, net ``*23693``) holds about the same wire in all
three runs (15.2 to 15.4 fF and 4.5 to 4.6 kOhm of resistance in each; runs/port_skew_1_2/rpath.py), but the router joined its registers differently:
the path from the leaf buffer to the farthest register has 2,158 Ohm in r38 against 1,406 Ohm in r36
and r37. The next commit took the script out of the flow again; it stays here as the trial's script.
Before it goes back in, the merged leaves need margin against the 60 ps limit in the routed layout,
which the flow does not check: no clock-path transition limit reaches its repairs.

Report lines
------------

port_skew.tcl on r36's final database::

   clk registers 11778, mean arrival 363.6 ps, min 310.0, max 438.4
   clk port registers 800, arrival 341.2 to 391.1 ps, port skew 27.5 ps
   group               registers   min    mean   max  (ps, offset from mean)
   tr_chal                 131   -22.4  -18.7   +9.4
   m_axis                  276   -11.8   -1.4   +6.3
   s_axis                  259   -10.3   +4.3  +14.4
   tr_msg                  133    -6.5   -2.9   +2.9
   m_axis,s_axis,tr_chal,tr_msg      1   +27.5  +27.5  +27.5

The register's clock path in r36 (driver, its output arrival at SS, late; sinks; distance to the next
cell)::

   u_reset_sync_core/released$_DFF_P_ at (13.0, 105.4), 11 levels
     wire17965               BUFx12f_ASAP7_75t_SL    43.4 ps     2 sinks    83.5 um to next
     wire17964               BUFx12f_ASAP7_75t_SL    84.2 ps     3 sinks    17.2 um to next
     delaybuf_24_clk         BUFx24_ASAP7_75t_L     124.2 ps     2 sinks    16.3 um to next
     delaybuf_25_clk         BUFx24_ASAP7_75t_L     152.9 ps     1 sinks    16.3 um to next
     delaybuf_26_clk         BUFx24_ASAP7_75t_L     180.3 ps     1 sinks    16.5 um to next
     clkbuf_regs_0_clk       BUFx24_ASAP7_75t_L     208.2 ps     1 sinks    11.8 um to next
     clkbuf_0_clk_regs       BUFx24_ASAP7_75t_L     237.2 ps     2 sinks    35.3 um to next
     clkbuf_1_0_0_clk_regs   BUFx16f_ASAP7_75t_L    271.1 ps     2 sinks    40.2 um to next
     clkbuf_2_1_0_clk_regs   BUFx16f_ASAP7_75t_L    308.7 ps     2 sinks    43.4 um to next
     clkbuf_3_2_0_clk_regs   BUFx16f_ASAP7_75t_L    354.1 ps    18 sinks    36.5 um to next
     clkbuf_leaf_51_clk_regs BUFx16f_ASAP7_75t_L    417.0 ps    32 sinks     4.9 um to next

The level-3 buffers of the register tree in r36, from leaves.tcl (leaves and their sinks counted
below each; leaf-input arrival and largest input slew at the leaves, ps)::

   clkbuf_3_0_0_clk_regs leaves  9 regs 198 leaf-input arrival 347.9..352.5 max inslew 37.7
   clkbuf_3_1_0_clk_regs leaves  9 regs 165 leaf-input arrival 349.5..355.8 max inslew 49.2
   clkbuf_3_2_0_clk_regs leaves 18 regs 384 leaf-input arrival 357.9..376.3 max inslew 84.2
   clkbuf_3_3_0_clk_regs leaves  9 regs 159 leaf-input arrival 358.0..380.2 max inslew 99.0
   clkbuf_3_4_0_clk_regs leaves 11 regs 229 leaf-input arrival 347.8..364.1 max inslew 72.1
   clkbuf_3_5_0_clk_regs leaves  7 regs 141 leaf-input arrival 344.4..347.5 max inslew 47.5
   clkbuf_3_6_0_clk_regs leaves  6 regs 116 leaf-input arrival 345.3..349.2 max inslew 43.2
   clkbuf_3_7_0_clk_regs leaves  9 regs 166 leaf-input arrival 352.6..365.2 max inslew 73.6

The leaves of clkbuf_3_2_0_clk_regs in r36, by input arrival (ps; input slew in ps; place in um)::

   clkbuf_leaf_37_clk_regs    in  357.9 out  393.4 inslew  57.1 sinks  22 at (40.9, 93.7)
   clkbuf_leaf_34_clk_regs    in  361.6 out  395.6 inslew  59.6 sinks  16 at (31.7, 86.9)
   clkbuf_leaf_25_clk_regs    in  362.0 out  396.4 inslew  60.0 sinks  20 at (27.2, 85.0)
   clkbuf_leaf_31_clk_regs    in  363.2 out  399.4 inslew  61.4 sinks  22 at (32.2, 96.9)
   clkbuf_leaf_45_clk_regs    in  363.7 out  399.7 inslew  61.9 sinks  21 at (31.8, 100.7)
   clkbuf_leaf_44_clk_regs    in  363.9 out  399.5 inslew  62.3 sinks  20 at (31.5, 105.0)
   clkbuf_leaf_32_clk_regs    in  368.3 out  405.3 inslew  69.2 sinks  21 at (27.6, 93.4)
   clkbuf_leaf_33_clk_regs    in  371.2 out  408.7 inslew  74.4 sinks  23 at (24.1, 90.7)
   clkbuf_leaf_26_clk_regs    in  371.6 out  409.3 inslew  75.0 sinks  23 at (23.3, 87.5)
   clkbuf_leaf_27_clk_regs    in  371.7 out  408.5 inslew  75.3 sinks  19 at (18.7, 89.6)
   clkbuf_leaf_29_clk_regs    in  372.0 out  410.2 inslew  75.8 sinks  24 at (22.2, 94.2)
   clkbuf_leaf_30_clk_regs    in  372.2 out  410.0 inslew  76.2 sinks  22 at (22.9, 98.0)
   clkbuf_leaf_46_clk_regs    in  372.4 out  410.5 inslew  76.6 sinks  21 at (24.2, 101.5)
   clkbuf_leaf_28_clk_regs    in  373.6 out  411.7 inslew  79.0 sinks  21 at (17.3, 95.0)
   clkbuf_leaf_47_clk_regs    in  375.7 out  413.6 inslew  82.8 sinks  18 at (15.7, 103.4)
   clkbuf_leaf_48_clk_regs    in  375.9 out  414.7 inslew  83.3 sinks  18 at (9.7, 101.0)
   clkbuf_leaf_51_clk_regs    in  375.9 out  417.0 inslew  83.3 sinks  32 at (14.7, 108.0)
   clkbuf_leaf_49_clk_regs    in  376.3 out  414.9 inslew  84.2 sinks  21 at (4.6, 104.0)

The same level-3 buffers in r33::

   clkbuf_3_0_0_clk_regs leaves 11 regs 198 leaf-input arrival 370.5..378.4 max inslew 45.1
   clkbuf_3_1_0_clk_regs leaves 11 regs 165 leaf-input arrival 374.4..382.8 max inslew 59.8
   clkbuf_3_2_0_clk_regs leaves 19 regs 384 leaf-input arrival 380.9..401.1 max inslew 89.9
   clkbuf_3_3_0_clk_regs leaves 13 regs 159 leaf-input arrival 386.1..411.7 max inslew 115.5
   clkbuf_3_4_0_clk_regs leaves 12 regs 229 leaf-input arrival 375.7..394.4 max inslew 79.1
   clkbuf_3_5_0_clk_regs leaves  8 regs 141 leaf-input arrival 371.0..375.0 max inslew 48.0
   clkbuf_3_6_0_clk_regs leaves  7 regs 116 leaf-input arrival 373.9..378.2 max inslew 50.0
   clkbuf_3_7_0_clk_regs leaves  9 regs 166 leaf-input arrival 379.9..392.1 max inslew 69.9

Commands
--------

From the repository root, with B the run's build folder::

   SKEW_BUILD=$B SKEW_ODB=$B/flow/results/asap7/culcairn_scu/eco/6_final.odb \
     SKEW_SPEF=$B/signoff/culcairn_scu/parasitics/SS.spef SKEW_TRACE='u_reset_sync_core/released$_DFF_P_' \
     SKEW_OUT=port_skew.txt openroad -no_splash -threads 2 -exit runs/port_skew_1_1/port_skew.tcl
   SKEW_BUILD=$B SKEW_ODB=$B/flow/results/asap7/culcairn_scu/eco/6_final.odb \
     SKEW_SPEF=$B/signoff/culcairn_scu/parasitics/SS.spef SKEW_OUT=leaves.txt \
     openroad -no_splash -threads 2 -exit runs/port_skew_1_2/leaves.tcl

The level-3 table counts the lines of leaves.txt whose parent is each level-3 buffer.
