Run r34 trials: the clock tree, the scan order and the input port buffers
==========================================================================

Trials of the clock tree stage on release 1.2's placement, for the recovery plan's remaining items (the
specification's Sizing section: a tree with lower insertion, scan order by clock leaf, the inputs' hold
buffers). Each trial copied the results of run r33 (clean checkout of e6e7bf1) up to 3_place into a
folder of its own and ran the flow's clock tree step alone (``do-4_1_cts``, six threads) with the
changed settings or scripts; the tree, the SRAM clock chains, the far-register buffers, setup and hold
repair all ran as in the flow. Figures are read on 4_1_cts.odb with placement estimates: the clock
arrivals are the late arrival of each register's clock pin at SS in a session with the slow corner and
the flow's SDC, grouped by the clock gate above the register (or the free tree); cells are counted as
sign-off counts them (no fill, taps or SRAMs). They are trial figures, not sign-off figures.

A trial of r33's own settings gave a database byte-equal to r33's 4_1_cts.odb (same sha1), so the
figures below compare with r33's step directly.

.. list-table:: Clock tree trials at the tree step (SS, late arrival, placement estimates)
   :header-rows: 1
   :widths: 34 11 13 11 9 9 13

   * - Trial
     - Mean arrival (ps)
     - Gated branch means against the registers' mean (ps)
     - Clock buffers
     - Hold buffers
     - Cells
     - Setup after repair (ps)
   * - r33's settings (t_base)
     - 478.0
     - -35.3..+62.8
     - 1,267
     - 1,432
     - 77,106
     - +18.4
   * - Gates clustered two within 60 um (t_m2)
     - 457.6
     - -35.5..+42.4
     - 1,278
     - 1,246
     - 76,932
     - +18.5
   * - t_m2 with SLVT clock buffers (t_m3)
     - 429.5
     - -32.7..+40.0
     - 1,263
     - 1,108
     - 76,731
     - +20.1
   * - t_m2 and scan chains reordered by clock leaf (t_sr)
     - 457.6
     - -35.5..+42.4
     - 1,278
     - 930
     - 76,502
     - +18.9
   * - t_sr and input port buffers as delay cells (t_p)
     - 457.6
     - -35.5..+42.4
     - 1,278
     - 551
     - 76,123
     - +18.9
   * - t_p with register clusters of 30 within 50 um (t_p30)
     - 460.6
     - -34.8..+39.2
     - 1,049
     - 542
     - 75,837
     - +20.1

Clock buffers count the builder's cells (clkbuf, delaybuf); the SRAM chains and far-register buffers
(52 to 55) come on top. Hold buffers are the ``hold*`` cells of the step's repair.

What each trial showed:

* The builder's log names the clock gates as the sinks of its macro tree (``Clock net "clk" for macros
  has 54 sinks``) and clustered them in groups of up to four within 168 um. With ``-macro_clustering_size
  2 -macro_clustering_max_diameter 60`` the spread of the gated branches' means fell (weighted standard
  deviation 25.4 to 14.9 ps) and the mean insertion by 20 ps; a diameter of 40 um gave the same database.
  ``-macro_clustering_size 1`` stopped the builder (``[CRITICAL ORD-2008] unknown master term type``).
  ``-balance_levels`` is obsolete in this version (CTS-0132) and changed nothing.
* SLVT clock buffers took another 28 ps off the mean, but ``report_power`` with the default activity
  read the clock group at 19.0 mW against 13.1 mW with LVT (internal power 13.8 against 8.4 mW), about
  +2.5 mW in the PROVE workload by the same ratio, which the 30.8 mW target could not take with margin.
  Not adopted.
* On r33's layout 362 hold buffers at the tree and about 230 more at global route stood in front of SI
  pins, on hops between leaves of one branch. Reordering each chain leaf by leaf after the tree
  (flow/scripts/scan_reorder.tcl) left 22 in front of SI pins at the tree.
* The stream and challenge data inputs took two hold buffers each (s_axis_tdata[100]: 34.5 and 37.2 ps
  at FF, one on each side of its port buffer) while their setup had hundreds of ps to spare. With the
  port buffer swapped for HB4xp67 where an input misses hold and has 150 ps of setup (415 inputs), one
  hold buffer each was left, in front of the port buffer.
* Register clusters of 30 within 50 um saved 229 clock buffers but gave two leaf nets of
  u_fold/set_b_write_clk 31 sinks each and an estimated clock-pin slew of 59.5 ps at SS (35 pins above
  50 ps, none above 38 ps on r33's tree), too near the 60 ps limit at TT once routed. Not adopted.

Not done: the effect on global route's repair and on the ECO, which only a routed run shows; SLVT on
the tree's upper levels alone; the port registers' early clock (an earlier port register moves the hold
misses to the paths from it into the loader's entries, one multiplexer away).

Full run r34
------------

``make signoff`` with no variables from a clean clone of commit f9184e3 (these three changes; the
same placement as r33, byte-equal 3_place.odb), started 08:33 on 2026-12-28, ended with exit status 0
at 10:59: SIGNOFF PASS (28 groups; not applicable: frozen, antenna, rebuilt, levels, faults, record),
and the loop report, Vt mix, utilization, clock report, xprop, floorplan check, views, pin access on
the three pairs, the footprint check and flat timing all passed (lines of the run's log).

.. list-table:: Run r34 against release 1.2's run r33 (sign-off's figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r34
     - r33
   * - Placed cells
     - 76,558
     - 77,723
   * - PROVE power outside the SRAMs, SS (total less 70.42 mW)
     - 27.80 mW (clock 5.41)
     - 27.75 mW (clock 5.34)
   * - Setup at SS before the ECO, after it
     - -19.4 ps, +12.9 ps
     - -16.5 ps, +10.4 ps
   * - Hold
     - +5.7 ps
     - +5.1 ps
   * - Port-register skew, clock-pin slew at TT, IR drop
     - 24.3 ps, 45.8 ps, 2.32%
     - 29.5 ps, 43.7 ps, 2.32%
   * - Loop report
     - 218.8 ps setup at SS, 24.7 ps hold at FF
     - 220.8 ps, 25.0 ps

The ECO's hold step stopped once on DRT-1231 (u_operand/qr_entry[38]/SE) and routed clean on its retry
with that cell's nets freed. The placed size is 1,165 cells below r33 and still 558 above release 1.2's
76,000. Global route added 122 slew buffers against 23 on r33, most on QN nets that now drive long SI
hops or a chain's end far from its scan-out buffer: the reorder takes the leaves in the order the old
walk met them, not by distance, and leaves the scan-out buffer where it stood.

Not run on r34: ``signoff run --release``, flat timing with ``FLAT_CHIP_CLOCK=block`` and the drc group
with further seeds; they were started and stopped when the session's time ran out. Release 1.2 stays
run r33.

Further trial: a setup multicycle of 10 on scan_en in the flow's reading only (sign-off holds scan_en
by case analysis in both modes) took 191 cells off the placement repair (the scan_en tree was sized to
keep three quarters of a 1 ns budget's slack) and gave 75,910 cells at the tree step against r34's
76,099 (trial t_mcp, 4 threads). Turning off global placement's kept repairs (GPL_KEEP_OVERFLOW = 0)
gave 629 more cells at placement. Neither is in the flow.
