==================================================================
tkmu_tile-clock-1 : a tile clock tree four cells deep
==================================================================

1. Run
======

The tile flow of commit 8e56062 ran from synthesis to the hand-off views
(``make tile-final tile-gds tile-abstract THREADS=4``, RTL and constraints
of release 1.1), and ``make tile-views`` copied the LEF and Liberty into
``views/tkmu_tile`` (commit d2bfb65). Before the change, the same flow at
four threads had rebuilt release 1.1 with the figures of its own flow run
(688 hold cells). The layout was then judged whole by
``signoff run signoff/tkmu_tile.toml -j 4 --out build/signoff/tkmu_tile``.
The verdict is ``SIGNOFF PASS tkmu_tile: 29 passed``, with frozen, macros,
antenna, levels and faults not applicable as before.

2. Cause
========

Every register of the tile sits behind one of the ten clock gates, and the
two pipeline gates hold 1,499 of the 1,803 registers. The tree builder
balanced the small gates against the large ones with one to three buffers
between its root and each gate, and put a ``BUFx12f`` level and ``BUFx8``
leaves of up to 53 registers under each pipeline gate. Five cells stood
between the pin and most registers and six ahead of the loop gate's 84.
The flow's tree report, run on the final database of release 1.1, reads::

    depth  cells  fanout      sinks   wire_um  masters
    1      1      3-3             0      44.3  BUFx16f_L 1
    2      3      1-5             0      31.1  BUFx12f_L 2, BUFx4_L 1
    3      8      1-2             0     120.4  BUFx4_L 5, BUFx8_L 1, ICGx8DC_L 2
    4      12     1-9             0     374.1  BUFx12f_L 4, BUFx16f_L 1, ...
    5      42     1-53         1719    2206.3  BUFx12f_L 4, BUFx16f_L 3, BUFx8_L 32, ...
    6      5      11-25          84     150.9  BUFx12f_L 5

At SS the late path to a register of the slot's pipeline gate took 31.8 ps
in the root (with 47 ps of input slew), 21.0 in the buffer ahead of the
gate, 21.8 in the gate, 27.1 in the buffer under it and 51.6 in the
``BUFx8`` leaf on 53 registers.

3. Change
=========

``flow/tkmu_tile/clock.tcl`` now builds the tree itself and gives it to the
tree builder with ``-keep_tree`` (specification 8.1.1). A ``BUFx12f`` root
and a ``BUFx16f`` feed take the pin at mid-height. The root drives the two
pipeline gates beside it (``ICGx8DC``), each of which drives four
``BUFx12f`` gate drivers halfway to their leaves. The feed drives the
eight small gates (``ICGx5``), each at the centre of its own leaves. The
leaves are ``BUFx12f`` on at most 40 registers, in groups of even size
cut across the longer side of their box. The flow's tree report of the final layout::

    depth  cells  fanout      sinks   wire_um  masters
    1      2      2-8             0      70.9  BUFx12f_L 1, BUFx16f_L 1
    2      10     1-4             0     186.8  ICGx5_L 8, ICGx8DC_L 2
    3      21     1-30          304    1078.2  BUFx12f_L 21
    4      38     39-40        1499    1648.0  BUFx12f_L 38

The placements follow from the wire. Extracted, a vertical M5 wire across
half the tile has about 1 kohm. With the root at the pin, its 48 um to the
gates cost 13.5 ps at SS under the gates' 11.4 fF, against about 8 ps on
the pin's own net with the root at mid-height. With the gate drivers
beside their gate, each driver's wire to five leaves cost 15 ps. A gate
driver halfway to its leaves, rather than at their centre, gained 3.2 ps
of mean at SS, and a ``BUFx12f`` root in place of a ``BUFx16f`` 2.0 ps,
since at loads of about 15 fF the smaller buffer is the faster.

Non-default rules were dropped. The routed DEF showed every segment of
the nets that carried the double-width rule as ``TAPER``, at the default
width, as the top's trunk nets of release 1.1 are too.

