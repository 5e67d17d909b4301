=====================================================
tkmu-route-3 : output tree, denser M5 straps
=====================================================

1. Run
======

The faults of tkmu-signoff-2 were answered in the flow, and the top was
built again by ``make top-views top-bands top-picture`` at commit 6e9f3ad,
on 6 threads. Synthesis to placement took 25 s, the clock stage 38 s,
routing with its repair 1.8 min, the final stage 9 s and the GDS 21 s.

2. Changes
==========

The changes since tkmu-route-2 are listed below.

=====================================================  ==========================================
Change                                                 Fault in tkmu-signoff-2
=====================================================  ==========================================
tree below the output tap, delay cells ahead of it,    slew 258 ps and pulse width at
aimed 10 ps ahead of the mean leaf                     ``sts_ready``; port skew 57.6 ps
delay cells marked dont_touch                          repair took delay cells out again
M5 straps of the bands at 5.4 um instead of 10.8 um    IR drop 2.68% beside SRAMs 4 and 5
reserved lane bits under ``[[allow]]``                 45 unread inputs
routed repair with 10 ps of setup margin               input setup -7.7 ps
=====================================================  ==========================================

3. Results
==========

The figures of the extracted layout, from the flow's own extraction, are
given below.

==========================  ============  ============
Figure                      SS            FF
==========================  ============  ============
Setup, function             -18.3 ps      +162.9 ps
Hold, function              +35.7 ps      +10.8 ps
Hold, shift                 +31.3 ps      +6.5 ps
Mean top register arrival   636 ps        412 ps
Output registers            605 ps        388 ps
Skew across the hierarchy   69 ps         44 ps
Same, output registers in   78 ps         58 ps
==========================  ============  ============

The layout has 65,250 cells of 9,030 um2. Global routing ended with no
overflow at 13.5% of the tracks, and detailed routing with no violation.
The north band carries at most 552 nets across a channel cut.

The worst setup paths run from the sector inputs to their pin registers,
which take 280 ps of the period before the die. The budget counts from a
reference register near the mean arrival, timed late, while the capturing
register is timed early, so some 80 ps of the 5% derate on a 640 ps clock
path and six hold buffers, which the minimum input delay of 0 asks for at
FF, come out of the remaining 392 ps::

     676.1   g_sector[0].u_lane.held_fields[27]/CLK   (reference, late)
     956.1 v input external delay                    (sec6_data[56])
    1268.4   data arrival time, after hold21357 ... hold44829
    1290.8   g_sector[6].u_lane.pin_data[56]/CLK      (capture, early)
    1250.2   data required time
     -18.3   slack (VIOLATED)

The output registers came 32 ps ahead of the mean at SS rather than the
10 ps aimed at, because the aim is the unweighted mean of the leaves.

4. Not checked
==============

This layout was judged by the partial run tkmu-signoff-3, not by DRC, LVS
or the function checks.
