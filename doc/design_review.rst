Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. A
second reading of the plan later added the cases S1 to S5. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the test or run that covers it.
A cover marked open has no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Two cores share a three-variable layer, each expanding eq from 1: their summed s(0) + s(1)
       misses the claim
     - serious
     - EQ takes a weight beat w and starts the table from it
     - Model test of two slices with and without the weight; every testbench case uses w other than 1
   * - R2
     - An error in mid-DRAIN drops tvalid and leaves a packet without tlast; a withdrawn round message
       shifts the node's count; leftover LOAD beats feed the next LOAD
     - serious
     - Outputs finish a presented beat and complete at full length with inverted parity; the input
       drains to tlast; challenge beats are discarded
     - Testbench run errors, each class with back-pressure held at the error
   * - R3
     - A gated valid flop keeps its value through a reset and a stale beat leaves afterwards
     - serious
     - Every clock gate's enable includes the internal reset
     - Testbench reset runs in mid-traffic with back-pressure; signoff's gate simulation of the
       synthesized and routed netlists from three random starts and all ones, run r03 (24 of 24 pass)
   * - R4
     - A handshake completes at the first edge after reset is asserted while the logic resets
     - serious
     - Handshake outputs are gated by the internal reset; see S2 for the timing of that gate
     - Testbench reset runs with resets at random points in a cycle
   * - R5
     - A registered copy of m_axis_tready cannot tell whether a beat was taken
     - serious
     - m_axis_tready and tr_msg_ready drive the output registers' load enables
     - Random back-pressure on all links with exact beat counts; port budgets in sign-off
   * - R6
     - Set B's 1,064 signals cannot leave the south-east arm on M6 alone
     - serious
     - One 256-bit read bus and one write bus per set, sparse M6 straps over set B
     - Cut report of the trial global route, run r02: 501 nets on 944 usable M6 tracks, no overflow
   * - R7
     - BUILD at k = 0 wraps the size and DRAIN then sends 65,536 beats
     - moderate
     - k is 0 to 8, BUILD needs k >= 1, an illegal size is an error
     - Testbench run commands: every command at k = 0, 1, 8 and every illegal size
   * - R8
     - A challenge arriving in the wrong lane phase waits one or two cycles, over the latency limit
     - moderate
     - The phase counter restarts on the challenge; ready rises with the last message beat; the count
       starts at the first cycle of tr_chal_valid and the limit holds at any lane count
     - FOLD_LATENCY checked by the testbench every PROVE; sign-off goal
   * - R9
     - One lane meets the requirement but fails fixed two-lane cycle goals
     - moderate
     - The testbench prints the lane count and the goals scale the figures to two lanes
     - Sign-off goals
   * - R10
     - Three dependent canonical adds in one operand stage miss the cycle at SS
     - moderate
     - Operand formation in two registered stages, with the fold's differences prefetched
     - Placed timing at SS, run r02: WNS +2 ps with ideal clocks
   * - R11
     - With a small cell area set B does not fit any position
     - moderate
     - Set B stays in the south-east arm, which must be at least 85 um tall
     - Outline derivation, run r02: both arms 100.44 um tall
   * - R12
     - The locked cell ceiling is three times the planned size
     - serious
     - None: it is a ceiling against runaway synthesis; LANES steers the size and the placed count is
       reported against 52,000
     - Sizing, run r01: one lane, 85,547 synthesized cells
   * - R13
     - 5 mW per SRAM comes on top of the model's own power
     - minor
     - None: the SRAM then carries at least the required figure
     - Static IR drop in sign-off
   * - R14
     - With the SRAM clock tapped early, hold at the SRAM inputs at FF is only a few ps
     - minor
     - Hold buffers at the SRAM inputs are allowed
     - Hold at FF per SRAM input group, run r03: address 36.3 ps, write enable 63.5, chip enable 44.7,
       write data 5.2
   * - S1
     - The challenge link has no boundary: after an error in EQ, leftover challenges become the next
       command's w and r1
     - serious
     - tr_chal_last marks the end of each challenge sequence, including an abandon beat from the node;
       after an error the core discards through it
     - Testbench run errors: EQ with a bad r3 and the error cleared early
   * - S2
     - An asynchronously asserted gate drops a handshake output inside the neighbour's setup window
     - serious
     - Reset assertion is synchronized too; the gate is driven from the registered internal reset and
       timed to the ports
     - Testbench reset runs check the handshakes against a model of the synchronizer; port timing in
       sign-off
   * - S3
     - A core reset in mid-packet leaves leftover beats that load as a valid layer
     - serious
     - The router ports and the transcript link are reset or flushed with the core (integration rule);
       the core starts every link at a boundary
     - Testbench reset runs reset the router and node models with the core and run a clean LOAD after
   * - S4
     - A new command starts while an aborted output packet is still being sent
     - serious
     - A command is accepted only when both outputs have finished; the inverted parity of the
       completion does not depend on the error bit
     - Testbench run errors: a command written during the completion is refused
   * - S5
     - A command written during or just after a core reset is accepted and lost
     - serious
     - Command and error writes wait while the APB side's copy of the core reset is active
     - Testbench reset runs: a COMMAND write during a core reset completes after it and executes

