Integration notes
=================

Culcairn-SCU is delivered as a hard macro for the core array of the proving accelerator, and these notes
tell the integration team how to place it unchanged. Ports, registers and link rules are in the
interface document, and the design is in the specification. Figures come from run r22, the release
1.0 run (runs/release_1_0.rst).

Views
-----

The hand-off is the GDS, the LEF abstract, the gate-level netlist (with and without supply pins), SPEF,
two Liberty timing models for each of SS and FF, and an SDC for each mode and corner. ``make views``
writes them to ``build/views`` from the final layout and sign-off's extraction, and
``scripts/check_views.py`` checks them against the die, against each other and against the layout's own
timing.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``culcairn_scu.gds``, ``culcairn_scu.lef``
     - Layout, and its abstract with the L on the OVERLAP layer
   * - ``culcairn_scu.v``, ``culcairn_scu.pg.v``
     - Netlist without and with supply pins, fill, decap and taps left out
   * - ``culcairn_scu_ss.spef``, ``culcairn_scu_ff.spef``
     - Sign-off's extraction, one file per corner
   * - ``culcairn_scu_ss.lib``, ``culcairn_scu_ff.lib``
     - Late model: setup and hold arcs and the latest clock-to-output delay
   * - ``culcairn_scu_ss_early.lib``, ``culcairn_scu_ff_early.lib``
     - Early model: the same cell with the earliest clock-to-output delay
   * - ``culcairn_scu_func_ss.sdc`` and the other three of func, shift, SS and FF
     - Constraints of one mode at one corner, standalone

Outline and placement
---------------------

The macro is an L: a 302.40 x 203.04 um bounding box with its north-east quarter, from (152.28, 102.60)
up, left free for the transcript node. The LEF describes the L with two rectangles on the OVERLAP layer,
so that the notch stays open for placement. The kit's technology LEF has the OVERLAP layer commented
out, and OpenROAD then drops every obstruction read after it, so OVERLAP comes last in the abstract. A
technology LEF that defines OVERLAP reads both rectangles of the L, and the views check creates the
layer before it reads the abstract.

The outline and the pins lie on the chip's grid (specification, Floorplan). The width is 6,300 M5
pitches, 5,600 sites and 14 M9 strap pitches, and the height 4,230 M4 pitches and 752 rows. Every
signal pin is 0.024 um wide and centred on a track 0.024 um (half a pitch) from a die edge, and such a
track maps onto a track under any mirror. Copies therefore abut with no gap in any orientation with
every pin on the chip's tracks, and the array steps by the die's width and height. A copy's lower-left
corner goes on the chip's site grid, 0.036 um beyond a multiple of 0.048 um from the chip's die origin
in x and in y, where the block's tracks at 0.024 um meet the kit's at 0.012 um. With the chip's core
origin on the 0.432 um grid in x and the 2.16 um grid in y, that is x = 0.324 + 0.432i and
y = 1.620 + 2.160j um from the core origin, and the copy's lowest row is R0 like the chip's.

The array uses three abutments, in which every pin still faces open space: R0|R0 and R0|MY side by
side with the second copy east of the first, and MX above R0 with the north edges together. In R0|MY
the two notches form one opening above the shared edge, in which the transcript nodes can sit. In
R0|R0 the east copy's west pins face the west copy's notch, so the west copy's transcript node must
leave a path to them along the east side of its notch. R0 above MX would set the stream pins of the
two copies against each other, and MY|R0 the west pins, so those are not used. Rotations by 90 degrees
are not allowed, because they would turn the pins' routing layers across their preferred direction.

The pins stand on the following edges. Each is 0.2 um long, lies on a routing track and touches the
die edge, so the chip router can reach it from outside the outline on its own layer. Signals inside the
macro use M1 to M7, and the abstract blocks M1 to M9 over the whole L, so the chip must route around
the macro, not over it. The outer 1.08 um of the die hold no cells; a chip cell or wire may abut the
outline, apart from the tracks in front of the pins.

The pin access check (scripts/check_pin_access.tcl, run by ``make views``) routes each of the three
abutments in a test top, the copies on the chip's corners with no gap, with a buffer 2.16 um in front
of each of the 1,768 signal pins of the pair, on M2 to M7. On run r23's abstract every pin of every
pair was reached with no detailed-route violation, in about 3 minutes a pair (runs/pin_access_1_1.rst).
Supply pins, antennas and a merged layout check of the top were not part of it.

