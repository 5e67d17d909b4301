=================================================
tkmu_tile-route-1 : first clock tree and route
=================================================

1. Run
======

The tile of tkmu_tile-place-2 was taken through the new stages ``cts``,
``route`` and ``final`` by ``make tile-final`` at commit 3327b6f, on 6
threads. The clock tree was built from the ``clk`` pin at the centre of
the south edge, the constraints were read again behind the tree, and
setup and hold were repaired at SS and FF in one session with 5 ps of
margin each. The rows were filled with filler and decap cells after
global routing and before the detailed route. The whole flow from
synthesis took about 35 s.

2. Clock tree
=============

The first tree, of RVT buffers with a slew aim of 50 ps, had 7 levels
and 240.7 to 247.3 ps of insertion at SS. The top balances its
registers to this delay, so four trees were compared on the placement.
The figures below are the tree builder's own, at SS, before repair.

=====================================  ===============  =======  =======
Buffers, slew aim                      Insertion (ps)   Skew     Buffers
=====================================  ===============  =======  =======
RVT, 50 ps                             240.7 - 247.3    6.6      110
LVT, 50 ps                             179.7 - 187.2    7.5      67
LVT, 70 ps                             161.6 - 171.8    10.2     58
LVT with BUFx16f root, 70 ps (kept)    155.7 - 168.0    12.3     57
=====================================  ===============  =======  =======

A slew aim of 70 ps at SS gave at most 63.5 ps at SS, and sign-off later
measured the clock-pin slew at TT within its 60 ps limit. About 110 ps
of the insertion lies ahead of the ten clock gates of the RTL, which the
builder balances against the free branches (CTS-0927).

3. Results
==========

The stages gave the figures below. Slack is the worst over SS and FF,
the clock figures are at SS, and the final column is from the extracted
layout.

======================  ============  ============  ============
Figure                  cts           route         final
======================  ============  ============  ============
Worst setup slack       +14.8 ps      +11.3 ps      +14.7 ps
TNS                     0             0             0
Worst hold (FF)         +5.6 ps       +5.9 ps       +2.2 ps
Cells                   13,898        13,967        13,967
Utilization             70.7%         71.1%         71.1%
Mean insertion, SS      156.3 ps      161.3 ps      150.0 ps
Mean insertion, FF      89.5 ps       92.2 ps       86.1 ps
Overflow                            0
Router violations                   0
======================  ============  ============  ============

Hold repair added 940 buffers, most on the scan paths from QN to SI at
FF, because ``scan_en`` is left free during repair. Global routing used
at most 31.7% of any layer and the detailed route was clean after six
iterations. The shift mode met setup with 6.6 ns to spare and had the
same worst hold as the functional mode, on the ``grp_pass`` input.

4. Not checked
==============

Extraction moved the worst FF hold from +5.9 ps to +2.2 ps, on input
ports whose hold counts from a minimum delay of 0. The layout was judged
by the whole sign-off run tkmu_tile-signoff-1.
