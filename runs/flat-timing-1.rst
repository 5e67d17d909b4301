================================================
flat-timing-1 : flat timing across the hierarchy
================================================

1. Run
======

``make flat-timing`` linked the top's final netlist of tkmu-route-3 with
the tile's final netlist of tkmu_tile-route-2 for all sixteen copies, read
the top's SPEF and the tile's SPEF once for each instance, and timed the
top's functional constraints with propagated clocks, at SS and at FF in
sessions of one corner each. The adv paths run from the sixteen adv
registers through the tile pins into the tiles' clock gate enables, and the
broadcast paths from R1 to R2 and from R2 through the ``grp_*`` pins into
R3. No exception names either.

2. Results
==========

The worst slack of each group is given below.

==========================  ============  ============
Paths                       SS            FF
==========================  ============  ============
adv, setup                  +73.9 ps      +380.7 ps
adv, hold                   +228.3 ps     +103.5 ps
R1 to R2, setup             +186.9 ps     +431.2 ps
R1 to R2, hold              +98.6 ps      +35.7 ps
R2 to R3, setup             +12.1 ps      +306.8 ps
R2 to R3, hold              +67.9 ps      +25.9 ps
all paths, setup            -33.1 ps      +140.9 ps
clock skew, 38,792 pins     78.1 ps       58.3 ps
==========================  ============  ============

The adv and broadcast paths meet setup and hold at both corners, so the
acceptance condition on them holds. The one failing group is setup over
all paths at SS, whose worst path is ``sec6_data[56]`` into its pin
register: the input budget miss that sign-off lists as
``tkmu:slack:setup/func/SS``. Skew across the hierarchy, from the earliest
output register to the latest SRAM clock pin, stays under the 120 ps
target.

The first run, on the top's route of tkmu-route-1, had R2 to R3 setup at
+23.4 ps and skew of 92.7 ps at SS. One set of RC rules serves both
corners, so SS and FF differ only in the cells.
