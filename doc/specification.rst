Culcairn-SCU specification
==========================

Culcairn-SCU is one of the 64 fractional-sumcheck cores of the proving accelerator. It holds one slice
of a LogUp-GKR fraction tree, up to 256 hypercube points, in nine 256x128 SRAMs. It builds parent
layers without inversion, and it runs the degree-3 sumcheck of a layer: each round it sends its partial
sums to the transcript node and folds its tables with the challenge that comes back. It is delivered as
a hard macro in ASAP7, closed at 1.0 GHz at SS, 0.63 V, 100 C. The ports and registers are specified in
the interface document, and the targets are those of the Culcairn-SCU requirements.

Operation
---------

Software writes a command code and a size k (0 to 8, N = 2^k points) to the COMMAND register. The core
runs one command at a time and raises the done interrupt when it has finished.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Command
     - What it does
   * - LOAD
     - Takes 2N child beats from the input stream into the active set. Beat c carries child c. Even
       children go to the left banks (pL, qL) and odd children to the right banks (pR, qR), both at
       address c >> 1. tlast marks beat 2N - 1 and no other.
   * - BUILD
     - Needs k >= 1. For j < N it computes parent j = (pL qR + pR qL, qL qR) from entry j of the active
       set, sends it as output beat j (tlast on beat N - 1) and writes it into the other set as child j
       of the next layer (even j left, odd j right, at j >> 1). The other set becomes active and k drops
       by one.
   * - EQ
     - Takes k + 1 challenge beats w, r1 .. rk, with tr_chal_last on the last, and sets
       eq[x] = w * prod_j (x_(j-1) ? r_j : 1 - r_j) for x < N, where x_(j-1) is address bit j - 1. At
       k = 0 it takes w alone.
   * - PROVE
     - Takes lambda, then runs k rounds. Round j sends s(0), s(2), s(3) as three message beats
       (tr_msg_last on the third), takes the round challenge r_j and folds the five tables with it.
       Round 1 binds address bit 0. tr_chal_last marks r_k, or lambda at k = 0. After PROVE the size
       register holds 0.
   * - DRAIN
     - Sends the N pairs of the active set as 2N child beats in LOAD's order, tlast on the last. At
       k = 0 it sends the claims (pL, qL) and (pR, qR).

In a round over M points the core sends, for t in {0, 2, 3},

   s(t) = sum over x < M/2 of eq_t (pL_t qR_t + qL_t (pR_t + lambda qR_t)),

where f_t = f[2x] + t (f[2x+1] - f[2x]) for each table f. The fold then writes
f'[x] = f[2x] + r (f[2x+1] - f[2x]). The four child tables are folded into the other set, which then
becomes active, and the equality table is folded in place.

Every core sends partial sums. Each core's equality table starts from its weight w = eq(r_core, core
index), which the transcript node computes, so the partial sums of all cores add up to the chip's round
polynomial, and the node recovers s(1) from the claim. For example, with two cores sharing a
three-variable layer whose top variable is the core index, core c runs EQ with w = eq(r3, c) and its two
variables r1, r2. Its s(t) is then exactly its half of the one-core sum. With w = 1 the halves do not
add up. The reference model tests this case.

A typical layer of the proof runs LOAD, EQ, PROVE and DRAIN at k = 0. Tree building runs LOAD once and
then BUILD per layer, the parents leaving on the output stream.

Arithmetic
----------

The base field is the Mersenne prime p = 2^31 - 1, held as canonical residues (0 to p - 1). The complex
extension is CM31 = M31[i] with i^2 = -1, and the quartic extension is QM31 = CM31[u] with u^2 = 2 + i.
An element is a = (c0 + c1 i) + (c2 + c3 i) u. Inside the core it is 124 bits wide, coordinate j in
bits 31j+30..31j. Arithmetic is bit-exact against the reference model in model/.

A canonical add computes s = a + b and s' = a + b + 1 in parallel and takes s'[30:0] when s'[31] is set,
otherwise s[30:0]. Its sum is canonical whenever a + b <= 2p - 1, so one operand may be p, the
complement of zero. Doubling is a one-bit rotation, and negation is the complement.

A QM31 product a b, with a = a0 + a1 u and b = b0 + b1 u, is made in three CM31 passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - CM31 product
     - Update of the product register (c0, c1)
   * - 1
     - m0 = a0 b0
     - c0 = m0, c1 = -m0
   * - 2
     - m1 = a1 b1
     - c0 += (2 + i) m1, c1 += -m1
   * - 3
     - m2 = (a0 + a1)(b0 + b1)
     - c1 += m2

The non-residue term is (2 + i)(s + t i) = (2s - t) + (2t + s) i. Each update is a single-cycle
canonical add of two residues per coordinate.

A lane makes each CM31 product m = x y from three M31 products (Karatsuba over i):

   e = x_r y_r, f = x_i y_i, g = (x_r + x_i)(y_r + y_i), m = (e - f) + (g - e - f) i

The sums x_r + x_i and y_r + y_i are canonical adds into a sum register that loads on the same edge
as the operand register, under the lane's clock gate and with the same select: from the issue bus for
pass 1 and from the next operand register for passes 2 and 3. A sum may be p, since only the
multiplier reads it and p times y is 0 mod p. Each M31 product is 16 radix-4 Booth digits of the
multiplier zero-extended to 32 bits, so the top digit takes bits 31 (zero), 30 and 29. A digit's
weight 4^j is a rotation by 2j, since 2^31 = 1 mod p. Carry-save adders of 31 bits wrap their carry
from bit 30 to bit 0, and negation is the complement, also of both rows of a carry-save pair. The
lane's stages are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - Operands
     - The pass's four residues and the two sums
   * - Rows
     - 48 Booth rows, reduced in five levels of carry-save adders to three rows for each of e, f and g
   * - Parts
     - e, f and g to two rows each in one level, then e + (-f) in two levels and g + (-e) + (-f) in
       three, to two rows each for the real and imaginary parts
   * - Term
     - The pass's term in carry-save form, with -m the complemented pair (pass table above)
   * - Reduction
     - One canonical add per coordinate, which maps the pair (p, p) to 0
   * - Product
     - The product register, loaded by pass 1 and added to by passes 2 and 3

A product still completes 8 cycles after its first pass is issued, and the product register and its
add are those of release 1.1. Release 1.1 made each CM31 product from four M31 products, with 64 Booth
rows and 60 carry-save adders of 31 bits. The three above take 48 rows, 48 adders (e and f are used
twice) and the two sums. The worst path of the change is pass 1's sum, from the operand unit's issue
register across the issue bus into a canonical add (see Sizing).

Data formats
------------

A 128-bit word carries coordinate j in bits 32j+30..32j and its parity bit in bit 32j+31, the XOR of the
31 coordinate bits. Banks, stream beats, round messages and challenges all use this format. A stream
beat carries the numerator word in bits 127..0 and the denominator word in bits 255..128. On input, a
parity mismatch or a coordinate equal to p is an error.

Errors
------

