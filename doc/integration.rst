Integration notes
=================

These notes are for the team that places Culcairn-SCU in the core array. Ports, registers and link
rules are in the interface document, the design in the specification.

Views
-----

The hand-off is the GDS, the LEF abstract, the gate-level netlist (with and without supply pins), SPEF
and Liberty timing models for SS and FF, and the SDC. ``make views`` writes them to ``build/views`` from
the final layout and sign-off's extraction, and ``scripts/check_views.py`` checks them against the die
and against each other. The models are for the func mode. Each is written in a session with its corner
alone, so that the fast model carries the fast clock-to-output delays, and from the constraints without
driving cell and loads, which the model would otherwise fold into every arc. The SRAMs inside the macro
have a typical view only, so every figure that depends on them carries a 10% derate and is an estimate.

What the models leave out was measured on the layout of run r03, at each corner:

* Input setup and hold agree with the layout within 1 ps (417 of 421 setup arcs, all 417 hold arcs).
  The other four are rst_n and presetn, whose bounded delay becomes a plain setup arc.
* Clock-to-output is optimistic where a port's buffer drives a long wire to the pin, because the model
  reads that wire as part of the external load: by 71 ps on tr_chal_ready, 44 ps on m_axis_tlast and
  up to 33 ps on tr_msg_data at SS.
* Each output has one (late) clock-to-output table. The earliest path of the layout is up to 277 ps
  earlier at SS (apb_rdata[7]) and 154 ps at FF (tr_msg_valid), so hold on outputs must be judged with
  that margin or on the netlist and SPEF.
* The models carry no on-chip-variation derate, and the scan_out arcs appear although the func mode
  leaves them untimed.
* The kit's technology LEF has the OVERLAP layer commented out. OpenROAD then drops every obstruction
  read after it, which is why OVERLAP comes last in the abstract. A technology LEF that defines OVERLAP
  reads both rectangles of the L.

The SDC sources the sign-off command's helper at_mean_arrival, which counts each port budget from the
registers' mean clock arrival. A tool without that helper needs those lines given as plain -clock
delays with the mean insertion delay of the corner added.

Outline and pins
----------------

The macro is an L: a 303.48 x 203.04 um bounding box with its north-east quarter, from (152.82, 102.60)
up, left free for the transcript node. The LEF describes the L with two rectangles on the OVERLAP layer,
so that the notch stays open for placement. The pins are on the following edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - clk, pclk, rst_n, presetn, apb_*, scan_*
   * - South
     - s_axis_* (west part), m_axis_* (east of it)
   * - Notch, horizontal inner edge
     - tr_msg_*
   * - Notch, vertical inner edge
     - tr_chal_*

Power
-----

VDD and VSS are M9 straps 1.6 um wide at a 21.6 um pitch, which are the block's power pins. The chip
grid should land on every M9 strap. Signals use M1 to M7 only, and M8 and M9 carry power. The static
IR-drop limit of 3% per rail is the whole budget of the specification for this level, so any drop in
the chip grid above the block comes on top of it and must be budgeted by the chip.

Clocks and resets
-----------------

clk (1.0 GHz) and pclk (200 MHz) are asynchronous. Port timing counts from the mean clock arrival at
the port registers. Input and output budgets are 350 ps on tr_*, 500 ps on the stream ports and
2.0 ns on apb_*, with 0 ns as the minimum.

rst_n and presetn are asynchronous and must each be held low for at least 20 ns. A core reset cuts any
packet or round message in progress, so the NoC router's ports to this core and the transcript node's
links to it must be reset with the core, or flushed by the system, before the next command.

Transcript node
---------------

The node ends every challenge sequence with tr_chal_last: on r_k of EQ and PROVE (on w or lambda at
k = 0), and on an abandon beat that it sends after a round message with inverted parity. The core
discards challenge beats through that beat after an error. The node adds the cores' partial sums and
recovers s(1) from the claim, and it computes each core's EQ weight w = eq(r_core, core index).

Scan
----

Eight chains, scan_in[i] to scan_out[i]: chains 0 to 6 on clk and chain 7 on pclk. SDFH flip-flops
have only QN, so each chain inverts once per flip-flop. scan_en and scan_mode are held at 0 in
functional use; in shift both are 1 and both clocks run at 100 MHz.
