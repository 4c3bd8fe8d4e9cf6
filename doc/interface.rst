Culcairn-SCU interface
======================

This page gives what is seen at the ports and in the registers of culcairn_scu, fully enough to verify
the block from. Commands, formats and the arithmetic are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk
     - in
     - 1
     - 
     - Core clock, 1.0 GHz
   * - pclk
     - in
     - 1
     - 
     - APB clock, 200 MHz, asynchronous to clk
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_addr
     - in
     - 12
     - pclk
     - Byte address of a 32-bit register; an access with bits 1:0 not zero gets apb_slverr
   * - apb_sel, apb_enable, apb_write
     - in
     - 1
     - pclk
     - APB select, access phase, write
   * - apb_wdata
     - in
     - 32
     - pclk
     - Write data
   * - apb_rdata
     - out
     - 32
     - pclk
     - Read data, valid with apb_ready in a read access
   * - apb_ready, apb_slverr
     - out
     - 1
     - pclk
     - Access complete, access error
   * - apb_irq
     - out
     - 1
     - pclk
     - Interrupt, level, active high
   * - scan_en, scan_mode
     - in
     - 1
     - 
     - Scan shift enable, test mode; 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8
     - 
     - Scan chains, stitched in the layout; scan_out is 0 in the RTL and carries the chains' ends in
       the netlist, so its value in functional use is undefined
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready
     - in, out
     - 256, 1
     - clk
     - Input stream (AXI4-Stream)
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready
     - out, in
     - 256, 1
     - clk
     - Output stream (AXI4-Stream)
   * - tr_msg_data, tr_msg_valid, tr_msg_last, tr_msg_ready
     - out, in
     - 128, 1
     - clk
     - Round message to the transcript node
   * - tr_chal_data, tr_chal_valid, tr_chal_last, tr_chal_ready
     - in, out
     - 128, 1
     - clk
     - Challenges from the transcript node

Links
-----

All four links are valid/ready links. A beat transfers at a rising clk edge at which valid and ready
are both high. A sender keeps valid high and the beat unchanged until it is taken, and a receiver may
drop ready at any time. Beats are never duplicated or lost, under any pattern of stalls on any link.

Every port is registered at the boundary. The exceptions are m_axis_tready and tr_msg_ready, which
drive the load enables of their output registers, and the reset gate on the handshake outputs, so a
beat can be taken in every cycle. s_axis_tready and tr_chal_ready are registers, which the core
raises only when it has room for every beat that can land before it sees them.

Input stream
   LOAD takes exactly 2N beats, tlast on the last. The input has a buffer of three beats, and
   s_axis_tready is high while the buffer has room. The core may therefore take up to three beats of a
   following packet before that packet's LOAD starts, and holds them for it. A LOAD consumes the
   buffer and the port at one beat a cycle.

Output stream
   BUILD sends N beats and DRAIN 2N beats, tlast on the last. The output holds each beat until taken.

Round message
   Three beats per round, s(0), s(2) and s(3), tr_msg_last on the third.

Challenge
   EQ takes k + 1 beats (w, r1 .. rk) and PROVE takes lambda and then one beat after each round message.
   tr_chal_last marks the last beat of the command's sequence. tr_chal_ready rises while the last beat
   of a round message is presented, so a node that answers in the next cycle does not wait.

Registers
---------

The APB slave runs on pclk. Every access is a 32-bit word access. An access completes in its access
phase with no wait state, except while a request to the core is open, when every access takes one
wait state, and writes to COMMAND and ERROR, which wait as described below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:8] 0x534355, [7:4] LANES, [3:0] revision 1
   * - 0x004
     - COMMAND
     - RW
     - [2:0] code (1 LOAD, 2 BUILD, 3 EQ, 4 PROVE, 5 DRAIN), [11:8] size k. A write sends the command to
       the core. A read returns the last value written.
   * - 0x008
     - STATUS
     - RO
     - [0] busy, a command running or a request open, [1] active set, [7:4] size, the k of the last
       accepted command, less one after BUILD and after each PROVE round, [8] error, [9] input stream
       at a packet boundary, [10] challenge input at a sequence boundary, [11] request pending.
       STATUS does not show an output that is still completing a packet or message after an error, so
       a COMMAND can be refused while STATUS reads busy 0, error 0 and both inputs at a boundary.
   * - 0x00C
     - ERROR
     - RW1C
     - [0] SRAM parity, [1] stream data, [2] challenge data, [3] framing, [4] busy, [5] size,
       [6] command code. Writing ones clears those bits in the core.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [0] done, [1] error
   * - 0x014
     - IRQ_STATUS
     - RW1C, RO
     - [0] done, set when a command completes, cleared by writing 1; [1] error, the OR of ERROR, read only
   * - 0x018
     - CYCLES
     - RO
     - clk cycles of the last completed command, from its acceptance to its completion
   * - 0x01C
     - FOLD_LATENCY
     - RO
     - [4:0] the largest challenge-to-first-fold latency of the running or last PROVE so far, in
       cycles, 0 before its first fold
   * - 0x020
     - COMMAND_COUNT
     - RO
     - [15:0] commands completed since the core reset

