==================================
release-1.0 : SORACTE-TKMU 1.0
==================================

1. Run
======

Release 1.0 is commit 788d0a8. The commit was cloned into an empty folder,
with an empty build folder, and ``make signoff SIGNOFF_CORES=14`` was run
once, on 2026-12-20 from 22:12 to 23:06 UTC (54 min 18 s wall). It rebuilt
both levels from synthesis to GDS on the make files' thread counts (six for
the tile, four for the top), ran the sign-off command on the tile
(tkmu_tile-signoff-7) and on the top with the tile as a hardened block
(tkmu-signoff-14), then built the hand-off views and ran every own check.
``signoff run --release`` then judged each level again against the
release bars (tkmu_tile-release-1 with ``-j 4`` and tkmu-release-1 with
``-j 10``, side by side).

The rebuilt layouts are those of tkmu_tile-signoff-6 and tkmu-route-14,
bit for bit: both ``final.def`` files have the same SHA-256 as before
(b4796b3acb5d for the tile, d27b1ff15e68 for the top), and every figure of
the two sign-off runs equals that of tkmu_tile-signoff-6 and
tkmu-signoff-13.

2. Verdicts
===========

The verdict lines of ``make signoff`` are given below::

    SIGNOFF PASS tkmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tkmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks that ``make signoff`` ran after them, and their results,
are listed below.

=======================  ======================================================
Check                    Result
=======================  ======================================================
``views``                hand-off views of both levels built
``check-views-lef``      pass, 32 items (tile) and 35 items (top)
``check-views-flat``     pass, the tile's Liberty at most 1.1 ps better on setup
                         and 1.7 ps on hold than flat timing
``check-views-ports``    fail at SS and TT, listed as ``views_ports``: the top's
                         Liberty reads 6.6 ps more input hold than the sign-off
                         on ``sec5_data[54]`` (limit 5 ps); pass at FF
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

The target ended with exit 0, because the one failing own check is listed.
That check is a miss of the release all the same, so release 1.0 is not
signed off in full. A chip that times the block with the top's Liberty
views must keep 7 ps of margin on input hold.

The verdict lines of the release runs are given below::

    SIGNOFF PASS tkmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tkmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release run. The two release runs took
21 min 0 s (tile) and 46 min 49 s (top), side by side, and ended at
23:53 UTC. The whole release took 1 h 41 min.

3. Figures
==========

The main figures of the two sign-off runs are given below.

====================================  ======================  ==========================
Figure                                tkmu_tile-signoff-7     tkmu-signoff-14
====================================  ======================  ==========================
Setup, function, SS / FF              +4.8 / +88.5 ps         0.0 / +142.4 ps
Hold, function, SS / FF               +27.2 / +6.9 ps         +35.0 / +11.2 ps
Setup, shift, SS / FF                 +6,609.6 / +6,792.3 ps  +4,022.0 / +4,482.1 ps
Hold, shift, SS / FF                  +27.2 / +6.9 ps         +30.7 / +3.3 ps
Port skew                             4.3 ps                  28.1 ps
Clock slew, TT                        41.8 ps                 57.5 ps
Mean clock arrival, SS / FF           170.3 / 98.8 ps         546.2 / 379.7 ps
Static IR drop                        0.22%                   1.41%
DRC, router violations                0, 0                    0, 0
Mutants, all and control              29 of 30, 18 of 20      28 of 30, 17 of 20
Coverage, lines and branches          100%, 100%              99.8%, 99.7%
Placed cells                          14,395                  54,124 (284,444 in all)
Die                                   28.836 x 97.2 um        639.36 x 159.84 um
Power at the workload                 3.86 mW                 165.1 mW, tiles included
====================================  ======================  ==========================

The top's setup of 0.0 ps at SS is a scan lockup latch that borrows time
in the function mode, where its output drives only deselected scan
inputs. Flat timing across the hierarchy gave adv +143.8 ps and R2 to R3
+11.8 ps at SS, 0.0 ps over all paths at SS (the same latch), hold +5.8 ps
at FF, and a skew of 105.1 ps at SS and 86.4 ps at FF.

4. Open and unchecked
=====================

The items below failed or were not checked in this release.

- The top's Liberty port check fails at SS and TT by 1.6 ps over its limit
  (``views_ports`` in ``signoff/pending``, views-3).
- ``make mutant-proofs`` is not part of ``make signoff`` and was not run.
  It fails, because mutants 95 and 102 of the top are not proved, and the
  proofs of 2 and 22 rest on tile rules that mutants-2 does not prove.
- The sign-off's DRC of the top ran on 205 of the die's 1,024 windows, and
  its LVS traced metal and vias to the cells' pins with no device
  extraction, as the kit has no LVS deck. Its RTL check rests 567 of
  37,307 compare points of the top on 20,000 random cycles.
- The SRAMs have a typical Liberty view only, so paths through them, their
  power and the IR drop are estimates.
- The tile's hand-off SPEF and Liberty are written from the flow's own
  extraction.
