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
