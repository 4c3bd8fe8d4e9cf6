r02: first placement at full size
=================================

Run: ``make flow-place-reports flow-trial-route`` on the RTL of commit 35b49aa (LANES = 1) with the
flow of commit aed0901, 8 threads, 22 minutes in all. The RTL has since changed only in apb_slverr's
gating (074360d), so the next run resynthesizes.

Outline. The core height comes from ``outline.py derive`` on the floorplan database, with scan
flip-flops in and synthesis buffers out: CORE_HEIGHT = 200.88 um, a 301.32 x 200.88 um bounding box
with its north-east quarter removed, both arms 100.44 um tall (set B standing needs 85 um). Sizing from
the synthesis statistics instead overstated the cell area (15,207 against 11,372 um2).

From scu_place_utilization.rpt::

    core (L)             45396.9 um2, bounding box 301.32 x 200.88 um
    macros               12640.3 um2
    cells                12238.2 um2 in 91230 instances, taps included
    utilization             54.8 %
      north-west          2323.6 um2 of cells
      south-west          6786.5 um2 of cells
      south-east          3128.1 um2 of cells

Timing at SS with placement parasitics and ideal clocks, from scu_place_timing.rpt::

    worst slack max 2.01
    tns max 0.00
    u_drainer/m_axis_tdata[131]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)  941.29  939.29    2.01 (MET)
    u_fold/set_a_write_data0[64]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  941.38  938.72    2.66 (MET)

The worst paths are the output register's load enable, which m_axis_tready drives across about 260
flip-flops after its 500 ps input delay, and the write registers of the banks. Hold (-9 ps before the
clock tree) is left to the tree and hold repair.

Trial global route (design review R6), from scu_trial_route_cut.rpt::

    Total          5494304       1148907           20.91%             0 /  0 /  0
    cut                      layer  tracks   power  usable   nets
    over b_pl                M6       1313      54     944    501
    strip under the notch    M2        425      55     277    166
    strip under the notch    M4        342       0     256     31
    strip under the notch    M6        256      34     166      8

No overflow. Set B's buses use 501 of the 944 usable M6 tracks over the westernmost set-B bank.

Decisions. M7 straps (0.544 um under every M9 strap) were added to the power grid, because pdngen
does not connect the parallel M6 and M8 straps. Set B has its own, sparser M6 straps (a pair every
16.8 um against 5.4 um in the core grid). The flow bounds the crossings clock to clock, since ORFS
rewrites the constraints after the scan swap and exceptions on named flip-flops lose their targets
there; sign-off names the bridge's receiving registers.

Not checked in this run: clock tree, routing, hold after the tree, IR drop.

.. image:: r02/placed.png
