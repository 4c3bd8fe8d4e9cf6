r01: trial synthesis and the lane count
=======================================

Run: ORFS synthesis (flow/config.mk at commit 2938011: Yosys with the slang reader, -noabc, empty
adder map, LVT/RVT/SLVT, SS corner, DFFHQx4 kept out) of the full RTL twice, with LANES = 2 and with
LANES = 1 set in a copy of scu_pkg. Cells and area were counted on 1_synth.odb, macros left out.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 2
     - 110,966
     - 13,378
     - 14,232
   * - 1
     - 85,547
     - 11,935
     - 11,140

Per unit at LANES = 1 (cells, from synth_stat.txt): lane 25,919, operand unit 17,939, fold 13,542,
drainer 7,361, round sums 6,293, loader 3,001, sequencer 2,897, the nine banks 504 each, the two set
buses 1,135 each, and under 1,000 for each of the rest.

The plan estimated 13,000 to 17,000 cells a lane and 46,000 synthesized cells for two lanes and the
rest. A lane maps to 25,900 cells with -noabc (16,600 with Yosys's default ABC script in a synthesis
of the lane alone), and the operand unit, the fold unit and the output buffer are each well above the
plan, so even one lane lands at 85,500 synthesized cells. Following the rule of the specification, the
lane count is the one whose size comes nearest 52,000 cells, so LANES = 1. The engine's harness ran
the layer vectors at one lane with a 256-point PROVE of 12,731 cycles and a 256-parent BUILD of 2,320
(6,366 and 1,160 taken back to two lanes, against 10,200 and 1,280), and a fold latency of 13.

The placed size will stay well above the planned 52,000 cells. That is listed as open in the README.
The cells ceiling of the locked limits (104,000, with 1.5 times that allowed in synthesis) holds.
