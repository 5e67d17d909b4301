=====================================================================
input-hold-1 : input hold at FF against the sign-off
=====================================================================

1. Run
======

The build of commit 12c740b is the layout of release 1.2: its ``final.def``
files equal those of the release (SHA-256 0c492d1db54a for the tile,
49b4934d3923 for the top). The same build folder then took each of the
commits below with ``make tile-gds top-gds`` on the make files' thread
counts. Every stage up to the clock tree wrote the same DEF as the
release.

=========  ==========================================================
Commit     Change
=========  ==========================================================
df43721    routed repair and ECO stage one corner a session, the
           ECO stage's input hold step of release 1.2 taken out
5731084    ECO stage gives input paths 9 ps more hold at FF
bec3a13    routed repair at SS without the design repair
=========  ==========================================================

On each top the runs were ``signoff run signoff/tkmu.toml --only slack``
(``--only slack,electrical`` at bec3a13), ``make top-hold-cells`` and the
flow's own reports. The tile of 7422d1c had ``signoff run
signoff/tkmu_tile.toml --only slack`` and ``make tile-hold-cells``.

2. Cause
========

The constraints take the port reference register that lies nearest the
mean clock arrival at every corner timed when they are read. With both
corners loaded the flow took one register for SS and FF, and the
sign-off, which times one corner a session, took another at FF. On the
layout of release 1.2 this moved the flow's worst input hold at FF by
0.3 ps only, as given below.

======================================  ==========================================  =========
Reading of input hold at FF             Reference register                          Worst
======================================  ==========================================  =========
flow, SS and FF in one session          ``g_chain[11].u_stage.keys[6]``             +6.25 ps
flow, FF alone                          ``g_chain[10].u_stage.list_out[17]``        +6.54 ps
sign-off                                ``g_sector[2].u_lane.event_fields[49]``     +0.66 ps
======================================  ==========================================  =========

The gap lies in the clock. The same layout, read at FF in one session
with the flow's SPEF and then with the sign-off's, gives the clock
arrivals below (midway between early and late). The west branch of
``clock_branch_0_0``, from the centre node to ``clock_node_1_0``, reads
5.2 ps slower in the sign-off's extraction, and the lane taps of columns
2 and 3 add up to 3 ps more. The port reference stays near the mean,
which moves by 0.9 ps, so the input registers of the west half lose that
much hold.

==========================  =======================================
Sinks                       Sign-off less flow, at FF (mean, range)
==========================  =======================================
``clock_node_1_0/A``        +6.8 ps
``clock_node_1_8/A``        +0.8 ps
``g_sector[0..3]``          +5.6 to +8.8 ps (up to +9.0)
``u_collect``               +8.8 ps
tiles 0 to 7                +4.9 to +9.8 ps
``g_sector[4..7]``          -0.1 to +0.4 ps
``u_merge``, ``u_output``   -6.5 and -4.3 ps
all sinks                   +0.9 ps (standard deviation 4.5)
==========================  =======================================

At SS the offsets are alike (``g_sector[3]`` +10.7 ps, ``u_merge``
-6.5 ps). They also explain the 7.4 ps by which the flow read setup at SS
above the sign-off on ``u_collect.bank_tag[1]`` to
``u_fifo.head_entry[12]`` (release-1.2). The worst input of release 1.2 at
FF in the flow's extraction and in the sign-off's::

    flow      2.63  411.54 ^ g_sector[1].u_lane.pin_data[57]$_DFF_P_/CLK
                             9.27   slack (MET)
    sign-off  2.64  420.49 ^ g_sector[1].u_lane.pin_data[57]$_DFF_P_/CLK
                            -1.49   slack (VIOLATED)

The second line is the flow's timer on the sign-off's SPEF. The sign-off
itself read +0.66 ps on this path.

3. Fix
======

The routed repair and the ECO stage now read the constraints with one
corner alone in each session, as the sign-off does. The routed repair runs
at FF, with the SS scenes added after the constraints, and then at SS
alone, which keeps the hold and delay cells as they are. The ECO stage
works in rounds at SS, FF and SS, and reads each of the four scenes in a
session of its own before and after. The input hold step of release 1.2,
which made every delay cell of an input path under 8 ps of hold at FF one
size larger or added one, is gone.