A global router that takes a macro pin's side from the bounding box sees the tr_chal pins on the
notch's vertical edge as east-edge pins. In R0 and MX copies it then reports overflow there (GRT-0116)
whenever that edge lies 0 to 0.09 um east of a boundary of its 0.57 um routing cells, and no pin
length or offset removes it. The chip must run global route with -allow_congestion, as the check does
(the detailed router then reaches every pin), or place R0 and MX copies so that the notch edge avoids
that window. The tr_msg pins end short of the bounding box's diagonal for the same reason, which
leaves none of them in doubt.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West, between the notch line and set A
     - clk, pclk, rst_n, presetn, apb_*, scan_*
     - M4
   * - South
     - s_axis_* (west part), m_axis_* (east of it)
     - M5
   * - Notch, horizontal inner edge
     - tr_msg_*
     - M5
   * - Notch, vertical inner edge
     - tr_chal_*
     - M4

Every port has a buffer beside its pin (in run r22 at most 2.7 um from an output pin and 5.6 um from
an input pin), so an output's clock-to-output in the model covers the whole path inside the macro, and
the chip sees only the buffer's own pin at each input.

Power
-----

VDD and VSS are vertical M9 straps 1.6 um wide, which are the block's power pins, and the chip grid
must connect to every one of them. VDD straps are centred on the die's odd multiples of 10.8 um and VSS
straps on its even multiples, from 10.8 um to 291.6 um, with no strap on a die edge. The pattern is its
own mirror image, so R0 and MY copies have their straps in the same places, and the straps of copies in
one column line up from copy to copy. The chip's M9 grid over the array is therefore one grid at a
21.6 um pitch with VDD 10.8 um east of each copy's corner, carried through the columns; at the shared
edge of two copies the grid has no strap. The block's M8 mesh is inside the block and does not line up
between stacked copies, so the chip connects on M9 alone. The static IR drop inside the block was
2.03% of VDD on the worst rail in run r22, measured from the M9 straps with the PROVE workload's
power at SS (106.6 mW, of which the SRAMs' part rests on their abstract model and is an estimate). The
specification's limit of 3% per rail covers the block and the chip grid above it together, since their
drops add, so the chip grid may drop at most 0.97% between the bumps and the block's straps.

Clocks
------

clk (1.0 GHz) and pclk (200 MHz) are asynchronous. Each enters on the west edge and drives the block's
own tree, and the chip delivers each clock to the pin. The chip's tree should balance against the
insertion delay from the clock pin to the registers. Sign-off measured the mean arrival at the
port registers in run r22, in func mode with its own extraction.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk
     - 385.7 ps
     - 300.3 ps
     - 252.7 ps
   * - pclk
     - 94.7 ps
     - 72.2 ps
     - 60.0 ps

The project's clock report on the same layout gives the spread over every register (func mode, mean
and min to max): clk 385.7 ps (360.0 to 417.2) at SS and 252.7 ps (234.3 to 276.0) at FF, pclk
94.7 ps (90.4 to 98.7) at SS and 60.0 ps (55.5 to 64.3) at FF.

The models already contain these delays, so the chip times the macro from its clock pins as it would a
cell.

Port budgets
------------

Each port budget counts from the mean clock arrival at the block's port registers. The neighbour's own
part of a path (its clock-to-output, or its setup, plus the wire between the blocks) must fit in what
the budget leaves of the clock period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block, input and output
     - Neighbour
   * - tr_*
     - clk
     - 350 ps
     - the transcript node, which abuts the notch
   * - s_axis_*, m_axis_*
     - clk
     - 500 ps
     - the NoC router, across a channel
   * - apb_*
     - pclk
     - 2.0 ns
     - the APB bridge
   * - scan_*
     - clk (chains 0 to 6), pclk (chain 7)
     - 3.0 ns in shift, at 100 MHz
     - the tester

The minimum input delay is 0 ns, so hold at the block's inputs needs no delay from the neighbour. In
the standalone SDCs the budgets are written as numbers from the clock pins: the budget plus the
reference registers' late arrival for -max and their early arrival for -min on an input, and the budget
less those arrivals on an output.

Timing models
-------------

Each model describes the block as one cell at one corner. It is written in a session with its corner
alone, so that the fast model carries the fast delays. ``write_timing_model`` gives the cell, its pins
with their own capacitance and the list of arcs, and every table of it is then replaced by one that is
measured on the final layout with sign-off's extraction, in func mode and with every port delay at 0
from its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Tables
     - Indexed by
     - Timed with
   * - Setup and hold, in both files
     - data pin slew, clock pin slew
     - the block's derates, no clock uncertainty
   * - Clock-to-output and output transition, latest arrival (late model)
     - clock pin slew, load
     - no derates, no clock uncertainty
   * - Clock-to-output and output transition, earliest arrival (early model)
     - clock pin slew, load
     - no derates, no clock uncertainty

