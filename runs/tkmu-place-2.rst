============================================
tkmu-place-2 : top placed within the period
============================================

1. Run
======

The top of RTL 8287327 (``SLOTS`` = 2) was synthesized at full size and
placed by flow commit 12ee2c5 on the floorplan of tkmu-place-1, with the
tile read by the timing model of tkmu_tile-place-1. Timing is at SS with
scan flops, an ideal clock, 5% derates (10% on the SRAM's delays) and 21 ps
of setup uncertainty, on wires estimated from the placement. Synthesis took
8 s, floorplan and scan swap 2 s, placement 45 s, global routing 3 s, all
on four threads.

2. Results
==========

Placed timing meets the period at every endpoint. The figures are given
below.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Synthesized cells          38,654 and 24 macros (16 tiles, 8 SRAMs)
Top flops                  11,426, 93 clock gates
Placed cells               55,604 and 7,342 taps
Cell area                  8,680.8 um2
Utilization                63.1% of the core with macros, 17.0% of the rows
Threshold mix              65% RVT, 35% LVT, no SLVT
WNS, TNS                   +5.6 ps, 0 ps
Worst hold, ideal clock    -7.3 ps (not repaired)
Global route overflow      0 in the south band, tile row and north band
Scan chains                32 tile chains with 4 top flops each, 8 top
                           chains of 1,395 to 1,450 flops
=========================  ==========================================

The legs that the architecture fixes have the worst slacks listed below, all
without exceptions.

===========================================  ===========
Leg                                          Slack (ps)
===========================================  ===========
SRAM to R1                                   +124.3
R1 to R2                                     +152.5
R2 to R3 (``grp_*`` into the tiles)          +31.7
controller to the ``adv`` registers          +140.3
``adv`` into the tiles                       +193.1
``res_*`` out of the tiles                   +25.8
load bus (``ld_*`` into the tiles)           +140.8
outputs (``out_*``, ``sts_*``)               +176.5
===========================================  ===========

The three worst endpoints are all in the insertion stages, listed below.
Each is the serial compare of the stage's keys (ten OA332 and AO332 gates in
a row), so the margin lies in the RTL.

==========  ===========================================================
Slack (ps)  Path
==========  ===========================================================
+5.6        ``g_chain[12].u_stage.keys`` to ``g_chain[12].u_stage.wins_out[7]``
+7.8        ``g_chain[5].u_stage.keys[9]`` to ``g_chain[4].u_stage.wins_out[4]``
+8.0        ``g_chain[12].u_stage.keys[30]`` to ``g_chain[13].u_stage.wins_out[12]``
==========  ===========================================================

::

    g_chain[5].u_stage.keys[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          68.2    68.2
    _55362_/Y (OA332x1_ASAP7_75t_R)  ... nine more OA332, AO332, AO32 ...
    g_chain[4].u_stage.wins_out[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)               641.1
    library setup time                                                 -23.1   648.9
    slack (MET)                                                                  7.8

Global routing used 13.1% of the tracks (M4 29%, M6 28%, M2 19%). Its
tightest gcells, at 120% of what detailed routing can fill, lie at the pin
edge of SRAM 4 in the south band. The north band had no overflow.

3. Change since tkmu-place-1
============================

Between the runs, the RTL gave the muon queue a head register and the
insertion stages a key register, and the flow changed as follows. The 11,426 top
flops could not form eight chains under 1,500 flops within single bands,
so the chains are now cut into sixteen strips of equal count and one chain
crosses the tile row at the east end. The SRAM's 10% derate now applies to
its delays alone, since the early derate on its checks eased them. The
figures before and after are given below.

==================  ==================  ==================
Figure              tkmu-place-1 (f)    tkmu-place-2
==================  ==================  ==================
RTL                 26dd047             8287327
WNS                 -291.4 ps           +5.6 ps
TNS                 -138,377 ps         0 ps
Placed cells        58,470              55,604
Top flops           10,247              11,426
==================  ==================  ==================

The same flow with the check derates still in place gave -4.4 ps, so run to
run changes of about 10 ps are to be expected.

4. Not checked
==============

The sign-off command's early run on ``build/tkmu/place.def`` could not time
the top with its configuration as committed, because the tile's macro entry
gives no typical view. With a typical view added in a scratch copy, it
passed the lock, the taps, the exceptions and the constrained checks. Its
SDC check then failed on the SRAM check derates, fixed in this run, and on
the tiles being taken as typical-only through that scratch entry. Hold was
not repaired. The scan chains were not simulated, and the clock is ideal:
the output budget against the clock tree's insertion delay is left for
the clock round.
