==========================================================
tkmu-route-2 : both modes repaired, names and port buffers
==========================================================

1. Run
======

The faults that tkmu-signoff-1 found were mended in the flow, and the top
was built again from synthesis to its views by ``make top-views`` at
commit 4e3da90, on 6 threads. Synthesis to placement took 23 s, the clock
stage 67 s, routing with its repair 3.4 min, the final stage 10 s and the
GDS 25 s.

2. Changes
==========

The changes since tkmu-route-1 are listed below with the fault that each
answers.

=====================================================  ==========================================
Change                                                 Fault in tkmu-signoff-1
=====================================================  ==========================================
trunk and tap nets named ``clock_branch_*``,           netlist reader refused nets named as
``clock_tap_*``                                        their cells; 28 nets without parasitics
clock, route and final stages time the shift mode      hold on the scan chains never repaired,
as scenes of the same session                          -80 ps at SS
``buffer_ports`` at placement                          9 ports without a buffer
BUFx12f delay cells where they drive register groups   clock slew 133 ps at TT
5 ps setup margin in the routed repair                 output setup -2.0 ps at SS
=====================================================  ==========================================

Hold repair of both modes added 10,123 buffers at the clock stage, where
tkmu-route-1 had needed few. The new misses are those of the scan inputs,
up to 80 ps in tkmu-signoff-1.

3. Results
==========

The figures of the extracted layout are given below, from the flow's own
extraction.

==========================  ============  ============
Figure                      SS            FF
==========================  ============  ============
Setup, function             -0.4 ps       +132.9 ps
Hold, function              +29.6 ps      +6.0 ps
Hold, shift                 +23.1 ps      +5.5 ps
Mean top register arrival   676 ps        440 ps
Skew across the hierarchy   69 ps         44 ps
Same, output registers in   93 ps         68 ps
==========================  ============  ============

The layout has 65,504 cells of 9,246 um2, global routing ended with no
overflow at 13.1% of the tracks, and detailed routing with no violation.
The leaf balance added 4,364 delay cells, against 2,394 in tkmu-route-1,
because the latest leaf of this netlist was 716 ps at SS.

4. Not checked
==============

The output registers hung straight on their tap buffer, 75 of them over
150 um of the north band, and ``sts_ready`` missed setup by 104 ps at the
clock stage before the routed repair took it back. tkmu-signoff-2 judged
this layout.
