======================================================
tkmu-signoff-3 : partial sign-off of the third route
======================================================

1. Run
======

The layout of tkmu-route-3 was judged at commit 6e9f3ad by ``signoff run
signoff/tkmu.toml --only slack,electrical,clocks,structure,power,ir --out
build/signoff/tkmu_3 -j 8``, in both modes at SS, TT and FF. The run took
14 min. A separate ``--only levels`` run found the tile's own report
passing on the same GDS and RTL. The verdict was SIGNOFF FAIL, on slack,
clocks and ir.

2. Results
==========

The figures are given below beside those of tkmu-signoff-2.

==============================  =====================  =====================
Figure                          tkmu-signoff-2         tkmu-signoff-3
==============================  =====================  =====================
Setup, func SS                  -7.7 ps (20 ends)      -34.6 ps (514 ends)
Hold, func and shift FF         -4.7 ps                +9.6 / +4.1 ps
Pulse width                     -10.6 ps               met
Port skew, SS                   57.6 ps                41.3 ps
Clock slew at TT                258 ps                 85.8 ps
IR drop VDD / VSS               2.57% / 2.68%          under 2.0% / 2.13%
Unread inputs                   45                     listed, passed
Power                           175.2 mW               173.8 mW
Clock latency, skew             701 ps, 107 ps         659 ps, 85 ps
==============================  =====================  =====================

The remaining items are::

    fail setup/func/SS: -0.034572 ns, sec0_data[55] to g_sector[0].u_lane.pin_data[55]; 514 of 14808 endpoints miss
    fail port_skew/func/SS/clk: 0.041258 ns (at most 0.03465), u_output.out_data[0] at 0.6174, mean 0.6587
    fail slew/func/TT: 85.771 ps (at most 60), u_reset.tile_rst_n[6]; 45 of 9936 pins over
    fail drop/VSS: 2.1289 % (at most 2), 14.9 mV at rebuffer10233 (390.987, 0)

3. Causes
=========

Every missed setup path starts at a sector input. The 280 ps budget counts
from a reference register near the mean arrival, timed late, while the
capturing register is timed early, so the 5% derate on some 640 ps of
clock path costs about 80 ps. The minimum input delay of 0 then asks for
hold buffers at FF, which cost more still at SS. The clock latency comes
from the leaf balance, which brings every leaf to the latest one. A lower
latency, or input registers clocked ahead of the others, would answer it.

The output registers are aimed 10 ps ahead of the unweighted mean of the
leaves, which lies below the registers' mean, so they sit 41 ps ahead.
The denser M5 straps took VDD under its limit, and VSS remains 0.13%
over at the south edge beside SRAM 5.

4. Not checked
==============

DRC, LVS, routing, the function checks and equivalence were not run on
this layout. They passed on the layout of tkmu-route-2 in tkmu-signoff-2.
The record check would compare against the figures of tkmu-signoff-2.