Outline on the chip's grid
--------------------------

The derivation of the release 1.1 outline (specification, Floorplan) was read before the first layout
run by one reader who had only the requirements and a draft of that section. The reader recomputed
every figure. The areas, the mirror arithmetic for the pins, the width and height steps, the rounding,
the die corners, the utilization, the array step and the row parity checked out. The rows below are the
findings that changed the design or the text. Covers marked open wait for the first run on the new
outline.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The M9 supply straps, a VDD and VSS pair in each 21.6 um pitch, swap under MY, so an MY copy's
       VDD lands on the chip's VSS strap
     - serious
     - VDD straps on the die's odd multiples of 10.8 um and VSS on its even ones, none on a die
       edge, so the pattern is its own mirror image (flow/scripts/pdn.tcl)
     - Floorplan database of commit 7e44969: VDD from 10.0-11.6 to 290.8-292.4 um and VSS from
       20.8-22.4 to 280.0-281.6 um, each set mapped onto itself by x to 302.40 - x
   * - G2
     - Abutted with no gap, an R0 copy east of another has its west pins against the other's east
       edge, and R0 above MX sets both copies' stream pins against each other
     - serious
     - The west pins stand on the west edge above the notch line, below set A; the vertical pair is
       MX above R0 (north edges together); R0 above MX and MY|R0 are not used
     - Pin access check on the three abutted pairs: passed on the views of runs r28 (release 1.1)
       and r36 (release 1.2)
   * - G3
     - The rule for a copy's corner in the chip does not say from which origin, whether it can meet the
       site grid, or which row orientation a copy starts with
     - moderate
     - The section gives the corners x = 0.324 + 0.432i and y = 1.620 + 2.160j um from a core origin on
       the 0.432 and 2.16 um grid, the lowest row R0, and VDD on M9 10.8 um east of the corner
     - Pin access check places its copies on those corners and stops on a corner off the grid
       (runs/pin_access_1_1.rst); passed on r28's and r36's views
   * - G4
     - The mirror argument holds only for a pin centred on its track
     - moderate
     - The section states that every pin is 0.024 um wide and centred on its track
     - Floorplan database of 7e44969: 884 signal pins, none off the block's tracks at their own or
       their mirrored position
   * - G5
     - The notch edges lie on block tracks (x = 152.28, y = 102.60 um), so a pin on that track would
       straddle the corner
     - minor
     - None needed: pins are spread from half a step inside each end of an edge
     - Same database: the nearest tr_msg pin is 0.18 um and the nearest tr_chal pin 0.37 um from the
       notch corner
   * - G6
     - With the M4 tracks at 0.024 um, an SRAM flush with the core edge has its M4 pins off track
     - moderate
     - Each bank's origin is 0.012 um above a multiple of 0.048 um (flow/scripts/macro_place.tcl)
     - Same database: the lowest pin of each of the nine banks on an M4 track
   * - G7
     - The M5 and M6 cross tracks keep the kit's offsets, so they no longer line up with the moved M5
       tracks as the kit lines them up
     - minor
     - The M5 and M6 cross tracks move with the M5 tracks; the M4 cross tracks stay on M3's
     - Sign-off's routing check passed on run r23, the first on the new outline, and on the release
       runs r28 and r36 (r36: 0 violations, 0 shorts, 0 opens)
   * - G8
     - The die is 4,230 M4 pitches but 9.4 M8 strap pitches tall, so the M8 mesh does not continue
       across stacked copies
     - minor
     - None needed: M8 is inside the block, and the chip connects to the M9 straps only (integration
       notes)
     - None
   * - G9
     - Wording: site and row counts mixed the die with the core, the notch corner moves 0.54 um although
       the text said only the width moves, and the MX row parity had no reason
     - minor
     - Text corrected
     - None

