============================================
tkmu-signoff-2 : second whole sign-off
============================================

1. Run
======

The layout of tkmu-route-2 was judged by a whole run at commit 4e3da90,
with the same settings as tkmu-signoff-1 and ``--record``, which wrote the
top's figures into runs/signoff.csv. The run took 40 min, of which the
DRC deck took 38 min on 176 windows and the IR drop 16 min. The verdict
was SIGNOFF FAIL with 24 checks passed, among them gatesim, equiv, rtl,
crossings, power, drc, lvs, routing, grid, electrical and parasitics.

2. Results
==========

The checks that failed are listed below with their worst items.

==========  ==================================================================
Check       Item
==========  ==================================================================
structure   45 unread inputs, the reserved bits of the lane words
ir          drop/VDD 2.57%, drop/VSS 2.68% against 2.0%, 18.8 mV at
            (390.8, 16.2) beside the pin edge of SRAM 5
slack       setup/func/SS -7.7 ps, ``sec4_last`` to ``g_sector[4].u_lane.pin_last``,
            20 endpoints; hold/func/FF -4.7 ps, ``u_broadcast.g_r2[0].r2_word[162]``
            to ``u_tile_7/grp_data[164]``, 24 endpoints; pulse width -10.6 ps at
            ``u_status.sts_ready``
clocks      port_skew/func/SS 57.6 ps against 34.65 ps, ``u_output.out_data[28]``
            at 643 ps, mean 701 ps, 70 port registers over; slew/func/TT
            258 ps at ``u_status.sts_ready``, 116 pins over
levels      the tile's own report says FAIL
==========  ==================================================================

The figures of the run are given below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup, func SS / TT / FF        -7.7 / +112.9 / +152.2 ps
Hold, func SS / TT / FF         +16.2 / +2.1 / -4.7 ps
Setup, shift SS                 +5,705 ps
Hold, shift SS / TT / FF        +16.2 / +2.1 / -4.7 ps
Clock latency (mean)            701 ps
Clock skew, port skew           107 ps, 57.6 ps
Power                           175.2 mW, of which SRAMs 137.2 mW
IR drop                         2.68%, 18.8 mV
Placed cells, cell area         65,504, 9,246 um2
DRC                             0, beside 76,937 markers of stock rules
==============================  ==================

3. Causes and fixes
===================

The 45 unread inputs are the reserved bits of the muon word ([49:40],
[62:60]) and of the track word ([62:60], [63]), now listed under
``[[allow]]`` with that reason.

The output registers still hung straight on their tap buffer. The farthest
of them, ``sts_ready``, saw a slow clock edge, which failed slew and pulse
width, and the group sat 58 ps ahead of the mean. The output tap now gets
a tree of its own, its delay cells stand ahead of the tap buffer, and it
is aimed 10 ps ahead of the mean of the other leaves.

The worst drop lay on the rails between the last M5 strap and the pin
edges of SRAMs 4 and 5, where the lane registers, R1 and the hold buffers
of the SRAM inputs crowd. The M5 straps of the bands now stand 5.4 um
apart instead of 10.8 um.

The input and tile-pin misses are a few ps. The routed repair now keeps
10 ps of setup margin.

4. Not checked
==============

The partial run tkmu-signoff-3 judged the layout with these changes for
slack, electrical, clocks, structure, power and IR drop only. Levels waits
for the tile's own run to pass on the same RTL.
