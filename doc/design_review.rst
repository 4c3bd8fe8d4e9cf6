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
