================================================
tkmu-place-3 : top placed with one slot a tile
================================================

1. Run
======

``SLOTS`` was set to 1 in RTL 434c255, which makes the tile 28.836 um wide.
The tile and the top were built from a snapshot of that commit by the flow
of commit 7097d66 (``make top-place top-congestion`` with ``BUILD`` in the
top's own folder, which builds the tile's abstract first). Timing is at SS
with scan flops, an ideal clock, 5% derates (10% on the SRAM's delays) and
21 ps of setup uncertainty, on wires estimated from the placement. The tile
and the top together took 40 s on four threads, of which the top's
placement took about 25 s.

2. Floorplan
============

The floorplan follows the narrower tile with no change to its scripts. The
strip is now 3.4:1 instead of the planned 4:1, because sixteen tiles of
28.836 um need less than the 640 um that the plan assumed. The sizes are
given below.

====================  ==========================================
Item                  Size
====================  ==========================================
Die                   543.564 x 159.840 um (592 rows)
South band            543.564 x 43.20 um (160 rows)
Tile row              97.20 um (360 rows), tile pitch 32.976 um
North band            543.564 x 19.44 um (72 rows)
West and east ends    10.080 um and 10.008 um
====================  ==========================================

Sector SRAM s lies flush with the south edge under tiles 2s and 2s + 1,
mirrored (MY) in sectors 0 to 3 and unmirrored (R0) in sectors 4 to 7, so
that every pin edge faces the centre.

3. Results
==========

The placed figures are given below.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Synthesized cells          28,558 and 24 macros (16 tiles, 8 SRAMs)
Top flops                  9,931, 77 clock gates
Placed cells               38,369 and 6,064 taps
Cell area                  6,299.5 um2
Utilization                61.7% of the core with macros, 20.9% of the rows
Cells by band              8,382 south, 20,184 north (at the band guide)
Threshold mix              78% RVT, 22% LVT, no SLVT
WNS, TNS                   -4.5 ps, -4.8 ps (2 endpoints)
Worst hold, ideal clock    -7.4 ps (not repaired)
Global route overflow      0 in the south band, tile row and north band
Scan chains                32 tile chains with 4 top flops each, 8 top
                           chains of 1,144 to 1,274 flops
=========================  ==========================================

The legs that the architecture fixes have the worst slacks listed below, all
without exceptions.

===========================================  ===========
Leg                                          Slack (ps)
===========================================  ===========
SRAM to R1                                   +181.4
R1 to R2                                     +192.4
R2 to R3 (``grp_*`` into the tiles)          +22.5
controller to the ``adv`` registers          +258.7
``adv`` into the tiles                       +293.2
``res_*`` out of the tiles                   +268.3
load bus (``ld_*`` into the tiles)           +258.2
outputs (``out_*``, ``sts_*``)               +129.9
===========================================  ===========

The three worst endpoints, listed below, are in one insertion stage. Each
ends a serial compare of the stage's keys, six OA332 gates and three AO332
gates in a row, so the remaining miss lies in the RTL.

==========  ===========================================================
Slack (ps)  Path
==========  ===========================================================
-4.5        ``g_chain[10].u_stage.keys[5]`` to ``g_chain[11].u_stage.wins_out[5]``
-0.3        ``g_chain[10].u_stage.keys`` to ``g_chain[11].u_stage.wins_out[6]``
+2.4        ``g_chain[10].u_stage.keys`` to ``g_chain[11].u_stage.wins_out[7]``
==========  ===========================================================

::

    g_chain[10].u_stage.keys[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)         63.3    63.3
    _39919_/Y (OA332x1_ASAP7_75t_L)  ... five more OA332, three AO332 ...
    g_chain[11].u_stage.wins_out[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)              652.2
    library setup time                                                 -24.3   647.7
    slack (VIOLATED)                                                            -4.5

Global routing used 11.8% of the tracks. Its tightest gcells, at 120% of
what detailed routing can fill, again lie at an SRAM pin edge in the south
band (399.0, 2.3 um), and the north band had no overflow.

4. Change since tkmu-place-2
============================

Only the RTL changed. The figures before and after are given below.

==================  ==================  ==================
Figure              tkmu-place-2        tkmu-place-3
==================  ==================  ==================
SLOTS               2                   1
Tile width          50.760 um           28.836 um
Die                 893.808 um wide     543.564 um wide
Placed cells        55,604              38,369
Top flops           11,426              9,931
WNS                 +5.6 ps             -4.5 ps
TNS                 0 ps                -4.8 ps
R2 to R3 slack      +31.7 ps            +22.5 ps
==================  ==================  ==================

5. Not checked
==============

Hold was not repaired, the clock is ideal, and the shift mode was not
timed at placement. The scan chains were stitched by place but not
simulated. The sign-off command's early run was made on tkmu-place-2 only.
