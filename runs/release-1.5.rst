==================================
release-1.5 : SORACTE-TKMU 1.5
==================================

1. Run
======

Release 1.5 is commit bd3e967. It keeps the RTL, the outlines, the pins,
the port contract, the spare plan and the tile's layout of release 1.4
(2e1e7d2). The top's clock trunk is routed to a rule of three times the
spacing at the default width, wide clock leaves are cut at 50 um, and the
output registers are aimed 5 ps behind the registers' mean (clock-rule-1).
The commit was cloned into an empty folder, with an empty build folder,
and ``make signoff SIGNOFF_CORES=10 SIGNOFF_RECORD=--record`` was run
once, on 2026-12-22 from 17:51:26 to 18:35:56 UTC (44 min 30 s wall). It
rebuilt both levels from synthesis to GDS on the make files' thread
counts, ran the sign-off command on the tile (tkmu_tile-signoff-20) and on
the top with the tile as a hardened block (tkmu-signoff-27), each writing
its figures to ``runs/signoff.csv``, then built the hand-off views and
ran every own check. ``signoff run --release`` then judged the tile
(tkmu_tile-release-8, ``-j 4``, 18:02 to 18:14, once the tile's sign-off
had ended) and the top (tkmu-release-8, ``-j 10``, 18:37 to 19:08).

The tile's ``final.def`` has SHA-256 c17ecf782692, the same as in releases
1.3 and 1.4, and the top's 4e0b98608a26 (flow run tkmu-route-26).

1.1 Earlier builds
------------------

Two clean-checkout runs of ``make signoff`` came before this one
(clock-rule-1). The first, of 24a85fc with the trunk on its rule, passed
the tile (tkmu_tile-signoff-18) and every own check, but the top
(tkmu-signoff-25) failed its clock slew at TT, 66.6 ps against 60 on
``spare_north_002_flop0``. The second, of 008831d with wide leaves cut and
the new aim of the output registers, gave SIGNOFF PASS on both levels
(tkmu_tile-signoff-19, tkmu-signoff-26), and its spare check failed on
four spare flops that the cut had left on a leaf of their own.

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
views, view checks       LEF, flat (model at most 1.9 ps better on setup and
                         2.4 ps on hold) and ports (at most 0.5 ps)
floorplan, route         pass; longest chains 920 (tile) and 1,290 (top); 13
                         trunk nets on their rule, 2,738.7 um, none tapered
SLVT                     0% at both levels
checks                   pass, each damaged input failing
lockup                   153 latches, 0 problems
flat timing              pass at SS and FF, skew 74.4 and 73.6 ps (limit 120)
scan-sim, xcheck         pass
stress                   five runs pass, the FIFO at most 17 words
equiv-tile, equiv-top    pass
hold-cells               1,949 hold cells at the top, 667 in the tile
spare-check              pass, worst registers 13.99 and 18.20 um
=======================  ======================================================

``make check-views-test``, ``make scan-enable-timing`` and ``make
top-picture``, which ``make signoff`` does not run, were run on the
release build afterwards. Each damaged view failed as it must.

3. Against release 1.4
======================

The figures of both releases are given below. The tile's layout is the
same, and its figures are those of release 1.4.

============================================  ================  ================
Figure                                        Release 1.4       Release 1.5
============================================  ================  ================
top setup, SS and FF (ps)                     +11.9, +189.0     +10.2, +194.5
top hold, SS and FF (ps)                      +10.7, +3.2       +17.1, +6.3
top setup in shift, SS and FF (ns)            3.83, 4.38        3.71, 4.35
top port skew, func (ps)                      28.0              17.3
top clock slew at TT (ps)                     58.7              34.9
top IR drop                                   1.56%             1.41%
top placed cells                              47,023            47,074
top hold and clock delay cells                2,049 + 963       1,949 + 843
spare groups at the top, worst register       82, 18.17 um      82, 18.20 um
power, top's own, clock (mW)                  166.5, 29.0,      165.7, 28.2,
                                              10.4              9.9
flat adv and R2 to R3 setup at SS (ps)        +237.2, +29.7     +235.3, +27.8
flat setup SS and FF (ps)                     +7.9, +169.5      +6.6, +175.7
flat hold SS and FF (ps)                      +9.1, +6.3        +17.9, +8.2
flat skew SS and FF (ps)                      84.0, 89.7        74.4, 73.6
flow: top registers at SS (ps)                586.4 to 670.1    504.8 to 576.4
flow: top registers' mean at SS (ps)          605.1             520.5
flow: tile registers' mean at SS (ps)         612.1             530.5
flow: skew across the hierarchy (ps)          86.8, 89.5        77.6, 73.6
============================================  ================  ================

The worst setup at SS is an input path in both releases, ``mu_data[58]``
into ``u_muon_lane.pin_data[58]`` here, and the flat setup at SS is the
same path. The worst hold at FF is the input path ``sec5_data[14]``, and
at SS ``u_output.formatted[62]`` into ``u_output.out_data[62]``. The
input paths' setup at SS moved by 1.7 ps and was not traced further.

The clock slew of 34.9 ps at TT is on ``spare_north_031_flop0``. The
spread of the top's registers (71.6 ps) misses its target of 50 ps and
the 60 ps budget of the specification, section 8.1, and the tiles' mean
misses 480 ps. Both are set as in clock-rule-1.

4. Not checked
==============

The metal-only dry runs of eco-metal-1 were not repeated on this layout.
The top's Liberty views give ``scan_en`` no arc. ``make mutant-proofs``
was not run again, since the RTL is that of mutants-9.
