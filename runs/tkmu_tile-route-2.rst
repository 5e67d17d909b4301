=====================================================
tkmu_tile-route-2 : port buffers and M2 rails
=====================================================

1. Cause and fix
================

The whole sign-off run tkmu_tile-signoff-1 failed the layout of
tkmu_tile-route-1 on two counts that the flow can mend.

* ``drc`` found 51 markers of V1.S.3 (corner-to-corner spacing of two V1
  cuts without an M2 end-cap), every one on a row rail under an M5 strap,
  at x = 0.252 + 5.4k um. The tile had M1 rails alone, so the stacked via
  from each rail up to the straps landed on a bare M2 pad beside the
  cells' pin vias. The grid now has M2 rails over the M1 rails, as the
  top's bands have, and each rail via sits inside an M2 rail.
* ``electrical`` found 18 ports (``adv``, the four lane valid bits and
  others) that met logic with no buffer. ``buffer_ports`` now runs after
  global placement. A first try put it ahead of the scan stitch, which
  left both ``scan_out`` ports unbuffered, because they are tied low until
  the chains are stitched. The chains are now stitched first.

The hold margin was also raised from 5 to 9 ps, because extraction took
up to 4 ps of hold from the global-route estimate.

2. Results
==========

The flow ran at commit 6508763 by ``make tile-final``. The table compares
the final, extracted figures of both layouts (slack worst over SS and FF,
insertion at the mean of the register clock pins).

=======================  ==================  ==================
Figure                   tkmu_tile-route-1   tkmu_tile-route-2
=======================  ==================  ==================
Worst setup slack        +14.7 ps            +5.6 ps
Worst hold, FF           +2.2 ps             +6.6 ps
Worst hold, SS           +10.2 ps            +27.7 ps
Cells                    13,967              14,395
Cell area                1,967.7 um2         2,000.3 um2
Utilization, placed      67.9%               69.0%
Utilization, final       71.1%               72.3%
Mean insertion, SS       150.0 ps            170.7 ps
Mean insertion, FF       86.1 ps             98.5 ps
Overflow                 0                   0
Router violations        0                   0
=======================  ==================  ==================

Placement added 294 input and 51 output buffers (BUFx3, LVT). The tree
builder, given the new placement, built a tree one level deeper (181 to
187 ps at SS before repair, against 156 to 168 ps). A skew limit of 45 ps
instead of 25 ps let it drop one level in trials on the same placement,
but the final placement still came out deeper, so the insertion delay of
this layout is about 20 ps longer than that of the first.

3. Not checked
==============

DRC was not run between the layouts. The quick sign-off run on the first
try (``--only slack,electrical,clocks``) passed slack and clocks and
showed the two unbuffered scan outputs. The layout was judged by the
whole run tkmu_tile-signoff-2.
