==================================
release-1.2 : SORACTE-TKMU 1.2
==================================

1. Run
======

Release 1.2 is commit 5ea456b. It keeps the RTL (c73d7ea), the outlines,
the pins and the port contract of release 1.1 (271c642), and changes the
clock structure, the flow and the constraints (tkmu-route-16,
tkmu_tile-clock-1, extraction-1, latch-cut-1). The commit was cloned into
an empty folder, with an empty build folder, and ``make signoff
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record`` was run once, on 2026-12-21 from
10:39 to 11:48 UTC (68 min 16 s wall, on a machine shared with other runs). It
rebuilt both levels from synthesis to GDS on the make files' thread counts
(six for the tile, four for the top), ran the sign-off command on the tile
(tkmu_tile-signoff-11) and on the top with the tile as a hardened block
(tkmu-signoff-17), each writing its figures to ``runs/signoff.csv``, then
built the hand-off views and ran every own check. ``signoff run
--release`` then judged each level again against the release bars and that
record (tkmu_tile-release-3 with ``-j 4``, 11:03 to 11:20, and
tkmu-release-3 with ``-j 10``, 11:43 to 12:27).

A first clean build at 6314943 failed the top's hold at FF by 5.2 ps on 35
input paths and was stopped. The ECO stage of 5ea456b gives such paths
about 7 ps more (tkmu-route-16). The tile's ``final.def`` (SHA-256
0c492d1db54a) equals that of tkmu_tile-signoff-9, and the top's
(49b4934d3923) that of the trial of 5ea456b's ECO stage.

2. Verdicts
===========

The verdict lines of ``make signoff`` are given below. The record check is
not applicable in a run that writes the record::

    SIGNOFF PASS tkmu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS tkmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check that ``make signoff`` ran after them passed, as listed
below, and ``signoff/pending`` is empty.

=======================  ======================================================
Check                    Result
=======================  ======================================================
``views``                hand-off views of both levels built
``check-views-lef``      pass, 32 items (tile) and 35 items (top)
``check-views-flat``     pass, the tile's Liberty at most 2.0 ps better on setup
                         and 2.7 ps on hold than flat timing
``check-views-ports``    pass, the top's Liberty at most 0.6 ps better on setup
                         and 0.5 ps on input hold than the sign-off
``floorplan-check``      pass
``route-check``          pass
``check-vt``             pass, 0% SLVT on both levels
``checks``               pass, the flat timing and skew checks fail on damaged
                         inputs as they must
``lockup-check``         pass, 141 latches
``flat-timing``          pass at SS and FF: adv +174.2 ps, R2 to R3 +19.7 ps,
                         all paths +12.5 ps at SS; hold +5.1 ps at FF; skew
                         71.2 and 60.2 ps
``scan-sim``             pass, every chain of both final netlists
``xcheck``               pass, four-state reset check of the RTL
``equiv-tile``           pass
``equiv-top``            pass
``hold-cells``           pass, 1,889 hold cells and 861 delay cells (top),
                         656 hold cells (tile)
=======================  ======================================================

The verdict lines of the release runs, which check the record too, are
given below::

    SIGNOFF PASS tkmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tkmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3. Against release 1.1
======================

The sign-off's figures of both releases are given below (tkmu_tile-signoff-8
and tkmu-signoff-15 for release 1.1). Setup is between flip-flops, with the
lockup latches cut in ``func``.

============================================  ================  ================
Figure                                        release 1.1       release 1.2
============================================  ================  ================
tile: setup, function, SS / FF                +4.8 / +88.5      +13.7 / +95.0
tile: hold, SS / FF (both modes)              +27.2 / +6.9      +4.5 / +3.0
tile: port skew                               4.3               21.1
tile: clock slew at TT                        41.8              31.4
tile: mean clock arrival at SS                170.3             139.6
tile: hold cells                              688               656
tile: placed cells                            14,395            14,230
tile: power at the workload, mW               3.864             3.852
tile: clock power, mW                         0.591             0.608
tile: IR drop                                 0.22%             0.27%
top: setup, function, SS / FF                 +5.3 / +184.1     +14.2 / +201.8
top: setup, shift, SS / FF (ns)               4.02 / 4.48       3.94 / 4.43
top: hold, function, SS / FF                  +35.0 / +11.1     +23.8 / +0.7
top: hold, shift, SS / FF                     +30.7 / +3.3      +23.8 / +0.7
top: port skew                                28.0              18.1
top: clock slew at TT                         57.5              26.2
top: mean clock arrival over all sinks, SS    546.2             549.2
top: clock skew, sign-off's report            259.9             161.4
top: hold cells and clock delay cells         9,598             2,750
top: lockup latches                           934               141
top: placed cells                             54,124            45,562
top: IR drop                                  1.41%             1.56%
top: power at the workload, mW                165.2             164.8
top: power less the SRAMs' estimate, mW       89.8              89.5
top: the top's own power less its tiles, mW   28.0              27.9
top: clock power, mW (share of the top's)     7.4 (27%)         10.4 (37%)
mutants, tile and top                         29/30, 28/30      29/30, 28/30
coverage, top lines and branches              99.8%, 99.7%      99.8%, 99.7%
============================================  ================  ================

Release 1.1's setup at SS is that of latch-cut-1, which timed its layout
with the latches cut. The SRAMs' estimate is the macro power less sixteen
tiles (75.3 mW in both releases), from their typical-only model. The top's
clock power rose by 3.0 mW with the 861 delay cells of the balance, and
the rest of its logic fell by 3.1 mW with the hold buffers.

Hold margins fell, because hold is no longer padded past its margin: the
top's hold at FF is +0.7 ps in the sign-off, on ``sec1_data[57]`` to ``g_sector[1].u_lane.pin_data[57]``. IR drop rose
from 1.41% to 1.56% of the 2.0% limit. These were traded for the hold
cells. The flow's timing of this layout puts the mean clock arrival of the
top's registers at SS within 0.2% of the sign-off's mean over all sinks,
but its setup at SS on ``u_collect.bank_tag[1]`` to ``u_fifo.head_entry[12]``
at +21.6 ps against the sign-off's +14.2 ps, 7.4 ps apart, outside the
3 ps that extraction-1 aimed at.

4. Not checked
==============

``make mutant-proofs`` was not run; it does not depend on the layout. The
sign-off's DRC of the top samples windows of the die, as in release 1.1.
Release 1.1 stays buildable from its commit; it was not rebuilt.