An error stops the running command, sets a sticky bit in the ERROR register and raises the error
interrupt if it is enabled. The error classes are SRAM parity on any read, a bad stream beat (parity or
non-canonical), a bad challenge beat, framing (tlast or tr_chal_last in the wrong place, or missing),
a command while the core is not idle, an illegal size (above 8 for any command, or 0 for BUILD), and an
unknown command code.

The links keep their framing through an error:

* An output holds a beat that it has presented until the beat is taken. It then completes the packet or
  round message at its full length, with tlast or tr_msg_last in place and every parity bit inverted,
  so that the receiver discards it. If the transcript node is waiting for a round message when PROVE
  stops, the core sends a whole message with inverted parity. Each PROVE challenge beat without
  tr_chal_last that the core takes, or discards after a stop, is answered by a round message, and a beat
  with tr_chal_last by none. After a stop the core presents each message that it still owes a few
  cycles after the beat that it answers has been taken or discarded, never before the node has sent
  that beat. The node takes the message and then sends its abandon beat. So when PROVE stops before
  lambda or r_m (m < k) has arrived, the node sends that beat as usual, the core discards it and
  presents an inverted message, and the node's abandon beat ends the sequence. The same holds when r_k,
  or lambda at k = 0, arrives without tr_chal_last. When PROVE stops at a beat with tr_chal_last (for
  example lambda with tr_chal_last at k > 0, a framing error), no message follows and the challenge
  input is at a boundary.
* The input stream keeps s_axis_tready high and discards beats up to and including the next tlast, if a
  packet is in progress.
* The challenge input takes and discards beats, if a challenge sequence is in progress, up to and
  including the next beat with tr_chal_last. The node ends every challenge sequence with such a beat:
  the last challenge of EQ or PROVE, or an abandon beat that it sends after a round message with
  inverted parity.

A stream packet is in progress once its LOAD has taken its first beat, and a challenge sequence once
its command is accepted. A LOAD stopped before its first beat leaves the input at a boundary, and its
packet, if the router still sends it, is the next LOAD's data. Discarded beats are not checked. A
stopped command does not complete, and the active set, the size and the banks that it was writing are
undefined.

The core accepts a new command only when it is idle: no command running, the ERROR register clear, both
inputs at a boundary and both outputs finished with their packet or message. A command written at any
other time is refused with the busy error, which also stops a running command.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - culcairn_scu
     - Ports and unit instances
   * - scu_apb_regs
     - APB slave and registers, on pclk
   * - scu_cmd_bridge
     - Command and clear requests from pclk to clk, status snapshot from clk to pclk
   * - scu_sequencer
     - Command and round state, errors, passes and items, bank addresses, product schedule, counters
   * - scu_loader
     - Input stream port registers, skid buffer, parity and range check, discard to tlast
   * - scu_drainer
     - Output buffer, parity, packet count, completion after an error, output register
   * - scu_bank (x9)
     - scu_sram around fakeram_256x128, parity on write, read-data register, parity check on read
   * - scu_set_mux (x2)
     - The read bus and write bus of one set, muxed in its channel
   * - scu_operand
     - Captures an item's words, forms d, f(t) and the Karatsuba pre-adds, issues products
   * - scu_lane (x LANES)
     - One CM31 multiplier, three passes a product, the product register
   * - scu_round_sum
     - Three accumulators and the round-message output register
   * - scu_fold
     - Combines products into terms, fold and expansion adds, the write registers of the banks
   * - scu_challenge
     - Challenge register at the notch, checks, sequence tracking
   * - scu_clock_gate, scu_sync, scu_reset_sync
     - ICG cell, two-flop synchronizer, reset synchronizer

LANES sits in scu_pkg with the range 1 to 3. It is set from the first synthesis to the value whose
placed size comes nearest 52,000 cells (see Sizing).

Memories
--------

The nine banks are fakeram_256x128 macros. Set A and set B each hold pL, pR, qL and qR
(u_bank_a_pl .. u_bank_b_qr), and u_bank_eq holds the equality table. Each macro is single-ported, so
a bank reads or writes in a cycle, and its chip enable is low in every cycle without an access.

Each set has one 256-bit read bus and one 256-bit write bus. Slot 0 serves the p banks and slot 1 the q
banks, so LOAD and DRAIN move one child (p, q) a cycle. A read issued in cycle c gives its data from
the bank's read-data register in cycle c + 2. The read-data register loads only in the cycle after a
read, because the kit's model returns X without chip enable. Simulation uses the project's own model
of the macro (sim/fakeram_256x128.sv), since the kit's model also ORs a write into the old word.

Product pipeline
----------------

The lanes form one product stream. A phase counter runs 0, 1, 2, and lane j starts a product in phase
j. It takes its three passes in three consecutive cycles and completes a fixed number of cycles later,
so at most one product completes a cycle and products complete in issue order. The phase counter
restarts when a round challenge is accepted, since all lanes are idle then.

Every command is a sequence of passes. A pass walks its items with a fixed period
T = 3 * ceil(P / LANES) cycles, where P is the number of products of an item. Reads, operand formation
and issue sit at fixed offsets in the period, and the reads of one item overlap the products of the one
before. Between passes the sequencer waits until no product is in flight and no write is pending.
During the sums of a PROVE round the other set is free, so it holds intermediate tables.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Pass
     - Item
     - Reads
     - Products
   * - BUILD
     - parents j, j+1
     - pL, qL, pR, qR at j and j+1
     - pL qR, then pR qL added to it (numerator), then qL qR (denominator); the parent goes to the other
       set and the output stream
   * - EQ expand
     - x < h = 2^(j-1), T = 6
     - eq[x]
     - P = eq[x] r_j; eq[x] - P is written at x and P at x + h
   * - PROVE 1
     - pair x
     - pR, qR at 2x, 2x+1
     - lambda qR[e] for both entries; g[e] = pR[e] + lambda qR[e] goes to the other set's pR bank
   * - PROVE 2
     - pair x
     - pL, qL, qR and g at 2x, 2x+1
     - for t = 0, 2, 3: pL_t qR_t, then qL_t g_t added to it; C_t goes to the other set
   * - PROVE 3
     - pair x
     - eq at 2x, 2x+1, and C_0, C_2, C_3 at x
     - eq_t C_t into round sum t
   * - PROVE fold
     - pair x
     - all five tables at 2x, 2x+1
     - r d for each table; f0 + r d is written at x

Operand formation takes two registered stages. The first forms d = f1 - f0, f2 = f1 + d and
f3 = f1 + 2d, and the second the Karatsuba pre-adds a0 + a1 and b0 + b1, because three dependent canonical
adds do not fit one cycle at SS. The addend of a write (f0, pR[e] or eq[x]) travels in a delay line
beside its product, so that the fold unit adds it in the cycle the product completes.

