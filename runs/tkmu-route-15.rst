=====================================================================
tkmu-route-15 : hold cells recovered at their cause, leaves balanced
=====================================================================

1. Run
======

``make top-final`` on the make files' four threads, at commit 1a777a0
(RTL c73d7ea), with the tile views of tkmu_tile-signoff-9 and the flow's
calibrated extraction (extraction-1). ``make top-hold-cells`` and
``make top-clock-paths`` read the result. The flow's timing below is that
of its final stage, at SS and FF, midway between early and late arrival
for clock figures.

2. Causes
=========

The census of release 1.1 (hold-cells-1) and the paths behind it gave
four causes.

- Padding. The hold repair at the tree stage and at global route also
  padded ends that met hold, and the placed estimate it worked on put the
  routed leaves up to 120 ps apart. About a third of the 9,179 hold cells
  sat on ends that meet hold without them, nearly all of the FIFO scan and
  merge classes among them.
- Input ports. An input counts its 0 ps of hold budget from the mean clock
  arrival, read early on the reference, while the capture register's clock
  is read late. On ``sec3_data[20]`` at FF that put the reference at
  322.3 ps and the capture at 378.3 ps, of which 35 ps are the 5% derates
  on 350 ps of insertion and 20 ps a capture leaf behind the mean. Five
  hold buffers then carried the 58 ps.
- SRAM write pins (the sector lanes class). The SRAM clock buffers hung on
  the nearest south leaf, 20 to 38 ps behind the lane registers that write
  the SRAMs.
- Skew between leaves. The sort chain and scan hops ran between leaves
  that differed by tens of picoseconds, and 934 chain hops changed tap.

3. Trials
=========

Each trial ran the top from placement or from the tree stage in a scratch
build, and was judged at the flow's final stage. Trial 2's hold cells were
not counted (n/c). The main ones are given
below, in order. Clock figures up to trial 5 are read with the kit's
extraction rules, later ones with the calibrated rules.

=====  ==========================================  ======  =====  ============  ===========  ===========
Trial  Change                                      Hold    Delay  Top regs SS   Skew SS/FF   Tile regs
                                                   cells   cells  (ps)          (ps)         SS (ps)
=====  ==========================================  ======  =====  ============  ===========  ===========
1      hold repaired once, on the routed layout,   4,208   413    474 to 578    104 / 85     522
       at ends that miss only
2      lanes on taps of their own, 15 ps early     n/c     382    476 to 583    107 / 84     518
3      trunk held to wide M6 and M7, no repeater   3,598   541    402 to 498    109 / 64     478
4      kit's delay cells for hold, SRAM on the     1,950   578    388 to 499    111 / 78     467
       lanes' leaves, BUFx24 gate taps
5      leaves balanced again in the ECO stage      2,017   1,000  435 to 492    75 / 46      483
6      calibrated extraction, chains by leaf,      1,727   867    455 to 509    62 / 50      496
       routed balance before the routed repair
7      tile tree of tkmu_tile-clock-1, lanes at    1,364   768    443 to 512    74 / 58      487
       the mean; hold -12.0 ps at SS (below)
8      input buffers moved in the route stage,     1,537   1,081  453 to 517    64 / 50      487
       two rounds of balance
9      delay cells beside their loads, overshoot   1,597   1,042  457 to 522    82 / 57      472
       taken back
10     clock gates at their registers' centre,     1,833   1,239  476 to 559    107 / 87     484
       target at 90% of the leaves
11     target at 75% of the leaves                 1,500   869    466 to 508    61 / 35      473
=====  ==========================================  ======  =====  ============  ===========  ===========

Trial 7 showed why the input buffers must move before the repair: the ECO
stage moved 115 of them to their pins after the routed repair, which
shortened their paths, and hold at SS failed by 12.0 ps on
``sec6_data[57]``. Trials 9 and 10 showed the two ways a delay cell can
miss: one placed at the far end of a 128 um clock wire added 90 ps, and
the gate driver of ``u_merge.u_compare_gate`` spreads 170 registers over
322 um of wire, whose far leaves still came at 559 ps. With the target at
90% of the leaves, every leaf was raised to 493 ps, and the tiles with
them. At 75%, the target of 480 ps leaves the few late leaves where they
are, and the routed balance lands every other leaf within 14 ps of it.

4. Results
==========

These figures are the flow's, which tkmu-signoff-16 showed to be optimistic
for this layout's wide trunk (section 5). The figures of release 1.1 (tkmu-route-14, the layout of tkmu-signoff-15,
read with the kit's rules) and of this run are given below.

=========================================  ==================  ==================
Figure                                     release 1.1         tkmu-route-15
=========================================  ==================  ==================
hold cells                                 9,179               1,500
clock delay cells                          413 (+6 ECO)        869
hold and delay cells                       9,598               2,369
lockup latches                             934                 141
placed cells, no fill or taps              54,148              45,281
top registers, SS                          481.4 to 586.8      465.9 to 507.5
top registers' mean, SS                    513.6               479.6
tile registers' mean, SS                   529.8               472.8
skew across the hierarchy, SS / FF         105.4 / 86.6        60.9 / 35.1
setup, function, SS (flip-flops)           +12.1               +11.8
setup, function, FF                        +132.0              +168.8
hold, function, SS / FF                    +37.4 / +7.7        +24.5 / +5.4
hold, shift, SS / FF                       +31.2 / +3.6        +24.2 / +5.1
=========================================  ==================  ==================

Release 1.1's flip-flop setup at SS is that of latch-cut-1 on the same
layout. The hold cells by class and by the scene that calls for them
(``make top-hold-cells``) are given below.

==================  ===========  =======  =======  =======  ========  ========  =======
Class               release 1.1  now      func SS  func FF  shift SS  shift FF  padding
==================  ===========  =======  =======  =======  ========  ========  =======
sector inputs       2,748        732      672      60       0         0         0
sector lanes        2,033        589      0        587      0         0         2
sort chain          1,368        0        0        0        0         0         0
FIFO scan           707          7        0        0        0         5         2
muon inputs         336          100      99       1        0         0         0
merge and output    831          10       0        0        0         0         10
other scan          340          14       0        0        2         2         10
other               816          48       0        1        0         0         47
total               9,179        1,500    771      649      2         7         71
==================  ===========  =======  =======  =======  ========  ========  =======

Of the 1,500, 1,425 are the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which need one cell for what took two or three buffers. The
routed repair also took 203 of them as slew and setup buffers, since they
are freed for its whole session. The
input classes still carry the derates on the reference and on the capture
clock, about 10% of the insertion, which the port contract's 0 ps of hold
does not allow to move. The SRAM write pins sit 20 to 37 ps behind their
lanes at SS after the balance, because the two rounds of delay cells on
the SRAM buffers overshoot, and they take most of the sector lanes class.

5. Sign-off and what followed
=============================

The sign-off of this layout (tkmu-signoff-16) failed hold at FF by 26 ps
on 123 endpoints and clock slew at TT on two lockup latches. It reads the
trunk's 0.16 um wire with the resistance of a thin one, three times the
flow's figure, so every clock figure above is optimistic, and the
insertion targets that this run seemed to meet are not met. The layout of
release 1.2 (tkmu-route-16) keeps the trunk on the double-width rule. The
trials before it were not signed off. Trials 2 to 10 changed several
things at a time, so the table does not separate each one's share.