A read of any other address, or of an address whose bits 1:0 are not zero, returns 0 with
apb_slverr. A write to a read-only or unmapped address sets
apb_slverr and has no effect. Unused bits read as 0, and writes to them have no effect. apb_irq is
(IRQ_ENABLE[0] and IRQ_STATUS[0]) or (IRQ_ENABLE[1] and IRQ_STATUS[1]), from a register.

STATUS, ERROR, CYCLES, FOLD_LATENCY and COMMAND_COUNT are read from one snapshot of the core's state,
which the bridge captures about every three pclk periods (15 ns). A read therefore never sees a counter
half updated, and the fields of one read belong together. A read that completes 45 ns (nine pclk
periods) or more after the clk edge at which the core's state changed shows the change. The bound
allows for a capture that just misses the change and for a synchronizer that resolves one edge late in
each direction.

A command completes when the core has finished with it: its last beat or message has been taken and
its last bank write is done. IRQ_STATUS done is set one pclk period after a snapshot shows
COMMAND_COUNT changed.

Requests and their order
------------------------

Writes to COMMAND and ERROR are requests to the core. One request is open at a time. A write to either
register waits (apb_ready low) while a request is open or while the APB side's copy of the core reset
is active, and completes once it can be sent. The request is open until a snapshot shows that the core
has acted on it, and STATUS[11] is set meanwhile. Because STATUS busy includes an open request, a read
of STATUS after a COMMAND write never shows the core idle before the command has run.

The core accepts or refuses a command, or clears the ERROR bits, within five clk cycles (5 ns) after
the write completes on APB. The request crosses a two-flop synchronizer and one register into clk, so
the core acts at the fourth clk edge after the completion, or at the fifth where the synchronizer takes
the request one edge late.

The cases in which requests can meet are settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - COMMAND written while the core is not idle (running, error set, an input not at a boundary or
       an output not finished)
     - Refused: ERROR[4] is set and a running command stops
   * - COMMAND with size above 8, or BUILD with size 0
     - Refused: ERROR[5]
   * - COMMAND with an unknown code
     - Refused: ERROR[6]
   * - COMMAND that meets more than one of the three cases above
     - One bit is set, busy before code before size. An unknown code sets ERROR[6] whatever the size.
   * - ERROR cleared while an output is still completing a packet after an error
     - The bits clear. The output still completes its packet with inverted parity, and the core stays
       not idle until it has.
   * - Two writes to COMMAND back to back
     - The second waits until the first has been acted on, then is refused (busy) if the first is still
       running
   * - A read of any register during a command
     - Always allowed, with one wait state while a request is open; status fields come from the latest
       snapshot
   * - IRQ_STATUS or IRQ_ENABLE written during a command
     - Takes effect in pclk at once; the core is not involved
   * - Back-pressure on both streams and both transcript links at once
     - Each link stalls on its own; the core stops issuing work when an output buffer is full or an
       input is empty, and no beat is lost or repeated
   * - An error during a transfer
     - See Errors in the specification: outputs complete at full length with inverted parity, inputs
       discard to their boundary

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - rst_n alone
     - The core domain stops the running command and clears all its state, the error register and the
       counters. The bank contents are kept but undefined for software. The APB registers keep their
       values, the bridge's APB side is cleared, and writes to COMMAND and ERROR wait until its copy of
       the core reset has ended.
   * - presetn alone
     - The APB registers reset to 0 (IRQ_ENABLE, IRQ_STATUS, COMMAND), and the bridge's core side is
       held in reset from the second clk edge after presetn falls. A running command goes on, and its
       completion is seen in the next snapshot. A completion before the first snapshot after the reset
       sets no done, and COMMAND_COUNT shows it. A request written shortly before the reset may be acted
       on or lost, and COMMAND_COUNT and ERROR show which.
   * - both
     - Both of the above
   * - minimum length
     - rst_n and presetn each low for at least 20 ns (four pclk periods)

While a domain's internal reset is high, s_axis_tready, m_axis_tvalid, tr_msg_valid and tr_chal_ready
(core) or apb_ready (APB) are low, and no transfer completes. The internal reset is high from the second
rising edge of the domain's clock after the port falls to the second rising edge after it rises. A
transfer at the first or second edge after the port falls still completes normally, and its beat is
then lost with the rest of the state. The first access after the internal reset has ended is served
normally.

A core reset cuts any input packet, output packet or round message in progress. The NoC router's ports
and the transcript node's link are reset with the core, or flushed by the system before the next
command. The core starts with every link at a boundary.
