=====================================================
tkmu_tile-signoff-2 : second whole sign-off run
=====================================================

1. Run
======

The whole sign-off command ran with ``--record`` on the layout of
tkmu_tile-route-2 (commit 57b3bdc), every check, in ``func`` and
``shift`` at SS, TT and FF, with 6 jobs. It took 9 min 24 s. The verdict
was SIGNOFF FAIL with 26 checks passed and one failure, which belongs to
the testbench.

::

    PASS  structure    7 of 7 items passed, 19 s
            note: unread inputs that are listed: 36
    PASS  electrical   13 of 13 items passed, 61 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  drc          3 of 3 items passed, 495 s
            note: 13923 markers lie in 11 rules that stock blocks break too, and are not judged
    FAIL  mutants      1 of 2 items passed, 560 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2000.3 wire_length_um=63654 power_mw=3.8638
             setup_slack_ns=0.004848 hold_slack_ns=0.006938

2. Before and after
===================

The checks that failed in tkmu_tile-signoff-1 are compared below.

============  ==========================  ==========================
Check         tkmu_tile-signoff-1         tkmu_tile-signoff-2
============  ==========================  ==========================
structure     36 unread inputs            pass, 36 listed
electrical    18 ports without buffer     pass
drc           51 markers of V1.S.3        pass
gatesim       21 of 22 (case file read    pass, 24 of 24
              while rewritten)
mutants       23 of 30                    23 of 30
record        no row                      recorded
setup slack   +14.5 ps                    +4.8 ps
hold slack    +2.6 ps                     +6.9 ps
cell area     1,967.7 um2                 2,000.3 um2
power         3.77 mW                     3.86 mW
============  ==========================  ==========================

3. Open
=======

The seven surviving mutants are in the testbench's reach, not the
layout's, and are listed in ``tb/pending``. They are a phi and an eta
window bit and a range constant of the lanes' window limits, a bit of
the phi square, the top bit of the winner key, the test enable of a loop
clock gate, and two lane resets (``last_marker`` and ``s4_near``).

Setup slack fell from +14.5 to +4.8 ps because the port buffers and the
deeper tree took up the margin. A third whole run was not made, so the
verdict with the pending row in place (SIGNOFF OPEN) was not seen.
