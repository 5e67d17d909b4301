=====================================================================
spares-1 : spare cell groups in both levels
=====================================================================

1. Runs
=======

The spare plan of the specification (section 9.6) was put into both
levels' flows and each level was rebuilt from placement, on the make
files' thread counts, in one build folder per trial. The runs below decided
the flow of release 1.3. Each top run read the tile views of the tile run
before it.

=================  ==========  ==================================================
Run                Level       Change
=================  ==========  ==================================================
tkmu_tile-route-3  tile        spare groups, 18 sites at a reach of 13 um
tkmu-route-17      top         spare groups, 85 and then 82 sites at 18 um
tkmu-route-18      top         trunk spacing three times, spare flops on ungated
                               leaves, tiles aimed with their earliest register
tkmu-route-19      top         one repeater on the root wire; routed repair and
                               ECO stage one corner a session (input-hold-1)
tkmu-route-20      top         routed repair to 20 ps of setup at SS
=================  ==========  ==================================================

The sign-off command judged tkmu-route-18 with ``--only timing``
(tkmu-signoff-18), tkmu-route-19 and its tile with ``--only
slack,electrical,parasitics,clocks`` (tkmu-signoff-19,
tkmu_tile-signoff-12) and tkmu-route-20 with ``--only slack``
(tkmu-signoff-20). ``make spare-check`` read every final layout.

2. Faults found and fixed
=========================

The first tile built with spares had every spare clock pin open. The
insertion connected only pins of the signal type, and ``make spare-check``
failed all 34 flops and 5 clock gates (review row SP6). The same fault
stopped the top's tree stage at its chain ordering.

Spare flops held from the end of the tree stage stopped the routed leaf
balance, which must put a delay cell ahead of a leaf that holds one::

    [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before
    loads for net clknet_0_clock_tap_north_0: spare_north_000_flop0 is under
    dont_touch

The flops are now held only while repair sizes cells, and free while the
tree, the balance and hold repair work (SP7). Free throughout, repair had
grown 17 of them for their scan hops at placement and left 5 grown.

On tkmu-route-17 the spare check found 37 of 172 spare flops on clock nets
that clocked only spares, because before the tree the nearest register's
clock is the clock port itself, and 4 of 86 sites over the tile row, taken
from the global placement. The top's spare flops now stay off the clock
until the tree is built and then join their register's leaf, and the sites
are taken from legal register places.

The trial also put every tile pin about 30 ps later. Half of the root
wire's capacitance is coupling, and the neighbours that the spare groups
brought made it 12% heavier (53.5 to 59.9 fF), which put the centre node
21 ps later. The skew across the hierarchy rose to 82.1 ps at SS against
80, set by the far leaves of the north band's clock gates, where spare
flops had joined gated leaves.

tkmu-route-18 gave the trunk three times the spacing, put each spare flop
on the leaf of the nearest register without a clock gate and aimed each
tile with its earliest register instead of the middle of its tree. The
skew across the hierarchy fell to 73.8 ps at SS and 69.6 ps at FF. Its
sign-off run then failed two checks::

    fail slew/func/SS: 1 pins over; worst clock_node_0_0/A 0.3333 ns (at most 0.32)
    fail SS: 267 of 48552 loaded nets have no or partial parasitics (unrouted or
         open?): spare_north_000_tie0, spare_north_000_tie1, ...

Every spare tie net carried the name of its tie cell, so the sign-off's
SPEF reader took the net's internal nodes for pins of that cell (SP8). Tie
nets now end in ``_net``. The slew at the centre node was 315 ps in
release 1.2's sign-off (limit 320 ps), and the flow read 300 ps on
tkmu-route-18, so the root wire is now cut in two by a repeater, which
brought the slew there to 114 ps in the flow (tkmu-route-19).

tkmu-route-19 passed the sign-off's slack, electrical, parasitics and
clock checks, with setup at SS of +8.9 ps against release 1.2's +14.2 ps.
The routed repair stopped at its 10 ps target, and the flow read that path
2 to 7 ps above the sign-off. tkmu-route-20 repairs to 20 ps.

3. Results
==========

The spare check's census of the last runs is given below (found and
planned agree for every kind and band).

=================  ======  =========  ===========  ========  ==========================
Level              Groups  Cells      Area (um2)   Share     Worst register distance
=================  ======  =========  ===========  ========  ==========================
tile               18      316        39.1         1.90%     13.95 um (reach 15 um)
top, south band    45      787
top, north band    38      666
top                83      1,453      179.5        2.34%     19.77 um (reach 20 um)
=================  ======  =========  ===========  ========  ==========================

No top register lies west of the first tile, so the west band has no
group. The tile's placed utilization is 68.8% without the spares and 70.2%
with them, against the 68% that set its outline (``make floorplan-check``).

The flow's clock figures at SS (midway between early and late arrival)
are given below against release 1.2 (tkmu-route-16).

============================================  ==============  ==============  ==============  ==============
Figure                                        tkmu-route-16   tkmu-route-17   tkmu-route-18   tkmu-route-19
============================================  ==============  ==============  ==============  ==============
tile pins, mean                               427.9           457.5           437.6           439.4
tile registers, mean                          541.6           571.8           554.3           553.9
top registers, earliest to latest             527.9 to 587.8  556.2 to 627.3  526.0 to 599.7  529.0 to 567.1
skew across the hierarchy, SS / FF            74.2 / 62.4     82.1 / 69.1     73.8 / 69.6     61.5 / 55.6
============================================  ==============  ==============  ==============  ==============

The spread of the top's registers fell to 38.1 ps on tkmu-route-19, within
its 50 ps target, which release 1.2 missed. The tiles' registers end
12.3 ps later than in release 1.2, further from the 480 ps target, because
each tile is now aimed with its earliest register.