The sequencer's operand selects (table and point of each operand) and the tag bits that steer the fold
unit's data (hold, accumulate, combine, parent, expand, term and an eq write) each drive over 100 gates
across a unit 130 um wide. In runs r07 and r09 a single register for each could not reach them within
the cycle, and those paths set the worst setup slack. The sequencer therefore keeps one registered copy of
each for every coordinate (four), and each coordinate's 31-bit slice in the operand and fold units reads
only its own copy. The copies load the same value in the same cycle as the register they replace, and
synthesis keeps them apart (the keep attribute), so cycle behaviour is unchanged.

The equality bank is read and written in the fold and expand passes. Its writes wait in a small buffer
for a cycle without a read. This is safe because entry x is written only after entries 2x and 2x+1 (or
entry x in the expansion) have been read, and no later read of the pass touches a written entry.

Single-cycle loops
~~~~~~~~~~~~~~~~~~

The only single-cycle loops are the product register of each lane and the three round-sum
accumulators. Each is a two-input canonical add per coordinate whose term comes from a register, so no
multiplier or reduction logic sits inside a loop. No timing exception covers them.

Fold latency
~~~~~~~~~~~~

From the first cycle in which tr_chal_valid is high to the cycle in which the first folded entry's SRAM
write is presented (chip enable and write enable high) the core takes at most 14 cycles, both counted.
tr_chal_ready is already high then, because it rises while the last beat of the round message is
presented, and the fold's first pair, with its differences and their pre-adds, is read and formed while
the message is out. Only the challenge's own pre-add follows the challenge. The sequencer measures this
latency in every round and shows the largest in FOLD_LATENCY.

Throughput
~~~~~~~~~~

At two lanes the pass periods are 3, 9, 6 and 9 cycles a pair for PROVE passes 1, 2, 3 and the fold,
and 9 cycles per two BUILD parents. A PROVE over 256 points then takes about 6,900 cycles of passes
plus eight round turnarounds, against the 10,200 that the requirements allow (20 cycles a point a
round), and a BUILD of 256 parents about 1,152 cycles plus its latency, against 1,280. Both scale with
2 / LANES. Measured figures are in the README with the run that made them.

EQ has one product an item at T = 6, so its time does not scale with the lane count. At size k it runs
a weight pass, which writes w * 1 into eq[0], and one expansion pass for each r_j. With the node
presenting every challenge as soon as the core can take it, EQ takes

   6 * 2^k + 16 (k + 1) - (k mod 2) cycles

from its acceptance to its completion, which CYCLES reads (1,680 at k = 8, 22 at k = 0). The core
takes w in the third cycle. A pass then spends 6h cycles on its h items and 13 more (the weight pass)
or 14 (an expansion) on the operand stages, the lane and the last eq writes. The next challenge is
taken in the cycle after the pass ends if it already waits in the challenge register, and three
cycles later if not, because tr_chal_ready is a register that rises only while the register has room.
With the node answering at once the two cases alternate: r1, r3, ... are waiting and r2, r4, ... are
not. Counted as the workload counts layer_cycles, from the APB completion of the COMMAND write to the
first clk edge with apb_irq high, the command bridge adds its request and snapshot delays (41 cycles
in the workload run, which reports 1,721 at k = 8). Those delays move with the snapshot's phase, so
the testbench checks the exact count in CYCLES.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
   * - clk (core)
     - clk
     - 1.0 ns in func, 10 ns in shift
     - 30 / 8 ps
   * - pclk (APB)
     - pclk
     - 5.0 ns in func, 10 ns in shift
     - 150 / 8 ps

The two clocks are asynchronous. Only the command bridge crosses between them: a request toggle with
held data from pclk to clk, and a status snapshot, a toggle with held data, from clk to pclk. The
snapshot carries the error register, the counters, the done count for the interrupt and an echo of the
last request that the core acted on. Every toggle passes through scu_sync. Each crossing is bounded by
set_max_delay -ignore_clock_latency of 1.0 ns with set_false_path -hold.

rst_n resets the core domain and presetn the APB domain. Both are active low and pass through a
two-flop synchronizer in each domain, so that assertion and release are both synchronous: the
internal reset is high from the second clock edge after the port falls to the second edge after it
rises. Every flip-flop resets synchronously, since no ASAP7 scan flip-flop has an asynchronous reset.
Every clock gate's enable includes its domain's internal reset, so that gated registers are clocked
through a reset. The lane's clock runs only in reset and while the lane issues or holds a product in
some pass, so it is stopped while the core is idle and during LOAD and DRAIN. The five handshake
outputs (s_axis_tready, m_axis_tvalid, tr_msg_valid, tr_chal_ready, apb_ready) are ANDed with the
inverse of the internal reset, which is a register, so that they change only after a clock edge and
can be timed to the ports. The two stream outputs take the synchronizer's second stage itself
(``released``) rather than the internal reset: the same value in func, without the scan-mode bypass and
the reset's buffer tree in front of the port, which cost those two outputs 28 ps of setup in the flat
timing of run r23. In scan mode they follow that register, which the scan chain controls. While a domain is in reset, every ready and valid behind it is low and no
transfer completes.

Each domain's reset is also synchronized into the other domain, where it clears that side of the
bridge. A core reset alone aborts the running command and clears the core's state, and the APB side
holds command and error writes (apb_ready low) until its copy of the core reset has ended, so that no
command is taken while the core cannot act on it. An APB reset alone clears the registers on pclk and
leaves a running command alone.

Each reset must be held low for at least 20 ns, four pclk periods. That covers the two synchronizer
stages of the slower clock and one cycle for every synchronous clear in both domains.

A core reset cuts any packet or round message in progress. The stream ports of the NoC router and the
transcript node's link are therefore reset together with the core, or flushed by the system, before
the next command. The core starts every link at a boundary after a reset.

The modes are func and shift. The scan ports stand in the RTL, with scan_out driven low there, so that
the RTL, the LEF and the Liberty views have the same ports. scan_en drives the test enable of every
clock gate. scan_mode replaces each synchronized reset by its port, so that the tester controls resets.
In shift both clocks run at 100 MHz with scan_en and scan_mode held at 1, and in func both are held at 0.

Scan
----

Every flip-flop is a scan flip-flop. Scan is inserted on the database: plain flip-flops are swapped for
SDFH after the floorplan and stitched by location after global placement into eight chains. The pclk
flip-flops have a chain of their own, no chain mixes clocks and no chain ends on a synchronizer's first
stage. SDFH has only QN, so the chains invert, and the scan shift simulation accounts for it.

The walk takes the flip-flops of one clock branch (one clock gate, or the free tree) together, since
the tree balances gated against free branches only coarsely. In runs r07 and r09 the one hold miss in
shift was a hop from the lane's gated branch to the free tree, 17 to 19 ps short at FF. The few hops
left between branches (about 25) get a BUFx2 when they are stitched, and hold repair after the tree
sees the rest. The chain report lists these buffers for each chain.

