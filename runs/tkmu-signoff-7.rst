=====================================================
tkmu-signoff-7 : whole sign-off of the top, PASS
=====================================================

1. Run
======

The layout of tkmu-route-4 (flow 9bbf378, frozen RTL b962005) was judged
by ``signoff run signoff/tkmu.toml -j 8 --record`` at commit d752f18, with
every check in both modes at SS, TT and FF, the tile as a hardened block
from its committed views and its own passing run (tkmu_tile-signoff-4), and
each SRAM as a black box of 1.5 mW. The run took 40 minutes, most of it in
the DRC deck. It wrote the top's figures into runs/signoff.csv.

The run before it on the same layout, tkmu-signoff-6, failed only on
``levels``, because the tile had not yet been judged on this machine's
rebuild, and so counted no power for the tiles (112.9 mW).

2. Results
==========

The verdict is ``SIGNOFF PASS tkmu: 29 passed``. The main figures, beside
those of tkmu-signoff-4, are given below.

========================  ==================  ==================
Figure                    tkmu-signoff-4      tkmu-signoff-7
========================  ==================  ==================
Setup slack, SS           -34.6 ps            +1.5 ps
Hold slack                +4.1 ps             +7.5 ps
Output port skew          41.3 ps             19.3 ps
Clock slew at TT          85.8 ps             33.6 ps
IR drop, worst rail       2.13% (VSS)         1.08% (VDD)
Mutants, all and control  28 of 30, 15 of 20  28 of 30, 15 of 20
Lines and branches        99.8%, 99.3%        99.8%, 99.3%
Power                     173.8 mW            174.7 mW
Placed cells              65,250              66,098
DRC, LVS                  pass, pass          pass, pass
========================  ==================  ==================

Some lines of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  structure    7 of 7 items passed    (latches that are listed: 714)
    PASS  levels       tkmu_tile build/signoff/tkmu_tile/report.json says PASS
    SIGNOFF PASS tkmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3. Notes
========

The sign-off's own figure ``clock_skew_ns`` reads 180.6 ps. It counts the
lockup latches, which take their launching flop's leaf on purpose, among
the registers. The skew across the hierarchy over edge-triggered clock
pins is 70.4 ps at SS (flat-timing-2).

Setup at SS is met by 1.5 ps on the sector input ``sec7_data[59]``, and
the flat timing of the same layout reads -5.8 ps on ``sec6_data[4]``.
The sector inputs carry more hold buffers than sign-off needs, which is
left open as ``flat_timing_routed``. Five control mutants survive, among
them the tile's lane reset and a bank compare in the collection logic; the
bars are met and no test was added for them.
