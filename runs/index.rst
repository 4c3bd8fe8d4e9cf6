Runs
====

One row per run that decided something. Figures at SS unless noted; slacks in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01
     - 2938011
     - synthesis, LANES 1 and 2
     - 
     - 
     - 
     - 
     - 
     - 85,547 (1 lane)
     - r01_trial_synthesis.rst
   * - r02
     - aed0901 (RTL 35b49aa)
     - placement, trial global route
     - +2 (ideal clocks)
     - 0
     - -9 (before the tree)
     - 0
     - 
     - 91,230 instances
     - r02_placement.rst
