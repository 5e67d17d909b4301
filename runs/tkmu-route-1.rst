=====================================================
tkmu-route-1 : designed clock trunk and first route
=====================================================

1. Run
======

The top of tkmu-place-3 was taken through the new stages ``cts``,
``route``, ``final`` and the hand-off views by ``make top-views`` at
commit 14ee14d, on 6 threads, with the tile's committed views of its
routed layout (``views/tkmu_tile``). Synthesis to placement took 35 s, the
clock stage 17 s, routing with its repair 2.5 min, the final stage 6 s,
the three timing models 9 s and the GDS 15 s.

2. Clock trunk
==============

The clock enters at the west end and a BUFx24 root drives a 270 um trunk
on doubled width and spacing to a centre node. The centre node drives two
half nodes, and each of these four column nodes, one under each pair of
tiles. A column node drives the clock pins of its two tiles and one tap
buffer for the top registers of its column in each band. The output
registers have their own tap from the centre node. The tree builder then
builds trees below the 17 taps and the 77 clock-gate outputs, and the SRAM
clock pins join the nearest leaf net in the south band.

The tree builder balances each tap on its own, and registers behind clock
gates ended three to four cells deeper than the others. A leaf balance
step therefore puts delay cells ahead of early leaf drivers and tile pins
until every leaf reaches the latest one at SS. The trees tried at
placement are compared below, at SS on estimated wires, with the clock
arrival of the top registers other than the output registers in ps. Skew
across the hierarchy counts the same registers, the SRAM clock pins and
the tile registers (tile pin plus the tile's own tree, from its Liberty
tables at the pin's slew).

===============================================  ==========  ==========  =============
Tree                                             Top regs    Skew SS     Skew FF
===============================================  ==========  ==========  =============
RVT trunk, repeaters every 100 um, split to      515 - 836   418 ps      241 ps
each tile, placed tile model without a tree
LVT trunk, no repeater, splits of 2 and 4        428 - 670   397 ps      259 ps
Same, routed tile views                          431 - 615   345 ps      227 ps
Leaf balance, three passes                       572 - 628   70 ps       53 ps
Output registers aimed 25 ps ahead               567 - 617   68 ps       52 ps
===============================================  ==========  ==========  =============

A clock cell costs about 55 ps at SS against some 10 ps for 100 um of M6,
so the trunk keeps few levels. The first leaf balance measured its leaves
from the database, which lags behind the tree builder within a session,
and put up to ten delay cells on leaves that were already late. It now
reads the timer's netlist.

The output registers first took their early tap with no delay, 320 ps
ahead of the mean. The port budgets count from the registers' mean clock
arrival for the minimum output delay too, so repair then put eleven hold
buffers on each output and FF hold still missed by 5 ps. They are now
aimed 25 ps ahead of the mean, inside the sign-off's 34.6 ps bar for port
registers. The 322 ps that the architecture allows from the clock at the
port to data at the pins cannot be met with a mean insertion of 590 ps at
SS.

3. Routing
==========

The first detailed route stopped at pin access, because the abstract
writer bloats every obstruction of the tile 23 nm beyond its outline::

    [ERROR DRT-0073] No access point for u_tile_7/res_word[2] (tkmu_tile).
    1120 pins have none (tkmu_tile/ld_cfg N: 16, ...)

All 70 pins on M3 at the tile's north edge were shut in. The top now
reads a copy of the tile's LEF whose M3 to M6 obstructions stop at the
outline. M1 and M2 keep the bloat, since the tile's rails do reach past
it. The second route ended with 1,314 violations, 1,212 of them on M4 at
the pin edges of the four unmirrored SRAMs::

    violation type: Short
        srcs: net:_10756_ net:VDD
        bbox = (327.3600, 0.4790) - (327.3850, 0.4810) on Layer M4

Their pins lay on M5 tracks, and the M4 overhang of the vias that the
router dropped onto them reached the SRAM's own supply rails 48 nm inside
its edge. These SRAMs now sit 16 nm west, which puts their pins between
M5 tracks as in the mirrored ones, and the third route was clean.

Global routing ended with no overflow and used 12.7% of the tracks, at
most 27.7% on M4. The table below counts, at the middle of each channel
between tiles, the routed nets whose horizontal wires cross a band
(``reports/band_cuts.txt``), for the cuts with the most nets.

======  ===========  ===========  ===========  ===========  ======
Band    Cut (um)     M2           M4           M6           Nets
======  ===========  ===========  ===========  ===========  ======
north   172.89       182 / 540    257 / 404    164 / 303    601
north   436.70       153 / 540    283 / 404    126 / 303    555
south   238.84       173 / 1200   296 / 900    179 / 675    647
======  ===========  ===========  ===========  ===========  ======

The north band carries at most 601 nets across a cut on 1,247 horizontal
tracks, against the plan's estimate of about 380 wires of lists and buses,
because repair buffers, scan and clock nets cross it too.

4. Results
==========

The figures of the stages are given below. Setup and hold are the worst
of the functional mode, and the final column is from the extracted
layout.

=========================  ============  ============  ============
Figure                     cts           route         final
=========================  ============  ============  ============
Setup, SS                  +7.1 ps       -20.9 ps      -0.2 ps
TNS                        0             -318 ps       -0.2 ps
Hold, worst of SS and FF   +12.4 ps      +9.3 ps       +0.5 ps
Cells                      47,294        51,843        51,843
Cell area                  7,162 um2     7,856 um2     7,856 um2
Mean insertion, SS                                     591 ps
Mean insertion, FF                                     392 ps
Skew across the hierarchy                              70 ps SS, 48 ps FF
Overflow                                  0
Router violations                         0
=========================  ============  ============  ============

The route column is on global-route estimates after the routed repair,
which the layout tool's hook adds. The leaf balance added 2,394 delay
cells, and ``scan_en`` reaches its loads through 678 buffers, at most 75
on one net.

5. Not checked
==============

The flow timed only the functional mode, whose constraints cut the scan
data pins, so hold on the chains was never repaired. The sign-off run
tkmu-signoff-1 found it, and tkmu-route-2 repairs both modes.