Lane multiplier of release 1.2
------------------------------

The three-product lane (specification, Arithmetic) was read before its RTL landed by one reader who had
only the requirements and drafts of the Arithmetic and Product pipeline sections. The reader also ran
a 5-bit model (p = 31) of the carry-save wiring over every operand pair, which never gave the pair
(p, p). No finding touches the single-cycle loops. Covers marked open wait for the routed run of the
change or for a new test.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - Pass 1's sums take the operand unit's issue register across the issue bus, the pass select and
       a canonical add in one cycle, and may miss setup at SS
     - serious
     - The text names the path. Passes 2 and 3 form their sums from the lane's next operand register.
       The fallback is to form pass 1's sums in the operand unit's second stage
     - Trial r29c: -75.5 ps at the lane's sums_now[58] before repair at the tree, +18.4 ps after it.
       Routed: +29.8 ps at sums_now[22] in run r36's final database at SS with sign-off's parasitics
       (worst of the 62 sum bits; sign-off's setup passed)
   * - K2
     - A sum register read as a stage of its own adds a cycle to the product and the fold latency, and
       breaks the EQ cycle count
     - serious
     - The sums load on the same edge as the operand register, from the same values
     - Testbench: layer 12,761, build 2,351, EQ 1,721 and fold latency 13 cycles, as in release 1.1
   * - K3
     - Rows gains a level of carry-save adders (five against four), and the text gave no depth
     - moderate
     - Levels per stage given; Parts keeps four
     - Trial r29c at the tree. Routed: the Rows stage's 279 registers (partial) have +87.2 ps at SS in
       run r36's final database with sign-off's parasitics
   * - K4
     - A sum of exactly p (x = (1, p - 1)) is not made canonical by a select mutant, and the product is
       unchanged, so such a mutant survives
     - moderate
     - The text says that a sum may be p
     - Sign-off's mutant draw on the new RTL: no surviving mutant in the sums (survivors 12 and 90)
   * - K5
     - Random operands almost never give a sum of p, zero or base-field operands, or a zero real part
     - moderate
     - Directed operands in a test case
     - The layer cases layer8 and layer2 hold directed groups of children (tests/cases, Directed
       children): sibling numerators n and -n, whose BUILD numerator adds x and p - x; equal neighbours,
       whose fold and extrapolation subtract a value from itself; pr = -lambda qr, whose PROVE mixing
       add is a sum of p at every point; zero numerators; base-field operands; zero real parts. The
       model's test_directed_children checks that the files hold them and failed on vectors written
       without them. The bench passed on them (RTL); mutants, coverage and gate-level simulation on
       run r36's netlist are in the README
   * - K6
     - The reduction's canonical add gives p for the pair (p, p)
     - minor
     - The reduction maps (p, p) to 0 (reduce_pair, as in release 1.1)
     - tests/formal/reduction proves each copy of reduce_pair canonical for every pair of rows, (p, p)
       included, and fails on a copy without the case (make formal)
   * - K7
     - The term row did not say where -m is formed
     - minor
     - -m is the complemented carry-save pair before the reduction
     - Testbench arithmetic through BUILD, EQ and PROVE
   * - K8
     - "Layer" meant both a depth and a count
     - minor
     - Levels for depth, adders for counts
     - None
   * - K9
     - Booth recoding that takes bit 30 as a sign bit multiplies by 2^30 - 1 instead of 2^30
     - minor
     - The multiplier is zero-extended to 32 bits
     - Layer cases with 2^30 and 2^30 - 1
   * - K10
     - No cell or power figure was given
     - minor
     - Sizing gives the trial figures
     - Trial r29c: 2,554 fewer synthesized cells than r29a
   * - K11
     - A sum register on its own gate or select copy could mix passes or bring back a wide select
     - minor
     - It shares the lane's clock gate and the issue select of the operand register
     - Testbench random products
