=====================================================================
tkmu-route-16 : the layout of release 1.2
=====================================================================

1. Run
======

``make top-final`` on the make files' four threads at commit 5ea456b (RTL
c73d7ea), with the tile views of tkmu_tile-signoff-9 and the flow's
calibrated extraction. It is the layout of tkmu-route-15 with two changes,
made after that layout failed its sign-off (tkmu-signoff-16). The trunk is
back on the double-width rule of release 1.1, which both extractions read
alike, on M6 and M7 and without the repeater, and the lockup latches that
a tile's chains launch share the delay cells of the tile's pin. A first
clean build of this layout at 6314943 failed the sign-off's hold at FF by
5.2 ps on 35 input paths, which the flow had put at +2.8 ps or more. With
both corners loaded, the flow takes the port reference register that lies
nearest the mean at both corners, while the sign-off's FF run takes the
one nearest the FF mean. The ECO stage at 5ea456b therefore gives every
input path under 8 ps of hold at FF about 7 ps more: 290 delay cells one
size up, and 131 new ones where the register had none. The clean rebuild
of release 1.2 makes this layout (release-1.2).

2. Results
==========

The figures of release 1.1 (tkmu-route-14 read with the kit's rules, and
its mean again with the calibrated rules of extraction-1) and of this run
are given below, from the flow's final timing at SS unless marked, midway
between early and late arrival for the clock.

=========================================  ==================  ==================
Figure                                     release 1.1         tkmu-route-16
=========================================  ==================  ==================
hold cells                                 9,179               1,889
clock delay cells                          413 (+6 ECO)        861
hold and delay cells                       9,598               2,750
lockup latches                             934                 141
placed cells, no fill or taps              54,148              45,562
top registers                              481.4 to 586.8      527.9 to 587.8
top registers, earliest to latest          105.4               59.9
top registers' mean                        513.6 (542.1)       547.9
tile registers' mean                       529.8               541.6
skew across the hierarchy, SS / FF         105.4 / 86.6        74.2 / 62.4
setup, function, SS (flip-flops) / FF      +12.1 / +132.0      +21.5 / +180.3
hold, function, SS / FF                    +37.4 / +7.7        +25.6 / +5.1
hold, shift, SS / FF                       +31.2 / +3.6        +25.6 / +3.4
=========================================  ==================  ==================

Flat timing of both levels on the layout of 6314943 (flat-timing-9) gives
R2 to R3 +19.7 ps and adv +174.2 ps at SS, all paths +12.5 ps setup at SS
and +3.5 ps hold at FF, and 71.2 and 60.2 ps of skew across the hierarchy
at SS and FF. The ECO stage's input cells change none of these clocks.

The hold cells by class and by the scene that calls for them
(``make top-hold-cells``) are given below. Of the 1,889, 1,812 are the
kit's delay cells (``HB1xp67`` to ``HB4xp67``).

==================  ===========  =======  =======  =======  ========  ========  =======
Class               release 1.1  now      func SS  func FF  shift SS  shift FF  padding
==================  ===========  =======  =======  =======  ========  ========  =======
sector inputs       2,748        887      858      27       0         0         2
sector lanes        2,033        604      0        595      0         0         9
sort chain          1,368        69       0        19       0         0         50
FIFO scan           707          8        0        0        0         8         0
muon inputs         336          111      101      10       0         0         0
merge and output    831          144      0        71       0         0         73
other scan          340          18       0        0        3         6         9
other               816          48       0        11       0         0         37
total               9,179        1,889    959      733      3         14        180
==================  ===========  =======  =======  =======  ========  ========  =======

3. Targets
==========

The hold and delay cells (2,750 against at most 3,000) and the skew across
the hierarchy (74.2 and 62.4 ps against at most 80) meet their targets.
Two do not.

- The top's registers lie 59.9 ps apart at SS, against 50. The routed
  balance lands every leaf within about 14 ps of its target of 548.5 ps,
  and the latest leaves lie above it. The latest, at 587.8 ps, are the far
  leaves of ``u_merge.u_compare_gate``, whose 170 registers spread over
  322 um behind one gate driver (tkmu-signoff-16).
- The tiles' registers sit at 541.6 ps at SS, against 480. The trunk
  reaches the column nodes at about 385 ps, of which the root's 326 um of
  wire to the centre node is 106 ps, and a top leaf lies three or four
  cells behind its column node. The balance delays the tiles to the top's
  leaves. Three changes were tried: the trunk on wide M6 and M7 wire
  without its repeater (tkmu-route-15), which the sign-off reads as thin
  wire (tkmu-signoff-16); the tile's tree two cells shorter, 42 ps less
  (tkmu_tile-clock-1); and the balance's target moved from the latest tile
  to the arrival of three quarters of the top's leaves (tkmu-route-15).
  With the calibrated extraction, release 1.1 read 542.1 ps for its top
  registers, so the insertion is about that of release 1.1. A trial with a
  repeater halfway on the root's wire (``max_span`` 300 um, otherwise this
  commit) put the centre node 23 ps later (162.0 against 139.4 ps) and
  the tiles' registers at 558.0 ps, so the repeater stays out. A shorter
  path from the column nodes to the top's leaves was not tried.

4. Not checked
==============

The layout's sign-off is that of release 1.2 (tkmu-signoff-17). The hold
margins fell, as the hold cells that padded ends which met hold are gone:
function hold at SS from +37.4 to +25.6 ps and at FF from +7.7 to +5.1 ps
in the flow's timing.
