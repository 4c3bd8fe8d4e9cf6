r05: drop over set B, and trials of the two-step ECO on run r03's layout
=======================================================================

Static drop at set B
--------------------

Run r03 missed the 3% limit on VDD by 0.006 points, at u_bank_b_pl, the westernmost bank of set B,
where set B's own grid had an M6 strap pair every 16.8 um. On the placed database of r03 we removed the
grid, built it again with the committed pdn.tcl and with two variants, and ran OpenROAD's static
analysis (analyze_power_grid) with the per-instance power and the M9 source points of sign-off's ir
check of r03, one thread, about four minutes a variant. The instances that the tree and the repairs
add later carry no power here, so only the differences count.

.. list-table::
   :header-rows: 1

   * - Set B grid
     - Worst drop on VDD
     - Where
   * - M6 pair every 16.8 um, M7 every 21.6 um (r03)
     - 18.9 mV, 3.01%
     - u_bank_b_pl
   * - M7 every 10.8 um
     - 18.9 mV, 3.01%
     - u_bank_b_pl
   * - M6 pair every 8.4 um
     - 12.8 mV, 2.03%
     - u_bank_b_pl

The drop sits in the horizontal M6 distribution over the bank, so the M6 pitch went to 8.4 um. That
takes about 35 of the 944 usable M6 tracks of set B's cut (501 used in run r02). The pdngen warnings
PDN-0110 (no M4 to M5 via at five x positions, 109 each) are slivers where an M5 strap meets the end of
an SRAM's M4 supply pin by 40 nm; each bank keeps its other M5 straps.

ECO trials
----------

Run r04 repaired setup and hold with both corners loaded. The port budgets count from a register near
the mean clock arrival (at_mean_arrival). With both corners in one session the register chosen lies
about 40 ps late at FF, so input hold at FF looked 40 ps better than sign-off's (flow report of r03:
reference at 277.8 ps, sign-off's FF reference u_drainer/g_entry[3].data[170] at 237.4 ps). The ECO
now runs in two sessions: setup with the slow corner alone, then hold with the fast corner alone, which
also legalizes, routes and fills. Clock nets are held, so the repair neither buffers nor rewires
the tree.

The trials ran on r03's routed database with sign-off's SPEF, 4 threads, from 00:18 to 02:23 UTC, then sign-off's timing group.

* Setup step: 147 cells new or resized, WNS from -39.6 to +15.1 ps with new nets unwired.
* Hold step, first try: stopped in repair_timing on scan_in[5] (RSZ-3009), because registers that may
  not be touched also refuse a buffer ahead of their data pins. The hold step now holds clock drivers
  only.
* Hold step, second try: 1,620 hold buffers (1,346 endpoints under the 12 ps margin, worst -27.3 ps),
  then detailed routing stopped with DRT-1231 on u_drainer/g_entry[0].data[46]/SI: a new buffer took
  the only access point of a pin whose net kept its wire. Every net is now routed again along its guide.
* Third try: detailed routing converged (30,973 violations after the first pass, 0 after five more;
  62 minutes at 4 threads on a loaded machine, 17.9 GB); no antenna violation.

Sign-off's timing group on the third try's layout::

    fail setup/func/SS: -0.056687 ns, u_sequencer/form_a_table[3]$_SDFFCE_PN0N_/QN to
         u_operand/a_value[89]$_SDFFCE_PP0P_/D; 66 of 25099 endpoints miss
    fail hold/func/FF: -0.018463 ns, g_lane[0].u_lane/operand_now[80]$_DFF_P_/QN to
         u_challenge/last$_DFF_P_/SI; 1 of 25091 endpoints miss
    fail SS: 2 of 97644 loaded nets have no or partial parasitics (unrouted or open?):
         g_lane\[0\].u_lane/net27512, g_lane\[0\].u_lane/net27513

Diagnosis. The worst setup path passes clone27516, a gate copy made by the setup step, at 214 ps for a
BUFx8 with 12 fF: its nets were made in the setup session, before the hold session started its
incremental global route, so they had no guide and were not routed. Each step now starts and ends its
own incremental global route. Hold at FF improved from 12 endpoints to one, which is a scan path into
the challenge register's gated clock domain, the branch that also fails clock slew. The trials read
sign-off's SPEF, in which about 600 clock nets under kept modules are named without the escape that the
database uses, so those nets went unannotated in the ECO sessions; in the flow the ECO reads the flow's
own extraction of the same database, whose names match.

The corrected ECO was not tried on this layout again; it runs in the next full run.