Once the tree is built, each chain is walked again leaf by leaf (flow/scripts/scan_reorder.tcl): the
clock branches in the order in which the first walk met them, the leaves of a branch along a short path
through their centres (nearest neighbour, then 2-opt) towards the next branch or the scan-out buffer,
and within a leaf each next flip-flop the nearest to the last, a synchronizer's stages kept together. A
chain keeps its flip-flops, its length and its inversions; the SI wiring is made again and the buffers
that carried only scan data, the branch buffers among them, are removed, and the chain report is
written again. On r33's layout 362 hold buffers at the tree stood in front of SI pins, on hops between
leaves whose arrivals differed; taking the leaves in the first walk's order left 26 (run r34,
runs/r34_tree_trials.rst) but 52,866 um of SI wire, and global routing added 122 slew buffers. The
short path within each branch gives 34,464 um and 65 hold buffers at SI pins; one path over all leaves
regardless of branch gave 32,020 um but 317 (runs/r35_clock_leaves.rst).

Vt mix
------

LVT is the base flavour, and flip-flops and clock buffers are LVT. SLVT is used only on paths that need
it, at most 32% of placed cells, and RVT where slack allows. A project script counts the mix on the
final layout.

Sizing
------

The plan put a lane at 13,000 to 17,000 cells and the block at about 46,000 synthesized cells with two
lanes, or about 52,000 placed cells. The first synthesis (run r01) gave 111,000 cells at two lanes and
85,500 at one, so LANES = 1. At one lane the cycle goals still hold with margin, since the goals scale
the figures to two lanes (see Throughput).

We count cells as sign-off does. The synthesized size leaves out buffers and ties, which the floorplan
removes anyway. The placed size counts every placed instance except fill, decap, tap cells and the nine
SRAMs, so it includes every buffer that placement, the clock tree, hold repair and the ECO add. The
figures below are from run r09 (the RTL of commit 048bb1c, LANES = 1), counted in run r10.

.. list-table:: Synthesized cells by unit, without buffers and ties
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - Lane (g_lane[0].u_lane)
     - 23,025
     - 1,442
     - 2,928
   * - Operand unit
     - 16,642
     - 2,268
     - 2,188
   * - Fold unit
     - 12,623
     - 2,413
     - 1,618
   * - Drainer
     - 6,846
     - 2,273
     - 1,173
   * - Round sums
     - 5,836
     - 506
     - 731
   * - Banks (nine, read registers and parity)
     - 4,545
     - 1,143
     - 759
   * - Loader
     - 2,891
     - 1,015
     - 468
   * - Sequencer
     - 2,559
     - 512
     - 342
   * - Set buses (two)
     - 1,162
     - 0
     - 106
   * - Command bridge
     - 696
     - 173
     - 93
   * - Challenge register
     - 439
     - 134
     - 71
   * - APB registers and reset synchronizers
     - 271
     - 48
     - 34
   * - Total
     - 77,535
     - 11,927
     - 10,511

The lane, the operand unit and the fold unit hold 67% of the logic, and the operand and fold units are
each about as large as the plan's whole lane. The flow then adds about 25% to the synthesized count,
and hold repair is the largest share of it.

.. list-table:: Placed cells of run r09 after its ECO
   :header-rows: 1
   :widths: 60 20 20

   * - Origin
     - Cells
     - Share
   * - Synthesized logic, after 46 unused cells are removed at the floorplan
     - 77,489
     - 79.8%
   * - Slew, load and setup repair (placement, route and ECO)
     - 7,337
     - 7.6%
   * - Port buffers (stream, transcript, APB and scan ports)
     - 859
     - 0.9%
   * - Clock tree, with the SRAM clock chains and one gate copy
     - 1,768
     - 1.8%
   * - Hold buffers (7,864 after the tree, 539 after global route, 1,281 in the ECO)
     - 9,684
     - 10.0%
   * - Placed cells
     - 97,137
     - 100%

The planned size at LANES = 1 is therefore about 97,000 placed cells: 77,500 from the RTL and 19,600
added by the flow. For later estimates we take a placed size of 1.25 times the synthesized cells
without buffers. At that rate the locked ceiling of 104,000 cells leaves room for about 5,500 more
synthesized cells. The registered copies of the sequencer's selects (see Product pipeline) add 82 flip-
flops. The requirements' figure of about 52,000 placed cells is not reached, and the README lists it.

Synthesis runs with ``-noabc``. This option only drops Yosys's generic gate optimization before
mapping, and the mapping itself is always ABC's timing-driven script at the 1000 ps clock. With that
optimization the netlist had 1.3% more cells after buffer removal, its worst register path at SS
without wires had 100 ps less slack, and placement started from a setup WNS of -99 ps on 171 endpoints
instead of -62 ps on 28 (run r10). We therefore keep ``-noabc``.