A setup or hold value is the margin that ``write_timing_model`` counts: the data arrival at a register
less the clock arrival there, plus the register's own check, the largest over the paths from the pin.
An input timed from a port delay of 0 against its clock has a setup slack of one period less that
margin and a hold slack of minus it, so one timing update gives every input at one point of the table.
rst_n and presetn have no port delay and are timed path by path. In the clock-to-output tables a point
off the first row and column is the sum of the clock slew's effect and the load's, which act on
different stages. The views check times every point of every table on its own.

Both slew axes hold the kit's own steps, 5, 10, 20, 40, 80, 160 and 320 ps, at SS and at FF. At the low
end, a BUFx2_ASAP7_75t_L (the driving cell of the block's SDC) that drives an input pin directly gives
8.9 to 13.2 ps at SS and 4.6 to 6.8 ps at FF on run r23's inputs, and 28 to 47 ps on the clock pins at
SS. Below 5 ps a timer extends the first step's line, here by at most 0.4 ps of slew. The high end is
320 ps, the max_transition of the kit's libraries, which is the only transition limit at the ports,
since neither the SDC nor the specification's limits set one. A BUFx2_ASAP7_75t_L reaches it at SS
through about 195 um of M4 in front of the pin (20 ohm and 0.19 fF per um in the kit's wire model), so
that is the longest wire from such a driver that the tables cover.

The loads are those of BUFx2_ASAP7_75t_L's own tables, 1.44 to 92.16 fF in doubling steps. That buffer
drives 431 of the 433 outputs, and 92.16 fF is its max_capacitance. At SS an output reaches 320 ps
before that, at 50 to 52 fF. Each output pin of the models carries the smaller of the two loads at its
corner as max_capacitance (92.16 fF on m_axis_tvalid and s_axis_tready, whose larger buffers could
drive more), and each input pin 320 ps as max_transition, so that the chip's electrical check keeps
every arc inside its table. Between points a timer interpolates linearly. At the middle of each step
that was within 0.3 ps of the layout on setup and hold and within 1.5 ps on clock-to-output up to
46 fF (run r23). The step from 46.08 to 92.16 fF bends more, and its middle was up to 3.7 ps early on
the earliest clock-to-output at FF, but a load there is above the 50 fF that SS allows.

Note that each output pin of the models has a capacitance, which is the port's own wire and pin load
inside the block. A timer adds it to the outside load before it reads the table, as OpenSTA does, so
the layout is timed at each table load less that capacitance.

The models hold on-chip variation in their setup and hold tables only. Those are timed with the block's
own derates, 5% on cells and nets and 10% on the SRAMs, late on the data and early on the clock for
setup and the other way round for hold. The clock-to-output tables hold no derate, and no table holds
clock uncertainty. The chip applies its 5% early and late derates on cells and nets to its own paths and
to the models' clock-to-output arcs, as to any cell's. That gives the block's clock and data paths to the
outputs exactly their own 5%, since none of them passes an SRAM (on run r23 every output arrival with
the block's derates was 1.05 or 0.95 times the arrival without). The chip must not derate the setup and
hold arcs (no ``-cell_check`` derate), because they carry the block's derates already. The chip's clocks
carry the uncertainty, 30 ps for setup on clk, 150 ps on pclk and 8 ps for hold on both, which a timer
applies at the models' setup and hold arcs as at any register's.

The views check compares every table point with the layout and allows 1 ps either way. Both sides come
from the same extraction and timer, so a point can differ only by the rounding of the values and by the
sum that builds the clock-to-output points off the first row and column, which the check times as they
are. 1 ps is small beside the 8 ps hold uncertainty.

OpenSTA, inside OpenROAD, takes a cell's early and late views from two libraries and reads no per-arc
minimum flag from Liberty. The two files are therefore read as one cell, the late one for setup and the
early one for hold::

   read_liberty -max culcairn_scu_ss.lib
   read_liberty -min culcairn_scu_ss_early.lib

Each file is plain Liberty on its own, so any timer that pairs a minimum library with a maximum one
reads the same pair. Setup and hold tables are identical in both files.

The block was also timed flat inside a test top (scripts/flat_timing.tcl, runs/flat_hold_r23.rst and
runs/r26_release_candidate.rst): the final netlist and sign-off's extraction, a chip register behind
every port that keeps the port's budget exactly and is clocked at the mean arrival of the block's
flip-flops from a root shared with the block's clock pin, 5% derates on both sides and 8 ps hold
uncertainty, at SS and FF in func and shift. Inputs read no worse flat than alone, within 0.02 ps, and
up to 10 ps better. Outputs read worse on setup and hold alike, by about 10% of the insertion delay: in
run r26, 50.5 to 51.0 ps at SS and 34.4 to 34.8 ps at FF on the core clock's outputs (r23: 49 to 50 and
32 to 33 ps), and 16.5 to 16.7 ps at SS and 9.7 ps at FF on the APB outputs. The block-alone check takes
the reference register's arrival on the data path's own side, so it charges no clock spread between the
launching register and the neighbour's, which a chip does. In r23 m_axis_tvalid and s_axis_tready failed
setup flat by 27.8 ps at SS; their gates now take the reset synchronizer's second stage, and in r26
m_axis_tvalid had +35.2 ps flat. In r26, 23 tr_msg_data outputs failed hold flat at FF (worst -6.6 ps,
+27.9 ps alone). The ECO's hold step therefore asks 40 ps more hold at every core clock output than the
port budget (specification, ECO); the flat timing of the layout with that repair is in
runs/release_1_1.rst. With a chip branch that spreads as widely as the block's own tree (r23), inputs
lost 1.4 to 5.5 ps of hold and outputs 37 to 39 ps at FF, and tr_chal_data[94] failed by 0.1 ps at FF.
The chip must time the macro's outputs with these losses in mind.

Views check
-----------

``scripts/check_views.py`` first checks the files against the die and against each other, then runs
OpenROAD sessions of one corner each on the final layout and the views' SPEF. It fails where any step
cannot run.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Part
     - What is compared
     - Limit
   * - Standalone SDC
     - Worst setup and hold slack at every port, with the standalone file against the project's SDC in
       sign-off's setting, for each mode and corner
     - 1 ps
   * - Model arcs
     - Every point of every setup, hold, clock-to-output and output transition table of the late and
       early models, against the layout timed at that point's slews and load in func mode (Timing
       models); setup and hold also path by path at the first point
     - 1 ps either way
   * - Two instances
     - The technology LEF, the abstract and one corner's models only: two instances at R0 and MY,
       abutted, supplies joined by global connection, a setup and a hold path from one to the other
     - every step passes

A late arc fails where it is earlier than the layout's latest path by more than the limit, or a setup arc
smaller than the layout's requirement. An early arc fails where it is later than the layout's earliest
path, or a hold arc smaller than the layout's. A point fails where it differs from the layout at the
same slews and load by more than 1 ps either way, and a load below the pin's own capacitance is not
timed. The check also fails where a pin's limit lies beyond its table.

On run r23's views every class lay within its limit.

.. list-table::
   :header-rows: 1

   * - Class
     - SS
     - FF
   * - Setup and hold, 82,124 table points (run r23)
     - below 0.01 ps
     - below 0.01 ps
   * - Late clock-to-output and transition, 84,868 table points (run r23)
     - below 0.01 ps
     - below 0.01 ps
   * - Early clock-to-output and transition, 84,868 table points (run r23)
     - below 0.01 ps
     - below 0.01 ps
   * - Standalone SDC, largest slack difference
     - 0.00 ps
     - 0.00 ps
   * - Two instances, m_axis_tdata[0] into s_axis_tdata[0]
     - +673.7 ps setup, +208.2 ps hold
     - +835.2 ps setup, +90.6 ps hold

On run r17's layout, where some port buffers stood up to 215 um from their pins, the late arcs were up
to 54.3 ps optimistic at SS and 64.4 ps at FF. A model with one table point made 20 ps too small fails
the check (tests/own/README.rst).

Resets and links
----------------

rst_n resets the core and presetn the APB side. Both are asynchronous and must each be held low for at
least 20 ns. A core reset cuts any packet or round message in progress, so the NoC router's ports to
this core and the transcript node's links to it must be reset with the core, or flushed by the system,
before the next command.

The transcript node ends every challenge sequence with tr_chal_last: on r_k of EQ and PROVE (on w or
lambda at k = 0), and on an abandon beat that it sends after a round message with inverted parity. The
core discards challenge beats through that beat after an error. The node adds the cores' partial sums
and recovers s(1) from the claim, and it computes each core's EQ weight w = eq(r_core, core index).

Scan
----

Eight chains, scan_in[i] to scan_out[i]: chains 0 to 6 on clk and chain 7 on pclk. SDFH flip-flops
have only QN, so each chain inverts once per flip-flop. scan_en and scan_mode are held at 0 in
functional use; in shift both are 1 and both clocks run at 100 MHz.

Estimates
---------

The SRAMs inside the macro have an abstract model with a typical view only. Every timing figure that
passes through them carries a 10% derate at every corner, and the power and IR-drop figures add 5 mW for
each SRAM to its abstract model. Those figures are estimates until the SRAMs have characterized views
at SS and FF.