The small gates were tried behind the root and with the feed moved
towards the pin. Behind the root their registers ended 5 to 15 ps after
those of the pipeline gates, and the Liberty midpoint rose by 11 to 12
ps. With the feed at the pin or a quarter of the height up, the hold
cells rose to 905 and 744. On the feed at mid-height they end up to 22 ps
ahead of the mean, with 660 hold cells.

4. Results
==========

The insertion and the sign-off figures are given below, release 1.1 from
tkmu_tile-signoff-8 and its flow run. The Liberty figures are read at the
slew of the top's clock at the tile pins in tkmu-signoff-15 (mean of the
sixteen pins, 55 ps at SS, 43 at TT, 37 at FF), midway between the
earliest and latest registers. The flow's and the sign-off's means are
those of all registers behind the SDC's ``BUFx4`` driver of the pin.

========================================  ===================  ===================
Figure                                    tkmu_tile-signoff-8  tkmu_tile-clock-1
========================================  ===================  ===================
Cells from pin to registers               5 and 6              4 and 3
Clock cells (buffers and gates)           61 and 10            61 and 10
Liberty insertion, SS                     158.0 ps             116.1 ps
Liberty earliest and latest, SS           148.9 to 167.1 ps    96.4 to 135.8 ps
Liberty insertion, TT                     117.5 ps             89.3 ps
Liberty insertion, FF                     95.0 ps              74.2 ps
Clock pin capacitance, SS                 8.8 fF               11.2 fF
Flow, mean of the registers, SS           170.7 ps             139.5 ps
Flow, earliest and latest, SS             153.2 to 189.7 ps    107.0 to 162.2 ps
Flow, mean of the registers, FF           98.5 ps              81.4 ps
Sign-off, mean clock arrival, SS          170.3 ps             138.5 ps
Sign-off, mean clock arrival, FF          98.8 ps              81.3 ps
Setup, SS / FF                            +4.8 / +88.5 ps      +11.0 / +92.9 ps
Hold, SS / FF, both modes                 +27.2 / +6.9 ps      +12.6 / +4.0 ps
Port skew                                 4.3 ps               21.4 ps
Clock slew, TT                            41.8 ps              32.6 ps
IR drop                                   0.22%                0.33%
Hold cells                                688                  660
Placed cells                              14,395               14,209
Power (clock)                             3.86 (0.59) mW       3.85 (0.61) mW
========================================  ===================  ===================

The insertion at SS fell by 41.9 ps in the Liberty view and by 31.2 ps in
the flow's mean, which carries 3 to 4 ps more in the SDC's driver on the
larger pin load. The mean of the pipeline gates' registers alone fell
from 170.5 to 140.7 ps. Their registers now spread over 14 ps at SS,
against 8 ps in release 1.1, since no pass balances the leaves. Of the
2.4 fF more on the pin, 1.7 to 2.0 fF come from the feed (9.1 to 9.5 fF
with the root alone in the trials).

Hold is the margin that shrank. The worst hold at FF is an input of the
broadcast into R3 (``grp_data[101]`` to ``r3_eta[21]``), which reads +11.3
ps on global routes and +3.3 ps extracted. The repair pads to 9 ps on
global routes, and extraction reads the data path 3 ps shorter, the R3
leaf 3 ps later against the reference register and the hold time 1.6 ps
longer. In release 1.1 the same inputs had only the repair's 5 ps of
setup, and their hold stood at +6.6 ps on global routes and extracted
alike. The worst hold at SS is a broadcast input too. Hold between
registers at FF is +9.2 ps, against +9.8 ps in release 1.1. The port skew
is ``res_done``, the one register of its gate, 21.4 ps ahead of the mean
against the 34.65 ps limit.

The equivalence check of the tile (``make equiv-tile``) and the scan
shift simulation (``make scan-sim-tile``) pass on the new layout.

5. Not checked
==============

The top was not laid out again on the new views. Its leaf balance aims at
the tile's insertion and was set with release 1.1's, so its delay cells,
its flat timing and its sign-off are to be redone. The tile was built at
four threads, not the make files' six, and the new tree was not tried at
six. The trials of section 3 were judged from the flow's final timing and
Liberty alone, without sign-off runs. The own checks that need the top
(route, threshold share, flat timing, the top's scan shift) were not run.