Recovery in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 placed 89,322 cells and drew 36.2 mW outside the SRAMs in the PROVE workload (run r28).
Release 1.2 aims at 76,000 cells and 30.8 mW in the same footprint, with the function, the cycle
counts and the testbench of 1.1. The census of r28 (runs/census_r28.rst) gives the causes, and each
item below acts on one of its lines. Figures marked as trials are from the synthesis and clock-tree
trials of run r29 (runs/r29_recovery_trials.rst). The others are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - Item
     - Saving
     - Timing and loops
     - Covered by
   * - Clock gates on the operand unit's entries, lambda, challenge and both stages, and on the fold
       unit's hold, write, eq write, drain beat and term registers, instead of enable multiplexers
       (census: 2,252 and 1,411 such flip-flops, none gated)
     - 7,558 synthesized cells with the next item (trial r29a); 2 to 3 mW estimated, from the 5.4 mW
       of those units' flip-flops
     - An ICG's enable has less time than a D pin, since the gate sits above the leaves; setup met the
       20 ps margin after repair at the tree (r29a). The loops are not touched
     - Testbench, mutants (survivor 12 listed), the mutant 90 proof, the four-state simulation and
       sign-off's gate simulation and equivalence
   * - The fold unit's addend line behind one gate, shifting only while an addend moves, each stage
       storing its input inverted (census: 992 flip-flops clocked every cycle, 978 inverters between
       stages)
     - Included above (about 870 inverters); 1 mW estimated
     - Flop to flop under one gate, so no skew between gated branches
     - Testbench (every product with an addend)
   * - Karatsuba over i in the lane, three M31 products instead of four (see Arithmetic; census: 64
       Booth rows and 64 carry-save layers)
     - 2,554 synthesized cells (trial r29c against r29a); 1.5 to 2.5 mW estimated
     - The row stage has five carry-save layers instead of four, but each multiplicand bit drives 16
       rows instead of 32; the sums add a canonical add after the issue bus. Latency and the product
       loop unchanged
     - Testbench arithmetic cases, sign-off's rtl comparison (random runs), trial r29c
   * - Hold repair with the delay cell HB4xp67 (census: 3,987 hold buffers, all BUFx2)
     - 1,424 cells at the tree (trial r29b, 1,586 against 3,010)
     - Hold cells sit on short paths; setup repair runs first and hold repair keeps the setup margin
     - Sign-off's hold and slew checks
   * - No dummy loads in the clock tree (census: 649 clkload cells)
     - 770 cells (r29b); about 0.45 mW
     - Leaf loads less even; skew to be read on the routed run
     - Sign-off's clock and skew checks
   * - Port registers clocked early within the port-skew limit (census: 1,757 hold buffers behind the
       input ports)
     - 300 to 600 cells estimated
     - Adds the same time to the inputs' setup, which has slack
     - Not done yet
   * - Scan chains ordered by clock leaf inside each gated branch (census: 787 hold buffers on shift
       paths)
     - 200 to 300 cells estimated
     - Shift mode only
     - In the flow since run r34 (flow/scripts/scan_reorder.tcl; order within a branch by a short
       path since run r36); the scan shift simulation of the own checks covers the chains
   * - One write-data register for both sets (set A and set B each hold one)
     - 257 flip-flops, less the buffers of the longer nets
     - Longer nets from the fold unit to both set buses
     - Not done
   * - Flat synthesis, so that ABC maps across the units' boundaries (census: 5,956 inverters after a
       QN, 1,059 of them in the banks, whose read registers feed the set buses)
     - 6,033 synthesized cells (trial r29d against r29c), 2,936 of them inverters; 4,117 placed cells
       at 3_place (r29e), since the flat netlist takes 2,573 more repair buffers
     - Setup repair at the tree did not converge (-93.4 ps on the fold unit's write data, r29e);
       scu_ready_select keeps its own level (keep_hierarchy), as m_axis_tready must stay at its select
     - Not adopted: the names are solved (runs/r29/synth_names.tcl), the timing is not
   * - Clock tree with lower insertion and fewer unshared levels (census: 360 to 448 ps at SS, 5% derate
       on the unshared levels)
     - Hold cells and clock power, not estimated
     - Less OCV charge on every path
     - Gates clustered two within 60 um since run r34; the leaf level of the small gated nets and
       leaf pairs merged since run r36 (Clock tree below). Sign-off's clock, skew and slew checks

The first release 1.2 run (r33, runs/r33_release_1_2.rst) placed 77,723 cells and drew 27.75 mW
outside the SRAMs' estimate with the first five items: the power target was met and the cell target
missed by 1,723 cells. The flow added 10,289 cells to the 67,434 synthesized logic cells there, 6,157
of them repair buffers (5,779 from global placement) and 1,909 hold buffers. The scan order and the
tree work, with the input port buffers as delay cells in place of the early port clock, act on those:
release 1.2 (run r36, runs/release_1_2.rst) places 75,928 cells, with 797 clock buffers against 1,332
and 793 hold buffers against 1,909, and draws 26.73 mW outside the SRAMs, from the same synthesized
netlist and placement.

Two synthesis settings were tried and rejected. ABC's area script gave 99,874 cells against 85,595.
Mapping each flip-flop with the inversion on D, so that ABC folds it into the gate that drives the
flop, gave 80,516 cells (5,079 fewer), but the register then holds the complement of the RTL's value,
and sign-off's rtl comparison, which matches registers by name from equal start states, failed on
10,530 of 11,806 registers. The sequencer's copies of its selects (75 extra flip-flops) stay, since
they set the worst setup paths when they were single (see Product pipeline). The loop report is
unchanged by every item, since no item touches the product register or the round-sum accumulators.

Floorplan
---------

The die is the L itself: its bounding box with the north-east quarter removed. Release 1.0 sized it
from the floorplan database, where the scan flip-flops are in and the synthesis buffers are out: the
cell area (11,372 um2) and the nine macros (12,640 um2) over 53% gave a 303.48 x 203.04 um bounding
box. The RTL froze at commit 074360d and this size froze with it, as the ceiling of 61,619 um2 on the
die's bounding box. From then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Copies of the block abut in the chip's core array, so release 1.1 moves the outline and the pins onto
the chip's grid. On ASAP7 the chip's grid is:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Item
     - Pitch
     - Offset and use
   * - Site and row
     - 0.054, 0.270 um
     - From the chip's core origin, rows alternately R0 and MX
   * - M4 tracks
     - 0.048 um
     - y = 0.012 um from the chip's die origin, horizontal; pins on the west edge and the notch's
       vertical edge
   * - M5 tracks
     - 0.048 um
     - x = 0.012 um from the chip's die origin, vertical; pins on the south edge and the notch's
       horizontal edge
   * - M9 straps
     - 21.6 um
     - The block's supply pins, one VDD and one VSS strap in each pitch

Each pin is 0.024 um wide and centred on its track. A pin whose centre lies a distance o from the west
edge of a block of width W lies at X + o in an R0 copy whose lower-left corner is at X, and at
X + W - o in an MY copy. Copies abut in R0|R0 only if W is a whole number of pitches p, since the
second copy's pins lie at X + W + o. In R0|MY the first copy's pins at X + o and the second's at
X + 2W - o must both be on tracks, so 2(W - o) is a whole number of pitches. With W already a whole
number of pitches, o is 0 or p/2. The kit's tracks start a quarter pitch (0.012 um) from the origin,
so a block that keeps them cannot abut an MY copy. The block therefore moves its M4 and M5 tracks to
half a pitch, 0.024 um, and the cross tracks of M5 and M6 with them, as the kit lines up each layer's
cross tracks with the next layer's (flow/scripts/make_tracks.tcl). Every pin is placed on these
tracks. A track half a pitch from the edge of a block that is a whole number of pitches wide maps onto
a track under MY, so the same tracks serve every orientation. The height, MX and the M4 pins follow in
the same way.

The rows add their own steps. The width must hold whole sites, and the notch at half the core width
must fall on a site, so the core width (the die less two 1.08 um margins) is an even number of sites.
An even number of rows in the die keeps a copy stacked above another on the chip's row parity. Under
MX the copy's lowest row is the image of its highest, which has the orientation of its lowest, so an
MX copy shows the same row pattern as an R0 copy. The notch at half the core height must fall on a
row. The width is also a whole number of M9 strap pitches, so that copies side by side continue one
strap grid. The steps are then:

* width: the least common multiple of 0.108 um (two sites), 0.048 um (M5) and 21.6 um (M9), 21.6 um;
* height: the least common multiple of 0.540 um (two rows) and 0.048 um (M4), 2.16 um.

Neither dimension may grow past the frozen ceiling, so each is rounded down to its step
(flow/scripts/outline.py, ``make flow-outline`` prints it). The die is 302.40 x 203.04 um: 14 strap
pitches, 6,300 M5 pitches and 5,600 site widths wide, and 4,230 M4 pitches and 752 row heights tall.
The core inside the 1.08 um margin holds 5,560 sites and 744 rows. The width shrinks by 1.08 um, so
the notch corner moves 0.54 um west and each arm's core is 150.12 um wide. The die corners are (0, 0),
(302.40, 0), (302.40, 102.60), (152.28, 102.60), (152.28, 203.04) and (0, 203.04) in um. The bounding
box is 61,399 um2 and the L core 45,234 um2, which the floorplan database fills to 53.0% with cells
and macros (52.9% in 1.0). Each arm is 100.44 um tall, above the 85 um that a standing SRAM with its
halo needs, so set B fits the south-east arm.

The bounding box is 1.489:1. A box of exactly 3:2 on these steps needs a width of 21.6a um and a
height of 14.4a um that is a whole number of 2.16 um steps, so a must be a multiple of three. The
candidates are 259.20 x 172.80 um (44,790 um2, far too small for the cells and nine SRAMs at 53%) and
324.00 x 216.00 um (69,984 um2, over the ceiling of 61,619 um2). At the largest width under the
ceiling, 302.40 um, the heights nearest 3:2 are 200.88 um (1.505:1, 60,746 um2) and 203.04 um
(1.489:1, 61,399 um2). Release 1.1 took the taller, the largest box under the ceiling, and release 1.2
keeps it, since the chip's array and the integration notes are laid out for it.

The supply straps on M9 are mirror images of themselves: VDD is centred on the die's odd multiples of
10.8 um and VSS on its even ones, and neither stands on a die edge. An MY copy has its VDD and VSS
straps where an R0 copy has them, and the straps of copies in one column continue each other.

The block's pins face outward in three abutments: R0|R0 and R0|MY side by side (the second copy east
of the first), and MX above R0. In R0|R0 the east copy's west edge meets the west copy's east edge up
to the notch line and faces its notch above it. The west pins (clocks, resets, APB and scan) therefore
stand on the west edge above the notch line, between 1.08 um above it and set A's halo. R0 above MX
would set the stream pins of both copies against each other, and MY|R0 the west pins, so the array
does not use them.

