Run r12: the registered copies through routing, from a clean checkout
=====================================================================

Commit b2fbb97 (the sequencer's registered copies for each coordinate, the scan walk by clock branch,
the 20 ps setup margin before routing) ran from a clean checkout through detailed routing and the final
stage, at six threads (``make flow-place``, ``flow-route`` and ``flow-final`` with NUM_CORES=6; the
final stage at three). It stopped there, because global route showed a new cause in the drainer, and
run r13 took the fix. Figures are the flow's own reports at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r09 (048bb1c)
     - Run r12 (b2fbb97)
   * - Placement, after repair
     - -1.0 ps
     - +19.0 ps (margin 20)
   * - After the tree and its repair
     - -0.1 ps
     - -12.2 ps, TNS -70.5 ps
   * - Global route, after repair
     - -14.6 ps
     - -13.6 ps, TNS -69.5 ps
   * - Extracted after detailed routing
     - -32.5 ps, TNS -285 ps
     - -20.3 ps, TNS -72.4 ps
   * - Hold at FF, extracted
     - -2.6 ps
     - +3.0 ps

The copies took the sequencer's registers off the worst paths: the placement report starts from -17.9
ps with a margin of 20 instead of r09's -61.7 ps, and placement repair needed 244 threshold swaps and
5 buffers. From the tree on, every failing endpoint was in u_drainer (remaining, count, read_pointer),
from the m_axis_tready input, whose budget is half the cycle:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_drainer/count[1]$_SDFF_PP0_
     1   16.3  134.0   29.5  987.2 v u_drainer/_07377_/Y (NOR2x2_ASAP7_75t_SL)
     ...                      1279.0 ^ u_drainer/count[1]$_SDFF_PP0_/D
                               -12.2   slack (VIOLATED)

Synthesis had placed the port inside the counters' arithmetic, eleven cells from the register, and
neither repair could shorten that. Commit 1ba8f9f forms the next pointer and packet state for both
values of the port and lets the port select, in a module that hierarchical synthesis keeps.

Once extracted, the worst path ran from a fold copy (u_sequencer/fold_select[12]) through the fold
unit's canonical add into set B's write data (-20.3 ps). The copy still drives 69 loads of its slice
through one BUFx24, and the wire after it costs 129 ps in the first gate. The drainer's port paths read
-14.1 ps. The tree launched this path 15.6 ps late after reconvergence (384.7 ps against 343.6 ps, 25.5
ps returned).

Not run: the ECO, sign-off and the own scripts on this layout.