On its own (df43721) this failed the sign-off at FF, by 2.1 ps in
``func`` and 2.6 ps in ``shift``, on 16 inputs of sectors 1 to 3 and on
``scan_in[0]`` into ``u_tile_0``. Against the sign-off, the flow read the
549 input ends at FF up to 11.6 ps too well (sectors 0 to 3 +3.6 to
+11.6 ps, sectors 4 to 7 -3.4 to +1.2 ps). The ECO stage's FF round
therefore gives the clock pins at the ends of input paths 9 ps more hold
uncertainty than the constraints' 8 ps, so that hold repair brings those
paths to 12 ps (5731084).

The routed repair at SS alone counted 13,401 pins over the layout tool's
own slew and capacitance targets, where the session at FF had left 5,196,
and added 901 buffers for them. It now leaves that repair to the session
at FF (bec3a13), and the sign-off's electrical check passes without them.

4. Results
==========

The sign-off's slack figures, the flow's ECO report and the hold cell
census are given below. Release 1.2's flow figures come from one session
with both corners, the others from one scene a session.

==========================================  ==============  ==============  ==============  ==============
Figure                                      release 1.2     df43721         5731084         bec3a13
==========================================  ==============  ==============  ==============  ==============
sign-off setup, ``func`` SS / FF (ps)       +14.2 / +201.8  +10.4 / +199.5  +10.4 / +197.0  +10.4 / +196.9
sign-off setup, ``shift`` SS / FF (ns)      3.94 / 4.43     3.68 / 4.34     3.68 / 4.34     3.90 / 4.42
sign-off hold, ``func`` SS / FF (ps)        +23.8 / +0.7    +22.3 / -2.1    +26.3 / +2.6    +26.1 / +3.3
sign-off hold, ``shift`` SS / FF (ps)       +23.8 / +0.7    +22.3 / -2.6    +26.3 / +2.6    +26.1 / +3.3
sign-off input hold at FF, worst (ps)       +0.7            -2.6            +2.6            +3.3
input ends at FF under 0 / 3 ps, ``func``   0 / 3           8 / 41          0 / 3           0 / 0
flow input hold at FF after the ECO (ps)    +6.3            +4.1            +13.2           +11.9
flow hold after the ECO, SS / FF (ps)       +25.6 / +5.2    +26.5 / +3.2    +29.2 / +4.5    +26.3 / +3.2
flow setup at SS after the ECO (ps)         +21.5           +10.8           +10.8           +12.2
ECO stage, cells added / resized            133 / 290       2 / 0           97 / 256        95 / 257
hold cells (census)                         1,889           1,875           1,970           1,968
clock delay cells                           861             861             861             861
kit delay cells ``HB1xp67`` to ``HB4xp67``  2,000           2,416           2,767           2,300
slew buffers (``load_slew*``)               1,659           2,563           2,563           1,669
placed cells                                45,562          46,469          46,564          45,661
==========================================  ==============  ==============  ==============  ==============

The sign-off's verdict at bec3a13::

    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        36 of 36 items passed, 493 s
    figures: period_ns=0.693 setup_slack_ns=0.010444 hold_slack_ns=0.003287

Of the 1,968 hold cells, the census puts 941 on the sector inputs (887 on
release 1.2), 697 called for at SS and 242 at FF. Setup at SS fell from
+14.2 to +10.4 ps in the sign-off, because the routed repair now stops at
its 10 ps margin, where that of release 1.2 reached +21.5 ps in the flow.

The tile's ECO stage added 2 hold cells and resized 1 (3 and 1 before),
and the tile keeps 655 hold cells (656). Its sign-off figures equal those
of release 1.2: setup +13.7 ps at SS, hold +4.5 ps at SS and +3.0 ps at
FF in both modes. Its FF hold before the ECO read +1.58 ps alone and
+1.18 ps with both corners.

A session that fails stops its stage: a check session that called a
procedure not yet defined ended the top's ECO stage with ``flow: session
eco_check_route_ss.log failed`` and left no ``eco.odb``.

5. Not checked
==============

Only the sign-off's slack group (and electrical at bec3a13) ran, so
routing, DRC, LVS, antenna, power, IR drop and the clock checks were not
run on the new layouts. The tile's layout differs from release 1.2 by one
hold buffer, and its committed views were not made again from it. The
change procedure of ``eco/`` was not run with the new ECO stage.

The final stage and the hold cell census still time both corners in one
session, so ``final.slacks`` and the census's columns of the scene that
calls for a cell take the two-corner reference. In a repair session the
``shift`` constraints take the ``func`` reference of the corner, while the
sign-off chose another register in ``shift`` at FF on df43721; the checks
read each mode alone.

The 9 ps on input hold is fitted to the extraction gap of this layout. The
gap itself, in the clock trunk's west branch, is not mended here.