In the chip, a copy's lower-left corner lies on the chip's site grid and 0.036 um beyond a multiple of
0.048 um from the chip's die origin in x and in y, so that the block's tracks at 0.024 um meet the
chip's at 0.012 um. With the chip's core origin on a multiple of 0.432 um in x, the corners are
x = 0.324 + 0.432i um from it. In y the lowest row of a copy, 1.08 um above its corner, is R0 like the
chip's lowest row, so with the core origin on a multiple of 2.16 um in y the corners are
y = 1.620 + 2.160j um from it. The chip's M9 straps then have VDD 10.8 um east of the corner. The array
steps by the die's width and height. The SRAMs keep their M4 pins, 0.060 um above the macro's origin at
a 0.288 um pitch, on the block's M4 tracks, so a macro's origin is 0.012 um above a multiple of
0.048 um. The M5 power straps keep their old distance from the M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - North-west arm
     - Set A and the equality bank as five columns flush with the north edge, from west to east
       a_pl (MY), a_pr (R0), a_ql (MY), a_qr (R0), eq (MY). Each pair faces across a 12 um channel that
       holds its read registers and set bus, and opens south. Backs stand 3 um apart.
   * - South-west quadrant
     - The lanes, the operand and fold units, the sequencer and the round sums, where both arms meet;
       the loader and drainer along the south edge; APB, the bridge and the clock roots at the west edge
   * - South-east arm
     - Set B as four columns flush with the south and east edges (b_pl, b_pr, b_ql, b_qr from west to
       east, facing in pairs across 12 um channels), and the round-message registers along the notch edge
   * - Notch
     - Left free for the transcript node

Every macro keeps a halo of 1.5 um. Pins: clocks, resets, APB and scan on the west edge of the
north-west arm, below set A; s_axis_* on the south edge west of m_axis_*; tr_msg_* on the notch's horizontal inner edge and tr_chal_* on its
vertical inner edge. Signals route on M1 to M7.

Every port has a buffer, and each buffer stands against its pin. Global placement left them anywhere
between the pin and the logic, up to 229 um from the pin in run r14. An output buffer that far away
drives a long wire to its pin, and the timing model counts that wire as the integrator's load, so its
clock-to-output came out up to 71 ps early (run r03). With the buffer at the pin, the long wire lies between the
register and the buffer, inside the model. flow/scripts/place_ports.tcl moves the buffers after global
placement. The repairs that follow may move a buffer by a few um when they resize it or its neighbours.
The floorplan check fails an output's buffer more than 4 um from its pin, since 4 um of signal wire
(32 ohm/um) adds 3 ps at 23 fF and about 6 ps at 50 fF, the largest load that an output may carry at SS,
and an input's buffer more than 10 um away, whose wire adds only capacitance that the model carries on
the pin.

The power grid has M1 and M2 rails along the rows, M5 vertical and M6 horizontal straps at a 5.4 um
pitch, M7 straps under the M9 straps (pdngen finds no connection between parallel M6 and M8 straps
without them), and an M8/M9 mesh at a 21.6 um pitch whose M9 straps are the block's power pins. Set B's
buses leave the south-east arm westward on M6 over its macros, so set B has its own grid with an M6 pair
every 8.4 um, which costs about 35 of the cut's tracks. The SRAMs' supply pins on M4 are taken up by M5.
The trial global route of run r02 put 501 of set B's nets on the 944 usable M6 tracks over the
westernmost bank, with no overflow. With an M6 pair every 16.8 um, as in run r03, the static drop at
that bank was 3.01% of VDD; at 8.4 um it is 2.03% (run r05, on the placed database).

Setup margin before routing
---------------------------

Timing repair before detailed routing sees estimated wires, which on this block are optimistic. Run
r11 timed the 200 worst setup paths of run r09's routed layout again along the same pins with the
global-route estimate. The clock parts of the estimate and the extraction agree (0.1 ps on average),
and the data parts differ by 11.4 ps on average and 28.5 ps at the 90th percentile. Wire capacitance
agrees within 2%, and the gap comes from wire delay on M3, M6 and nets over 100 um. A per-layer scale
would move the mean and keep the spread, so the flow carries the gap as a margin instead.

Because those 200 paths were chosen as the worst once extracted, they favour the paths that the
estimate flattered. Over all 1,701 endpoints within 100 ps of failing, the 90th percentile of the gap
is 15.6 ps, and r09's worst slack moved by 17.9 ps from global route to extraction. Every repair
before detailed routing (placement, after the tree, after global route) therefore aims 20 ps above zero
(SCU_SETUP_MARGIN in flow/config.mk), and the ECO repairs the rest against the extraction itself.

Signal slew
-----------

The repairs before routing keep slew 20% below the 320 ps limit on estimated wires (SLEW_MARGIN in
flow/config.mk), after two wide nets of the fold unit reached 338 ps at SS and 366 ps at FF once
routed in run r23. On wide nets the routed wire is slower than any such margin covers. On run r43's
routed layout the 57 signal nets of 64 pins or more read on average 1.47 times the slew that the
placement estimate gives for the same placement at SS, and up to 2.6 times: u_fold/net14276, a BUFx10
from the sequencer's fold_select[23] to 82 loads, read 128 ps estimated and 332 ps extracted (348 ps
at FF), with 103 of its 120 um of wire on M2 and M3. Twenty of its pins stayed over the limit after
both of r43's ECO rounds, and its far loads carried the worst setup path before the ECO (-25.9 ps,
160 ps in one AO21 fed by that slew). Of the 985 signal nets of more than 24 pins on that layout, none
of 32 pins or fewer read more than 247 ps (make flow-wide-nets, runs/r43/wide_nets_summary.txt).

