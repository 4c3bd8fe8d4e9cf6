Run r10: synthesis with Yosys's ABC pass, and the placed size by origin
=======================================================================

The flow synthesizes with ``SYNTH_ARGS = -noabc``, and no document gave the reason. We ran one synthesis
of the whole design without the option, otherwise as flow/config.mk, and took it through floorplan and
placement with the project's hooks (RTL of commit 747c2b5, identical to run r09's; synthesis at two
threads, placement at four). The same figures were taken from run r09's netlist and placed database.

What the option does
--------------------

``-noabc`` does not turn ABC off. The flow's synthesis script always maps with ABC's timing script
(``abc_speed.script``, since ABC_AREA is 0) against ABC_CLOCK_PERIOD_IN_PS = 1000. The option only
drops Yosys's generic ``abc -fast`` pass before the flip-flops are mapped, and the ``opt -fast`` after
it. r09's synthesis log shows the mapping pass with ``-D 1000`` in both cases.

Figures
-------

Slack and depth are from OpenSTA at SS on 1_synth.odb with no wires (runs/r10/synth_depth.tcl). Depth
counts the cells between the launching and capturing flip-flops, buffers and inverters included.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``-noabc`` (r09)
     - generic ABC pass on
   * - Synthesized cells
     - 85,585
     - 86,907
   * - Without buffers and ties
     - 77,535
     - 78,561
   * - Cell area (um2)
     - 11,134
     - 11,228
   * - Flip-flops
     - 11,927
     - 11,926
   * - Worst register-to-register slack, no wires
     - +194.0 ps
     - +94.3 ps
   * - Depth of the 10 worst register paths
     - 21 to 26 (mean 23.5)
     - 24 to 29 (mean 27.1)
   * - Setup at placement before repair
     - -61.7 ps, 28 endpoints
     - -99.0 ps, 171 endpoints
   * - Placement repair
     - 11 cells resized
     - 375 resized (283 Vt swaps), 34 buffers
   * - Placed WNS at SS after repair (flow/scripts/place_report.tcl)
     - -1.00 ps
     - -2.63 ps
   * - Placed cells at 3_place
     - 85,635
     - 87,095

The worst register path of both netlists runs from u_sequencer/form_a_table (or form_b_table) into
u_operand/a_value (b_value). Run r01's figures for a lane synthesized alone (16,600 cells with Yosys's
default ABC script, 25,900 without) are not reproduced inside the whole design, where the lane has
26,028 cells with ``-noabc`` and 27,182 with the pass.

Decision
--------

We keep ``-noabc``, and the outline stays frozen. The generic pass adds 1.3% of cells, three to four
logic levels on the operand paths and 100 ps less register slack before wires, and placement starts
with six times as many failing endpoints. Neither setting comes near the planned 52,000 cells.

Placed size by origin
---------------------

runs/r10/placed_census.tcl counts r09's final layout (after its ECO) as sign-off counts placed_cells,
every instance except fill, decap, taps and the SRAMs, and reproduces its 97,137.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Origin (run r09, ECO 6_final.odb)
     - Cells
   * - Synthesized logic kept after the floorplan (11,911 scan flip-flops, 23 clock gates)
     - 77,489
   * - Slew, load and setup repair
     - 7,337
   * - Port buffers
     - 859
   * - Clock tree, SRAM clock chains and the challenge gate copy
     - 1,768
   * - Hold buffers (7,864 after the tree, 9,684 after the ECO)
     - 9,684
   * - Placed cells
     - 97,137

Not checked
-----------

No equivalence, simulation or sign-off check ran on the netlist with the generic pass, and nothing of
it went past placement, so its effect on hold buffers and the final count is unknown. The synthesis
timing has ideal clocks and no wires. Each netlist was placed once, so the 1.6 ps between the placed
WNS figures may be run-to-run noise. The commands: ``make -f $FLOW_HOME/Makefile`` with
DESIGN_CONFIG set to a copy of flow/config.mk whose SYNTH_ARGS is empty, WORK_HOME set to its own
folder, and DONT_USE_CELLS as flow/Makefile.inc gives it, for the targets synth and place.
