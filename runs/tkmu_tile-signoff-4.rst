=====================================================
tkmu_tile-signoff-4 : the tile judged on this machine
=====================================================

1. Run
======

The tile was rebuilt from a clean build folder on this machine and judged
whole by ``signoff run signoff/tkmu_tile.toml -j 8 --record`` at commit
306c1a7. The top's whole run needs a passing run of the tile on the same
GDS, and the earlier one (tkmu_tile-signoff-3) was made on another
machine's build. The rebuilt LEF and Liberty at SS, TT and FF equal the
committed views byte for byte.

2. Results
==========

The verdict is ``SIGNOFF PASS tkmu_tile: 27 passed``. Every figure equals
that of tkmu_tile-signoff-3, as given below.

=========================  ===================
Figure                     tkmu_tile-signoff-4
=========================  ===================
Setup slack, SS            +4.8 ps
Hold slack, FF             +6.9 ps
IR drop, VSS               0.22%
Mutants, all and control   29 of 30, 18 of 20
Lines and branches         100%, 100%
Placed cells               14,395
Power                      3.86 mW
=========================  ===================