A fanout limit of 30 loads in every repair before routing was tried in run r44 (d330a2f) and taken
out: the repair built 1,164 buffers in 713 nets at placement, as chains of small buffers whose nets of
30 loads read up to 223 ps on the global-route estimate at SS, setup after the repair at global route
ended at -12.6 ps against r43's -2.6 ps, and the scan_en paths' worst max-delay slack at SS fell from
30.5 ps to 23.3 ps. r44 was stopped in detailed routing.

The ECO's setup step therefore measures every signal net's input pins at SS against the extraction,
and a net driven by a buffer with a pin above SCU_ECO_SIGNAL_SLEW (280 ps) gets a second driver, as a
clock net over its own threshold does (ECO below): a copy of its buffer on the same input net, beside
the far half of its loads, which then hang on the copy. The hold step legalizes the copy and routes
the three nets again. The 40 ps below the limit leave room for the fast corner, which read 1.05 times
the slow corner's slew on net14276's worst pins. A net that drives a port or whose driver is not a
buffer is listed in the step's log and left to the slew repair: on r43's base layout five nets of the
fold unit, each a flip-flop with two loads, read 282.9 to 321.2 ps at SS on that list; the one over
the limit, u_fold/_01893_, no longer was after r43's first ECO round, whose 20 pins over were all
net14276's. On r43's base layout the step split net14276
(41 of 82 loads moved) and u_fold/net11817 (288.9 ps, 23 of 47 loads), and the round's setup repair
then ended at -0.4 ps estimated with 66 endpoints to repair, against 79 without the split (a trial of
the setup step on a copy of r43's layout, the same script as run r45).

ECO
---

The routed block is repaired against its own extraction in rounds, as a flow variant of its own
(make flow-eco). A round repairs setup with the slow corner alone and hold with the fast corner alone,
since sign-off takes the port budgets with one corner loaded. It changes only cell sizes and Vt
flavours and adds hold buffers: buffering, gate copies and pin swaps stay out, because their new wires
were the largest misses of the earlier tries (runs r07 and r15). Only the new and resized cells are
legalized. The round removes the wires of the changed nets and of every net with a pin on a cell that
overlaps or abuts a changed one, routes those again, and extracts. Clock wires are held FIXED through
detailed routing and compared before and after, so the tree's arrivals cannot move, except on a net
that the clock slew step below splits. Setup repair aims 30 ps above zero, because on run r09's layout
each round lost 23 to 26 ps between its repair and the extraction (run r15).

Clock-pin slew is the one limit of the tree that only the routed layout shows, and no repair of the flow
sees it, since the tree's nets are held. The merged leaf nets carry up to 32 registers, and the router's
tree over them sets the far pins' slew: the same drainer leaf net of 32 registers read 45.2 ps at TT in
run r36 and 73.2 ps in run r38 (limit 60 ps), for about the same wire but with 2.16 kOhm from its buffer
to the farthest register against 1.41 kOhm. The setup step of each round therefore times every register
clock pin at SS against the round's extraction, and a clock net with a pin above 55 ps
(SCU_ECO_CLOCK_SLEW in flow/Makefile.inc) gets a copy of its buffer on the same input net, beside the
half of its registers farther from the buffer (halved at the median along the wider side of their box),
which then hang on the copy; both halves keep their number of buffer levels. The hold step routes the
copy's input net and both halves again and holds every other clock wire as before. Each of the 11,907
register clock pins read less at TT than at SS in runs r36, r37 and r38 (0.62 to 0.96 times, sign-off's
extractions), so 55 ps at SS leaves at least 5 ps to the limit at TT. A net whose driver is not a buffer,
or that drives pins other than registers, is reported in the step's log and left as it is. On r38's base
layout the step split that net alone (76.5 ps at SS) and the round ended clean; on the base layouts of
r36 and r37 no pin is above 50.8 ps at SS, so the step changes nothing there (runs/eco_clock_slew.rst).

A wide net routed anew takes another tree, whose wire to the worst load can be much slower. In run r18
the setup repair resized one load of a 46-pin net from the lane's product_valid, and the round lost
15 ps on that net's new route, which left the block 12 ps short. The setup repair therefore leaves every
cell with a pin on a net of 32 pins or more as it is, and such a net keeps its wire, held FIXED like the
clock wires, where it is only a neighbour of a changed cell. On the same layout the round then ended at
+15.0 ps (run r20).

The repair can leave a path short that another size of its own gates would mend. In run r45 one
endpoint, u_operand/b_value[28], stayed at -0.4 ps after round 1's setup repair and -0.6 ps after
round 2's: its 26 gates were all SLVT, several of them x1, and the repair resized none of them, nor
did it in a trial with that path's held cells released. After the repair, the setup step therefore
tries each data cell on the worst path of every endpoint below 5 ps (SCU_ECO_SIZE_TARGET, at most 20
endpoints) at every other drive and Vt of its function that the flow may use, held cells included,
and keeps a size only where the worst setup slack at SS rises and the negative slack does not grow, in
up to three passes while the worst slack stays below 5 ps. A held cell so resized routes its wide net
again, which the round's routed timing then judges. In run r47 the routed setup slack at SS read
-11.4 ps after round 1, at the same endpoint; the round-2 setup step resized nine cells on the paths of
four endpoints below 5 ps, and round 2 read +3.4 ps once routed (the flow's extraction).

The next round's setup step times the last one first and applies the stop rule. The loop stops when a
round is clean (setup and hold met at both corners, no slew, capacitance or fanout violation), when
setup slack gained less than 1 ps over the round before, or after SCU_ECO_ROUNDS rounds (two in
flow/Makefile.inc, for the run time). It keeps the clean round, or else the round with the best setup
slack. Each round's figures are in the eco variant's 5_4_eco_rounds.tcl and logs.

After the rounds, the final database is written from the kept round and sign-off's routing group alone
checks it. The nets of each routing-rule miss in its report are removed and routed again together on
that database (flow/scripts/eco_reroute.tcl), leaving cells, fill and every other wire as they are, and
the database is written and checked again, at most three times (SCU_REROUTE_PASSES) before the stage
fails. The stage reads only the sign-off command's report and stops on a line that it cannot parse, a
miss that names no routed signal net, or a failure other than a rule miss. A short of sign-off's own
trace is taken only when the violations file lists the same two nets as a Short miss, which the stage
then routes again with the rest (run r27: a held clock wire shorted to a net of the hold step).

The hold step asks 40 ps more hold at the core clock's outputs than the SDC's zero minimum budget
(SCU_ECO_OUTPUT_HOLD). Timed flat in a test top, every such output lost 32 to 35 ps of hold at FF
against the block alone (runs r23 and r26), since the block alone charges an output no clock spread
between its launching register and the chip's, and with a chip branch as wide as the block's tree the
loss was 37 to 39 ps. Only the hold step's session sets it: the setup step writes the constraints that
sign-off and the views read, so the port budgets stay as they are.

The detailed router cannot see such a miss. The kit's M2 has a corner spacing rule (LEF58_CORNERSPACING,
0.02 um between convex corners of different nets), and neighbouring M2 tracks are only 0.018 um apart,
so two line ends on them must stand far enough apart along the track. The router's check of this rule
skips a pair of shapes that are both fixed, and cell pins are always fixed, as is every wire that the
round holds FIXED. Sign-off sets every wire ROUTED before it checks, so it sees a held wire beside a
moved cell's M2 pin, as in run r20. On r23's kept round a miss of this kind, made by hand, passed the
round's detailed routing with no violation and failed sign-off's routing check. The stage then routed
both nets again and the second check passed (runs/eco_reroute_findings.rst). A second detailed routing
pass in each round with the held wires released would also find such misses, but it takes about 33
minutes and may route a held clock or wide net again, so the flow does not use it.

Each mode counts its port budgets from its own registers' mean clock arrival. In shift, scan_en holds
every clock gate's test enable at 1, so that the timer takes no gated register as a sink, and the mean
lies later than in func: on run r30's layout the reference register of m_axis_tdata[36] arrived 11.0 ps
later at FF in shift, its hold alone read 32.9 ps against 43.8 in func, and flat timing with a chip
branch as wide as the block's tree missed hold at 25 m_axis_tdata outputs in shift, by up to 4.3 ps.
The hold step therefore measures both means in its own session, with each mode's case analysis on
scan_en and scan_mode, and asks the core clock's outputs the shift mode's offset on top of the 40 ps,
counted from the flow's reference.

The hold step times the fast corner alone, where the delay cell costs about a quarter of its delay at
SS, and the repair buffers the first net of a failing path that can take a buffer, counted from the
path's start. On run r31's base layout it so put HB4xp67 on the input net of tr_msg_ready, the stem of
the slow corner's worst path into u_round_sum/tr_msg_data[126], which lost 85.6 ps at SS, and the round
ended 14.6 ps worse in setup than the base layout. The setup step of each round therefore lists every net
on the worst setup path of each endpoint with less than 100 ps of slack at SS (SCU_ECO_HOLD_GUARD), and
the hold step holds those nets while it repairs, so that its buffers go on the branches of its own
paths (1,274 endpoints and 4,090 nets on r31's base layout).

The detailed router of a hold step can stop on a pin that it finds without an access point (DRT-1231),
on a cell away from the step's changes whose nets all kept their wires: in run r31 it stopped so on
u_fold/addend_line[837]/SE, twice, with the kit's delay cell and with BUFx2 as hold cells. The flow
then lists that pin and runs the hold step again, and the step removes the wires of every signal net on
the pin's cell and routes them anew with the changed nets, wide nets included. A pin that stops the
router again, or a fifth such pin in one ECO, stops the stage (SCU_ECO_FREE_ATTEMPTS in
flow/Makefile.inc).

Clock tree
----------

clk enters on the west edge and drives a tree over all three quadrants, built with clock wires
estimated on M5 and large LVT buffers. The SRAM clock pins hang on the register tree and are tapped
early, which adds hold margin at the SRAM inputs and the same time to the read path. Each SRAM is fed by
its own chain of buffers from a pin of the tree, one buffer every 45 um at most, routed around the
macros. The chains aim at 50 ps ahead of the registers' mean at SS and 35 ps at FF, since being ahead
shrinks to about 70% from SS to FF, and the macro's inputs need 50 ps of hold. pclk has its own small
tree at the west edge. Clock gates (scu_clock_gate) cover each bank's read register, the lane, the
round sums, the challenge register and the entries of the stream buffers. The challenge register's
flip-flops lie in two groups, the data at the notch and three control flip-flops beside the sequencer,
so the second group gets a copy of the gate after placement, on the same enables.

The tree builder puts the clock gates on a macro tree of their own and balances it against the free
registers. By default it clusters the gates in groups of up to four within 168 um, and on release 1.2's
first layout (run r33) the gated branches' mean arrivals then lay from 35 ps before the registers' mean
to 63 ps after it at SS. The flow clusters them two within 60 um, which brought that range to -36..+42
ps and the mean insertion 20 ps lower at the tree step (runs/r34_tree_trials.rst). A cluster of one
gate stops the builder. SLVT clock buffers would take another 28 ps off but raise the tree's power by
about 45%, and larger register clusters save about 230 buffers but bring leaf nets near the 60 ps
clock-pin slew limit, so neither is used.

The builder clusters the registers of a net only when it has more than 200 of them; below that it halves
the net's region until a part holds fewer than 15 registers, so each gate of 124 registers (the SRAM read
stages, the operand entries, the eq write) and the challenge port's 129 got 16 leaf buffers of about 8
registers and 9 buffers above them. After the tree (flow/scripts/clock_leaf_merge.tcl), where every leaf
buffer of such a gate hangs from a buffer with at most 32 registers below it within 40 um (width plus
height), the leaf level is taken out and that buffer drives the registers; the gate's registers all lose
one level, 16 to 19 ps at SS, which brings the SRAM read stages, late by 30 to 43 ps, nearer the
registers' mean. Then, on every clock net, two leaf buffers of one parent become one at the centre of
their registers while the pair holds at most 32 registers within 40 um, about the builder's largest
clusters (30 within 50 um). On release 1.2's placement the two steps took 545 clock buffers out at the
tree step, with no estimated clock-pin slew above 40 ps at SS and about the same hold repair
(runs/r35_clock_leaves.rst).

The builder's halving can also leave one branch buffer over a dense part of the die with many leaves on
a long net: in run r36 the register tree's level-3 buffer at the west edge drove 18 leaf buffers (384
registers) with up to 84 ps of slew at its far leaves, which set the port-register skew
(runs/port_skew_1_2.rst). Splitting such a branch in two (runs/port_skew_1_2/clock_branch_split.tcl)
brought the port-register skew from 26.5 ps (run r37) to 24.2 ps in run r38, but r38 failed sign-off's
clock slew check on a merged leaf net that the split did not touch (73.2 ps at TT against 60 ps), whose
route came out with 2.16 kOhm from its buffer to the farthest register against 1.41 kOhm in r36 and r37.
The ECO's clock slew step (ECO) now keeps that margin in the routed layout, but the branch split stays
out of the flow: r38 also ended with less setup and hold margin than r36 (+3.6 against +14.0 ps setup,
+5.3 against +6.6 ps hold, sign-off's figures).

Input port buffers as delay cells: a data input's budget counts from the registers' mean arrival, early
at FF, while its register's clock is timed late, so the stream and challenge data inputs each took two
hold buffers on run r33, one on each side of the port buffer. After setup repair at the tree, an input
port buffer whose input misses hold and has 150 ps of setup to spare becomes the delay cell HB4xp67
(415 inputs on r33's placement), and hold repair adds the rest.
