==========================================
tkmu_tile-place-1 : first placed tile
==========================================

1. Run
======

The tile was synthesized at full size with ``SLOTS`` = 2 from RTL commit
2523577 and placed by the flow of commit 5dc4b4f (``make tile-abstract``
with ``TILE_RTL`` pointing at a snapshot of that commit). Timing is at SS
(0.63 V, 100 C) with scan flops, the 13 clock gates of the RTL, an ideal
clock, 5% derates and 21 ps of setup uncertainty, on wires estimated from
the placement. The whole flow took 16 s on 6 threads.

2. Results
==========

The placed figures are given below.

======================  ==================================
Figure                  Value
======================  ==================================
Die                     50.760 x 97.200 um (940 sites, 360 rows)
Cells                   23,819 (synthesis 23,189), 1,082 taps
Cell area               3,306.8 um2 (synthesis 3,054.1 um2)
Utilization             67.7%
Flops                   2,644 in two chains of 1,322
Threshold mix           63% LVT, 37% RVT, no SLVT
WNS, TNS                -22.5 ps, -174.8 ps (40 endpoints)
Worst hold, ideal       -6.4 ps (``ld_data`` into ``next``, no repair yet)
======================  ==================================

The three worst endpoints are listed below. Each is a stage of the slot
lane with about 550 ps of logic after a scan flop's clock to output of 67
to 102 ps, so the fault lies in the RTL's stage depth, not in the flow.

==========  ============================================  ====================================
Slack (ps)  Path                                          Cause
==========  ============================================  ====================================
-22.5       ``s1_product_low`` to ``s2_near`` (lane 2)    product sum and curvature compare
-16.3       ``cfg_iso[5]`` to ``s3_near`` (lane 1)        one configuration bit to 8 compares
-12.4       ``r3_pt[21]`` to ``s1_curvature_early``       R3 fan-out to both slots, then adders
==========  ============================================  ====================================

::

    g_lane[2].u_lane.s1_product_low[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   102.3  102.3
    _43656_/CON (FAx1_ASAP7_75t_R)                                        56.4  159.4
    ... seven OA332, AO331 and AO21 gates ...
    g_lane[2].u_lane.s2_near$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)                   651.7
    library setup time                                                    -42.8  629.2
    slack (VIOLATED)                                                              -22.5

3. Decisions
============

3.1 No SLVT cells
-----------------

Offered all three threshold flavours, synthesis met its estimate of the
clock with 36.9% of the cells in SLVT, against the limit of 25%. Without
SLVT the netlist is 11% larger. Three placed trials offered SLVT at a
raised leakage price, with SLVT barred from the layout's repairs so that
the share could only fall. They gave 16 to 25% SLVT in synthesis and a die
44.9 to 47.1 um wide, but placed WNS of -10, -43 and -85 ps, because the
placer's sizing swapped most SLVT cells to slower flavours. The flow
therefore offers RVT and LVT only. The figures on RTL 2523577 are given
below.

==================================  ========  =========  =====  =========  ========
Flavours offered                    Cells     Area um2   SLVT   Die width  WNS ps
==================================  ========  =========  =====  =========  ========
RVT, LVT, SLVT                      20,342    2,752.9    36.9%  not placed
SLVT at a raised price, 3 trials    19,551 -  2,687 -    16 -   44.9 -     -10 to
                                    21,223    2,826      25%    47.1       -85
RVT, LVT (this run)                 23,189    3,054.1    0%     50.76      -22.5
==================================  ========  =========  =====  =========  ========

3.2 Die width
-------------

The first placement sized the die for 5% of growth over the scan netlist
and reached only 65.6% utilization. Placement added 1.6% (buffers and
sizing), so the margin was set to 2%, which gives 67.7% against the 68%
target. The width follows from 3,246.9 um2 of scan netlist, 2% of growth
and one tap every 25 um of each row.

=====================  =============  =============
Figure                 Margin 5%      Margin 2%
=====================  =============  =============
Die width              52.218 um      50.760 um
Utilization            65.6%          67.7%
WNS                    -18.6 ps       -22.5 ps
TNS                    -568.1 ps      -174.8 ps
=====================  =============  =============

The tile is about 45% wider than the 35.0 um that the first floorplan
assumed, because synthesis gives 23,189 cells instead of 18,000. At a
pitch of 54.76 um the sixteen tiles need about 876 um of the strip.

4. Not checked
==============

The sign-off command's early run on the placed DEF passed the lock, the
taps, the exceptions and the constrained check, and failed the SDC check
because the tile's sign-off configuration does not yet give port budgets
for the delays, drivers and loads that the SDC sets:

::

    PASS  placement    2 of 2 items passed, 2 s
    PASS  exceptions   3 of 3 items passed, 28 s
    PASS  constrained  19 of 19 items passed, 29 s
    FAIL  sdc          12 of 20 items passed, 29 s
            fail input_delay/func: adv: no [[timing.port]] gives input_ns (the SDC has [0, 0.15] ns as written at SS); ...

Hold was not repaired and is shown with an ideal clock. Global routing was
not run, so no overflow or DRC figure exists. The timing models are
written with ideal clocks and have not been read by the top. The shift
mode was read and met setup, but its hold was not repaired either.
