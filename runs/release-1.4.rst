==================================
release-1.4 : SORACTE-TKMU 1.4
==================================

1. Run
======

Release 1.4 is commit 2e1e7d2. It changes the top's muon lane, loader and
collection (muon-fifo-1), times ``scan_en`` in the shift mode of both
levels with its arcs in the tile's views, gives the top's enable a port
buffer, and repairs the top's hold to 8 ps in the ECO stage
(scan-enable-1). It keeps the outlines, the pins, the port contract and
the spare plan of release 1.3 (dd617cf). The commit was cloned into an
empty folder, with an empty build folder, and ``make signoff
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record`` was run once, on 2026-12-22
from 05:39:23 to 06:28:09 UTC (48 min 46 s wall, beside other runs). It
rebuilt both levels from synthesis to GDS on the make files' thread
counts, ran the sign-off command on the tile (tkmu_tile-signoff-17) and on
the top with the tile as a hardened block (tkmu-signoff-24), each writing
its figures to ``runs/signoff.csv``, then built the hand-off views and
ran every own check. ``signoff run --release`` then judged the tile
(tkmu_tile-release-7, ``-j 4``, 06:23 to 06:36) and the top
(tkmu-release-7, ``-j 10``, 06:30 to 07:01).

The tile's ``final.def`` has SHA-256 c17ecf782692, the same as in release
1.3, and the top's 70b645f8f39f (flow run tkmu-route-23).

1.1 Earlier builds
------------------

A build of 3c779d0, which had the RTL and the new constraints but not the
top's port buffer on ``scan_en`` nor the wider hold margin, was stopped
after its tile passed (28 items, with only ``record`` failing on the
changed count of timed ends). Its top left ``u_tile_0/scan_en`` on the
port net, and the flow read hold in shift at -33.9 ps at SS and -29.7 ps
at FF on that pin (scan-enable-1). Its top registers lay at 543.8 ps at SS
(522.8 to 613.5), with a skew across the hierarchy of 90.7 ps.

2. Verdicts
===========

The verdicts of the four sign-off runs are given below::

    SIGNOFF PASS tkmu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS tkmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tkmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tkmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of ``make signoff`` passed, and the target ended with exit
0. The table below gives what each one read.

=======================  ======================================================
Own check                Result
=======================  ======================================================
views, view checks       LEF, flat (model at most 1.7 ps better on setup and
                         2.2 ps on hold at SS) and ports (at most 0.5 ps)
floorplan, route         pass; longest chains 920 (tile) and 1,290 (top)
SLVT                     0% at both levels
checks                   pass, each damaged input failing
lockup                   153 latches, 0 problems
flat timing              pass at SS and FF, skew 84.0 and 89.7 ps (limit 120)
scan-sim, xcheck         pass
stress                   five runs pass, the FIFO at most 17 words
equiv-tile, equiv-top    pass
hold-cells               2,049 hold cells at the top, 667 in the tile
spare-check              pass, worst registers 13.99 and 18.17 um
=======================  ======================================================

``make check-views-test``, which ``make signoff`` does not run, was run on
the release build afterwards, and each damaged view failed as it must.

3. Against release 1.3
======================

The figures of both releases are given below. The tile's layout is the
same, and its figures are those of release 1.3 (setup +13.7 ps at SS,
hold +2.6 ps at FF). Its shift mode now times ``scan_en``, with setup
slack of 6.61 and 6.78 ns at SS and FF.

============================================  ================  ================
Figure                                        Release 1.3       Release 1.4
============================================  ================  ================
top setup, SS and FF (ps)                     +29.6, +179.6     +11.9, +189.0
top hold, SS and FF (ps)                      +15.9, +0.8       +10.7, +3.2
top setup in shift, SS and FF (ns)            3.76, 4.38        3.83, 4.38
top port skew, func (ps)                      30.5              28.0
top clock slew at TT (ps)                     28.8              58.7
top IR drop                                   1.43%             1.56%
top placed cells                              46,571            47,023
top hold and clock delay cells                1,811 + 880       2,049 + 963
spare groups at the top, worst register       83, 18.58 um      82, 18.17 um
power, top's own, clock (mW)                  166.9, 29.4,      166.5, 29.0,
                                              10.4              10.4
flat adv and R2 to R3 setup at SS (ps)        +216.4, +31.4     +237.2, +29.7
flat setup SS and FF (ps)                     +11.7, +167.7     +7.9, +169.5
flat hold SS and FF (ps)                      +11.6, +5.0       +9.1, +6.3
flat skew SS and FF (ps)                      53.8, 58.2        84.0, 89.7
flow: top registers at SS (ps)                515.8 to 558.8    586.4 to 670.1
flow: tile registers' mean at SS (ps)         546.9             612.1
flow: skew across the hierarchy (ps)          57.6, 46.9        86.8, 89.5
============================================  ================  ================

The worst setup at SS is an input path in both releases, ``mu_data[13]``
into ``u_muon_lane.pin_data[13]`` here, whose hold cells the input hold
target at FF asks for. The worst hold at FF is the input path
``sec7_data[9]``, and at SS ``u_output.formatted[63]`` into
``u_output.out_data[63]``.

The clock tree came out about 60 ps later than in release 1.3 and in the
build of 3c779d0. The trunk's wiring is the same, but its wires carry more
coupling from the broadcast buses beside them: the root wire has 39.3 fF
in all, of which 26.0 fF coupling, against 31.7 and 19.4 fF in that
build, and the first node's net rose from 67.4 to 90.7 fF. The latest top
registers, ``u_merge.west_held``, hang behind the merge's compare gate,
whose tree takes 97.5 ps on its last wire at SS. Why the tree came out
later as a whole was not traced further.

The clock slew of 58.7 ps at TT is on ``spare_north_002_flop0``, at the
west end of a leaf (``clock_pad_route1_325350``, a ``BUFx12f``) whose 33
clock pins run from x = 83.1 to 169.6 um in the north band: the
``mark_out`` registers of chains 0 to 4, three load-stage registers, four
of the result bus and the spare flops of the north groups 002 to 010. The
flop lies 45.5 um from the leaf's driver.

The top has 12 hold and delay cells more than the 3,000 of the
hold-cells target. The ECO stage, which now repairs hold to 8 ps, added
76 cells in this build, and the census gives 950 hold cells on the sector
inputs.

4. Not checked
==============

The metal-only dry runs of eco-metal-1 were not repeated on this layout.
The top's Liberty views give ``scan_en`` no arc. Why the tree as a whole
came out later, and why the tree builder made the wide leaf above, were
not traced.
