=====================================================================
clock-rule-1 : the top's trunk routed to its rule
=====================================================================

1. Fault
========

The layout of release 1.4 (tkmu-route-23) put the whole clock tree of the
top about 60 ps later than release 1.3, and missed three clock budgets of
the specification, section 8.1. The trunk's routing looked unchanged, but
its wires carried more coupling. Release 1.4's top was built again from
2e1e7d2 for this run, and its ``final.def`` came out as in release 1.4
(70b645f8f39f).

The trunk's nets carry the rule ``clock_trunk``, given in ``clock.tcl`` as
twice the width and three times the spacing. The DEF showed every segment
of every trunk net as ``TAPER``, that is, routed to the default rule::

    - clock_trunk_0 ( clock_root Y ) ( clock_repeater_1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M4 TAPER ( 160353 40572 ) RECT ( 8 -12 40 12 )
      ...
      NEW M6 TAPER ( 46928 38160 ) ( 160336 * )

The kit's width table on M6 and M7 allows 0.032, 0.16, 0.288 um and
wider, and twice the width is 0.064 um, which the router cannot draw. It
then tapered every segment, its spacing with it, and gave no message. A
signal net ran on the next track for 23 um beside the root wire
(``net6551``, 32 nm away). The tree builder's own rule on the register
trees keeps the default width, and the router kept it on 5,213 of its
9,326 segments.

The same held in the layout of release 1.3, built again from dd617cf,
whose root wire carried 15.7 fF of coupling against 26.0 fF in release
1.4. Which signal wires happen to lie beside the trunk therefore set its
delay, which is why the trunk read 10 to 60 ps apart between layouts
(spares-1, release-1.4). The route stage's clock report estimates the
wires from the global route and the rule, and read the top's registers
145.5 ps earlier than the final extraction of release 1.4 did.

2. Fix
======

- The rule keeps the default width and three times the spacing
  (``create_ndr -name clock_trunk -spacing *3``), so a neighbour on M6 or
  M7 lies at least 96 nm away, one free track (2bc1d9f).
- The route check now reads the top's ``final.def`` and fails on a trunk
  net without the rule or with a tapered run of 5 um or more (24a85fc).
  On the layout of release 1.4 it fails on all 13 trunk nets, for
  example::

      FAIL  tkmu       trunk net clock_trunk_0: 0.0 um on rule clock_trunk, 154.2 um tapered

  On tkmu-route-24 it passes::

      pass  tkmu       13 trunk nets on rule clock_trunk, 2716.1 um, none tapered

  Its test damages a copy of the trunk's nets both ways and sees both
  fail.

3. First build
==============

The first build with the rule kept (tkmu-route-24, commit 2bc1d9f with the
route check of 24a85fc, ``final.def`` 4df92c7b2b12) is compared with the
layout of release 1.4 below, both in the flow's final timing.

============================================  ===============  ===============
Figure                                        Release 1.4      tkmu-route-24
============================================  ===============  ===============
root wire, all and coupling (fF)              39.3, 26.0       24.2, 6.8
centre node's net, all and coupling (fF)      85.7, 48.4       61.0, 17.9
arrival at the repeater (ps)                  81.3             64.3
arrival at the centre node (ps)               179.2            139.4
arrival at the half-strip node (ps)           290.4            224.9
arrival at the column node (ps)               388.6            301.8
column node's loads (ps)                      451.4            360.0
top registers at SS, mean (ps)                605.1            514.0
top registers at SS, earliest to latest (ps)  586.4 to 670.1   497.3 to 569.6
tile registers at SS, mean (ps)               612.1            524.1
output registers at SS, from the mean (ps)    +0.5             +29.2
skew across the hierarchy, SS and FF (ps)     86.8, 89.5       77.5, 72.2
route stage's report less the final, SS (ps)  -145.5           -15.6
hold and delay cells at the top               2,049 + 963      1,929 + 832
setup and hold at SS, flow (ps)               +10.0, +9.1      +8.5, +8.8
hold at FF, flow (ps)                         +6.5             +8.2
============================================  ===============  ===============

The arrivals are those of ``make top-clock-paths`` towards ``u_tile_0``.
The tile passed its sign-off (tkmu_tile-signoff-18, 28 passed) with the
layout of release 1.3. The top's (tkmu-signoff-25) failed one check::

    FAIL  clocks       8 of 10 items passed, 1116 s
            fail slew/func/TT: 66.614 ps (at most 60), spare_north_002_flop0/CLK; 9 of 10255 pins over

The flop lies at the west end of a north-band leaf on which the 15
registers of column 1 had taken the spare flops of 86.5 um of the band.
The same run passed the port skew at SS by 1.2 ps::

    port_skew/func/SS/clk: 0.033458 ns (at most 0.03465), u_output.out_data[0]$_DFF_P_/CLK at 0.5447, mean 0.5112

The output registers were aimed 35 ps behind the mean on the placed
estimate, an aim that had put them at the mean while the trunk was
tapered. Every own check of that ``make signoff`` passed.

4. Second fix and release build
===============================

- After the spare flops join their leaves, a leaf whose sinks run more
  than 50 um along the strip is cut, and each further part gets a copy of
  the leaf's driver at its centre, fed from the same net.
- The output registers are aimed 5 ps behind the mean (008831d).

A trial build of the cut alone, with the old aim, put the output registers
31.2 ps behind the mean and the compare gate's leaf at 579.1 ps, with a
skew of 87.0 ps at SS. It was not signed off.

The ``make signoff`` of 008831d (tkmu-route-25, ``final.def`` 3b009b6bfa69)
gave SIGNOFF PASS on the tile (tkmu_tile-signoff-19) and on the top
(tkmu-signoff-26), with a clock slew of 27.3 ps at TT and a port skew of
17.8 ps at SS. Its spare check failed::

    FAIL  spare_north_035_flop0/CLK is on net clock_split_3_net, which clocks no functional register

The cut of a 62.0 um north-band leaf had left four spare flops of groups
north_035 and north_036 on a leaf of their own, and a spare flop must share
its leaf with functional registers (specification, section 9.6). A part
of spare flops alone now joins the part beside it (bd3e967), and two
leaves, of 86.5 and 62.7 um, are cut.

The layout of bd3e967 (tkmu-route-26, ``final.def`` 4e0b98608a26) is that of
release 1.5. Its flow figures, and those of tkmu-route-25, are given
below.

============================================  ===============  ===============
Figure                                        tkmu-route-25    tkmu-route-26
============================================  ===============  ===============
root wire, all and coupling (fF)              23.4, 8.0        24.5, 5.7
column node's loads (ps)                      364.5            369.1
top registers at SS, mean (ps)                524.7            520.5
top registers at SS, earliest to latest (ps)  504.6 to 581.6   504.8 to 576.4
tile registers at SS, mean (ps)               534.2            530.5
output registers at SS, from the mean (ps)    +3.1             +1.4
skew across the hierarchy, SS and FF (ps)     79.2, 73.6       77.6, 73.6
route stage's report less the final, SS (ps)  -19.1            -17.9
hold and delay cells at the top               2,050 + 896      see release-1.5
setup and hold at SS, flow (ps)               +22.8, +14.0     +11.2, +17.9
hold at FF, flow (ps)                         +7.5             +8.2
============================================  ===============  ===============

The top's registers meet the mean of 550 ps, and the tiles and top
together the skew of 80 ps. The latest registers are still those of the
merge's compare gate (``u_merge.west_held``), 55.9 ps behind the mean in
tkmu-route-26. That gate's 170 registers spread over 322 um, and it feeds
them through a ``BUFx24`` and 250 um of wire. Its enable had 38.4 ps of
setup slack in tkmu-route-24, so the gate cannot take an earlier clock.
The spread of 71.6 ps misses both the target of 50 ps and the budget of
60 ps of the specification, section 8.1, and the tiles' mean of 530.5 ps
misses the target of 480 ps. The sign-off of this layout is recorded in
release-1.5.

5. Not checked
==============

A wider spacing than three times, a rule of its own for the gated nets,
and copies of the compare gate closer to its registers were not tried.
The trial build of the cut alone was not signed off.
