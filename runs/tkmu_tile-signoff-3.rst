=================================================
tkmu_tile-signoff-3 : the tile signs off
=================================================

1. Run
======

The layout of tkmu_tile-route-2 (flow commit 6508763, RTL unchanged since
434c255) was judged again by ``signoff run signoff/tkmu_tile.toml -j 6`` at
commit 61841d4, with the bench cases of that commit. Between runs 2 and 3
only the bench changed: the ``edges`` case gained scenes that turn on single
bits of the slot lanes' windows, squares and cost, and the ``fifo_drops``
case gained the out-of-order muon frames. The run took about 8 minutes.

2. Results
==========

The verdict was ``SIGNOFF PASS tkmu_tile: 28 passed; not applicable:
frozen, macros, antenna, levels, goals, faults``. The mutant check, the
only failure of run 2, now passes::

    PASS  mutants      2 of 2 items passed, 478 s
            note: survivor 2 (all): rtl/tkmu_clock_gate.sv:12: g_slot[0].u_slot.u_gate_loop.test_enable inverted at pin SE of u_gate_pipeline.u_icg
    PASS  slack        30 of 30 items passed, 52 s
    PASS  drc          3 of 3 items passed, 432 s
    PASS  rebuilt      4 of 4 items passed, 1 s

The main figures, before and after, are given below.

==========================  ==================  ==================
Figure                      tkmu_tile-signoff-2 tkmu_tile-signoff-3
==========================  ==================  ==================
Verdict                     FAIL (mutants)      PASS
Mutants, all and control    23 of 30, -         29 of 30, 18 of 20
Lines and branches          100%, 100%          100%, 100%
Setup slack, SS             +4.8 ps             +4.8 ps
Hold slack, FF              +6.9 ps             +6.9 ps
Clock skew, port skew       7.5 ps, 4.3 ps      7.5 ps, 4.3 ps
Clock slew at TT            41.8 ps             41.8 ps
IR drop                     0.22%               0.22%
Power                       3.86 mW             3.86 mW
==========================  ==================  ==================

3. Left open
============

Three mutants survive: the inverted test enable of a loop clock gate,
which acts only while scan_en is 1, and the lost resets of two lane
markers, which the reset of at least 16 cycles flushes through the
pipeline. The rtl check rests 218 of its 5,458 compare points, all in the
curvature products, on 20,000 random cycles rather than on a proof.
