Runs r35 and r36: the small gated nets' leaves and the scan order within a branch
===================================================================================

A fifth attempt at release 1.2's placed size (76,000 cells), after run r34 (76,558). The clock tree of
r34 was read gate by gate on its 4_1_cts.odb: of its 1,278 clock buffers, 981 drive registers, and 376
of those drive 5 to 9 registers. Every gate of 124 registers (the nine SRAM read stages, the ten operand
entries and the eq write) and the challenge port's 129 took 16 leaf buffers of 7 or 8 registers and 9
buffers above them, 25 each, while the builder's clusters on the larger nets hold 15 to 20 registers on
average. The builder's log gives the cause:

::

   [INFO CTS-0027] Generating H-Tree topology for net u_bank_a_pl\/read_clk.
   [INFO CTS-0028]  Total number of sinks: 124.
   [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
   ...
    Level 3
       Sinks per sub-region: 16
    Level 4
       Sinks per sub-region: 8
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The builder clusters a net's registers only above 200 of them; below that it halves the region until a
part holds fewer than 15 registers, and 124 registers give parts of 16 and then of 8. The number 15 has
no setting in this version's ``clock_tree_synthesis``. The flow therefore edits the tree after it is
built (flow/scripts/clock_leaf_merge.tcl, sourced first in flow/scripts/cts_repair.tcl).

Trials at the tree step
-----------------------

Each trial copied the results of run r33 up to 3_place (byte-equal to r34's) into a folder of its own
and ran the flow's clock tree step alone (``do-4_1_cts``, six threads) with the scripts under trial;
the rest of the step (SRAM clock chains, far-register buffers, scan reorder, setup and hold repair)
ran as in the flow. Cells are counted as sign-off counts them; hold buffers are the ``hold*`` cells and
"at SI" those whose output drives only an SI pin; the SI wire is the sum of the distances from each SI
pin's driver to its flip-flop. Trial figures, with placement estimates, not sign-off figures.

.. list-table:: Clock tree step on release 1.2's placement
   :header-rows: 1
   :widths: 34 9 9 9 9 10 10 10

   * - Trial
     - Cells
     - Clock buffers
     - Hold buffers (at SI)
     - Repair buffers
     - SI wire (um)
     - Setup after repair (ps)
     - Hold after repair (ps)
   * - Run r34's flow, f9184e3 (t_p)
     - 76,123
     - 1,278
     - 551 (26)
     - 5,967
     - 52,866
     - +18.9
     - +10.0
   * - Leaf level taken out below 27 gates; one short path over all leaves of a chain (t_lm2)
     - 76,015
     - 930
     - 846 (317)
     - 5,914
     - 32,020
     - +20.1
     - +10.0
   * - Leaves of one parent made one, levels kept; short path within each branch (t_lm3)
     - 75,934
     - 1,097
     - 599 (71)
     - 5,912
     - 34,735
     - +19.0
     - +10.0
   * - Leaf level taken out below 27 gates; short path within each branch (t_lm4, commit bb5a38b)
     - 75,764
     - 930
     - 590 (67)
     - 5,919
     - 34,710
     - +20.1
     - +10.0
   * - t_lm4 and leaf pairs of one parent merged on every clock net (t_lm5, commit ca7d25d)
     - 75,575
     - 733
     - 595 (65)
     - 5,920
     - 34,464
     - +20.0
     - +10.0

What the trials showed:

* Taking the leaf level out removed 348 buffers below 27 gates (the 124- and 129-register gates and the
  fold unit's eight gates of 31 registers) and made those registers 16 to 19 ps earlier at SS. Most of
  them had stood late against the registers' mean (the SRAM read stages by 30 to 43 ps), and hold
  repair away from the SI pins needed about as many buffers as before (t_lm4: 522 against 525 in t_p,
  of which 281 against 331 in front of input port buffers, since the challenge port's registers are
  among those gates).
* One path over all leaves of a chain, regardless of the clock branch, gave the shortest SI wire but
  hopped between branches whose arrivals differ: 317 hold buffers at SI pins. Keeping the branches in
  the first walk's order and a short path within each branch gave 67.
* Keeping every level and making the leaves of one parent one buffer (t_lm3) saved 181 buffers instead
  of 348; its fewer hold buffers came from the reorder, not from the levels.
* The second pass merges two leaf buffers of one parent while they hold at most 32 registers within
  40 um (width plus height), the closest pair first, on every clock net: 197 more buffers, five more
  hold buffers. No register's clock pin reads more than 40 ps of slew at SS on placement estimates in
  t_lm4 or t_lm5 (none above 40 ps in t_p either; r34's routed figure at TT was 45.8 ps).
* With 40 registers within 50 um for both passes (t_lm6, not committed) the pair pass removed 352
  leaf buffers instead of 197 and the step ended at 75,420 cells, but 232 clock pins read more than
  40 ps of slew at SS on placement estimates and 13 more than 45 ps; r34's routed tree read 45.8 ps at
  TT where its estimates stayed under 40, so that setting would come near the 60 ps limit. Not adopted.
* Global route on t_lm5's tree step (``do-5_1_grt``, four threads) inserted 49 slew buffers in 22
  nets (r34: 122 in 46), 97 setup repair buffers and 166 hold buffers (r34: 150), and ended at 75,887
  cells (r34: 76,509).
* A first version of the pair pass looped over the block's instances while it destroyed some and
  crashed on a destroyed one; the committed version lists the candidates by name first and looks each
  up again, and the first pass lists the gates before its loop (ca7d25d). Run r35's commit (bb5a38b)
  looped over the instances in the first pass too, where only clock gates are used and the destroyed
  leaf buffers were passed over.

Run r35
-------

``make signoff`` from a clean clone of bb5a38b (t_lm4's flow) started at 16:07 on 2026-12-28 and was
stopped at 16:20, during placement, when t_lm5 had shown 189 more cells out at the tree step. It
decided nothing else.

Run r36
-------

``make signoff`` with no variables from a clean clone of ca7d25d (t_lm5's flow), started at 16:20 on
2026-12-28, is release 1.2's run (runs/release_1_2.rst). Its tree step gave the same cells as t_lm5
(75,575) and its global route the same as t_lm5's global route trial (75,887); the base layout came to
the ECO with 75,896 cells, -10.4 ps setup at SS, and the ECO's one round ended clean with 75,937 (the
ECO's own count; 75,928 as sign-off counts). SIGNOFF PASS (28 groups) with 75,928 placed cells, 26.73 mW
outside the SRAMs, setup +14.0 ps, hold +6.6 ps, clock-pin slew 45.2 ps at TT and port-register skew
27.5 ps.

.. list-table:: Cells along the flow, r34 against r36 (counted as sign-off counts)
   :header-rows: 1

   * - Stage
     - r34
     - r36
   * - Placement (3_place)
     - 74,211
     - 74,211
   * - Clock tree step (4_1_cts)
     - 76,099
     - 75,575
   * - Global route (5_1_grt)
     - 76,509
     - 75,887
   * - Final, after the ECO
     - 76,558
     - 75,928
