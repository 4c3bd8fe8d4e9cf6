Run r19: continuous-integration time
====================================

``make ci`` took 25 to 29 minutes against an aim of 20 (28 min 0 s in a fresh clone of b9b97e8). It ran
its six steps one after another: the model tests, the bench, mutants and coverage (about 4 minutes
together), then the flow through detailed placement, the early sign-off run and the floorplan check.
The flow alone took 21 minutes, of which the tools' own logs account for 15.5.

We measured two changes, each with ``.ci/run`` under an empty HOME in a fresh clone, while a full flow
ran beside it on the same machine.

The first change (commit 384813f) runs the function checks beside the flow, and ends the flow at
global placement, which is where the requirements put it: the early run and the floorplan check read
``3_3_place_gp.odb``, with the scan chains stitched and the port buffers moved. Run ci2 took
21 min 10 s. Its floorplan stages still spent about 40 s each outside their tools. The reason was in
flow/config.mk: DIE_AREA and CORE_AREA were exported recursive variables holding ``$(shell python3
...)``, so make ran the outline script again for every shell that it started::

   strace: 20,522 execve calls, 1,414 of them the outline script, for one call of the flow's Makefile
   time make -f $FLOW_HOME/Makefile ... print-DIE_AREA: 18.3 s (0.6 s for the platform's gcd design)

With ``:=`` one call takes 0.9 s and the values are unchanged (commit 4c2cdc3). Run ci3 (commit 13d62d8)
took 15 min 21 s.

.. list-table::
   :header-rows: 1

   * - Step
     - b9b97e8 (serial)
     - ci3
   * - Model, bench, mutants, coverage
     - 4 min 3 s
     - 4 min 8 s, beside the flow
   * - Synthesis
     - 3 min 47 s
     - 3 min 53 s
   * - Floorplan
     - 2 min 43 s
     - 1 min 23 s
   * - Placement
     - 14 min 4 s, to detailed placement
     - 7 min 59 s, to global placement
   * - Early sign-off run, floorplan check
     - 2 min 35 s
     - 2 min 0 s
   * - Whole
     - 28 min 0 s
     - 15 min 21 s

No check was dropped: every step of ``make ci`` still runs, and the early run passed on the globally
placed database with the same 5 groups and 49 items (taps judged by the rows and the 82,929 of 83,447
cells that lie on one). The times depend on the load of the machine; neither run had it alone.
