================================================
flat-timing-2 : flat timing on tkmu-route-4
================================================

1. Run
======

``make flat-timing`` at commit 9c94224 linked the top's final netlist of
tkmu-route-4 with the tile's final netlist for all sixteen copies, read
each level's SPEF, and timed the top's functional constraints at SS and at
FF in sessions of one corner each, as in flat-timing-1. The skew is now
taken over edge-triggered clock pins, which leaves out the 714 lockup
latches of the scan chains.

2. Results
==========

The worst slack of each group is given below.

==========================  ============  ============
Paths                       SS            FF
==========================  ============  ============
all paths, setup            -5.8 ps       +144.2 ps
all paths, hold             +29.0 ps      +8.9 ps
adv, setup                  +108.7 ps     +399.7 ps
adv, hold                   +216.6 ps     +96.5 ps
R1 to R2, setup             +172.3 ps     +425.5 ps
R1 to R2, hold              +80.2 ps      +33.4 ps
R2 to R3, setup             +10.6 ps      +316.2 ps
R2 to R3, hold              +53.1 ps      +16.5 ps
skew across the hierarchy   70.4 ps       37.9 ps
==========================  ============  ============

No exception names the adv or broadcast paths. The skew runs from a FIFO
register (611.8 ps) to the read clock of SRAM 7 (682.2 ps) at SS, over
38,792 clock pins.

3. Left open
============

The all-path setup at SS fails on one sector input::

    FAIL  all_setup_ss   -5.8 ps, sec6_data[4] -> g_sector[6].u_lane.pin_data[4]$_DFF_P_/D

The sign-off's timing of the same layout reads +3.1 ps on that path and
+1.5 ps at its worst sector input. The path carries eight hold buffers and
keeps 45.6 ps of hold slack at FF. The miss stays listed as
``flat_timing_routed``.
