==================================
release-1.1 : SORACTE-TKMU 1.1
==================================

1. Run
======

Release 1.1 is commit 271c642. It differs from release 1.0 (788d0a8) in
the top's ECO stage, which moves the first buffer of every input port net
over 25 um back to its pin (views-4), and the RTL, the tile and the
constraints are those of release 1.0. The commit was cloned into an empty
folder, with an empty build folder, and ``make signoff SIGNOFF_CORES=10``
was run once, on 2026-12-21 from 02:35 to 03:35 UTC (59 min 42 s wall, on a
machine shared with proof runs). It rebuilt both levels from synthesis to
GDS on the make files' thread counts (six for the tile, four for the top),
ran the sign-off command on the tile (tkmu_tile-signoff-8) and on the top
with the tile as a hardened block (tkmu-signoff-15), then built the
hand-off views and ran every own check. ``signoff run --release`` then
judged each level again against the release bars (tkmu_tile-release-2 with
``-j 4`` and tkmu-release-2 with ``-j 10``, side by side).

The tile's ``final.def`` equals that of release 1.0 (SHA-256 b4796b3acb5d),
and every figure of its sign-off equals that of tkmu_tile-signoff-7. The
top's ``final.def`` (04b448763f89) equals that of the trial of views-4,
which ran the new ECO stage on the routed layout of release 1.0.

2. Verdicts
===========

The verdict lines of ``make signoff`` are given below::

    SIGNOFF PASS tkmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tkmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check that ``make signoff`` ran after them passed, as listed
below, and ``signoff/pending`` is empty.

=======================  ======================================================
Check                    Result
=======================  ======================================================
``views``                hand-off views of both levels built
``check-views-lef``      pass, 32 items (tile) and 35 items (top)
``check-views-flat``     pass, the tile's Liberty at most 1.1 ps better on setup
                         and 1.7 ps on hold than flat timing
``check-views-ports``    pass, the top's Liberty at most 0.5 ps better on setup
                         and 0.9 ps on input hold than the sign-off
``floorplan-check``      pass
``route-check``          pass
``check-vt``             pass, 0% SLVT on both levels
``checks``               pass, the flat timing and skew checks fail on damaged
                         inputs as they must
``flat-timing``          pass at SS and FF
``scan-sim``             pass, every chain of both final netlists
``xcheck``               pass, four-state reset check of the RTL
``equiv-tile``           pass
``equiv-top``            pass
=======================  ======================================================

The verdict lines of the release runs are given below::

    SIGNOFF PASS tkmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tkmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release run. The two release runs took
17 min 52 s (tile) and 40 min 12 s (top), side by side, and ended at
04:16 UTC. The whole release took 1 h 41 min.

3. Figures
==========

The main figures of the two sign-off runs are given below, with those of
release 1.0 where they differ.

====================================  ======================  ===============================
Figure                                tkmu_tile-signoff-8     tkmu-signoff-15
====================================  ======================  ===============================
Setup, function, SS / FF              +4.8 / +88.5 ps         0.0 / +142.4 ps
Hold, function, SS / FF               +27.2 / +6.9 ps         +35.0 / +11.1 ps (11.2)
Setup, shift, SS / FF                 +6,609.6 / +6,792.3 ps  +4,022.1 / +4,482.2 ps
Hold, shift, SS / FF                  +27.2 / +6.9 ps         +30.7 / +3.3 ps
Port skew                             4.3 ps                  28.0 ps (28.1)
Clock slew, TT                        41.8 ps                 57.5 ps
Mean clock arrival, SS / FF           170.3 / 98.8 ps         546.2 / 379.7 ps
Static IR drop                        0.22%                   1.41%
DRC, router violations                0, 0                    0, 0
Mutants, all and control              29 of 30, 18 of 20      28 of 30, 17 of 20
Coverage, lines and branches          100%, 100%              99.8%, 99.7%
Placed cells                          14,395                  54,124 (284,444 in all)
Cell area                             2,000.3 um2             8,317.6 um2 (8,314.5)
Die                                   28.836 x 97.2 um        639.36 x 159.84 um
Power at the workload                 3.86 mW                 165.2 mW (165.1), tiles included
====================================  ======================  ===============================

The top's setup of 0.0 ps at SS is a scan lockup latch that borrows time
in the function mode, where its output drives only deselected scan
inputs. Flat timing across the hierarchy gave adv +143.8 ps and R2 to R3
+12.0 ps at SS (11.8 in release 1.0), 0.0 ps over all paths at SS (the
same latch), hold +4.6 ps at FF on ``sec6_data[5]`` (5.8), and a skew of
105.1 ps at SS and 86.4 ps at FF.

4. Open and unchecked
=====================

The items below were not checked in this release, or stay thin.

- ``make mutant-proofs`` is not part of ``make signoff``. It was run on its
  own at a later commit with the same RTL (mutants-8).
- The sign-off's DRC of the top ran on 205 of the die's 1,024 windows, and
  its LVS traced metal and vias to the cells' pins with no device
  extraction, as the kit has no LVS deck. Its RTL check rests 567 of
  37,307 compare points of the top, and 218 of 5,458 of the tile, on
  20,000 random cycles.
- The SRAMs have a typical Liberty view only, so paths through them, their
  power and the IR drop are estimates.
- The tile's hand-off SPEF and Liberty are written from the flow's own
  extraction.
- Hold in shift mode at FF is +3.3 ps at the top, and flat hold at FF
  +4.6 ps.
