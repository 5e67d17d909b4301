=================================================
tkmu_tile-place-2 : tile placed with one slot
=================================================

1. Run
======

``SLOTS`` was set to 1 in RTL 434c255. The tile was synthesized, floorplanned,
swapped to scan flops and placed by ``make top-place`` from a clean build
folder at that commit, which builds the tile first. Timing is at SS with scan
flops, the RTL's clock gates, an ideal clock, 5% derates and 21 ps of setup
uncertainty, on wires estimated from the placement.

2. Results
==========

The run decided the tile's size for the top's floorplan. The figures are
given below, beside those of the two-slot tile of tkmu_tile-place-1.

======================  ====================  ====================
Figure                  tkmu_tile-place-1     tkmu_tile-place-2
======================  ====================  ====================
SLOTS                   2                     1
Synthesized cells       23,189                12,744
Placed cells            23,819                13,113
Cell area               3,306.8 um2           1,877.6 um2
Die                     50.760 x 97.200 um    28.836 x 97.200 um
Utilization             67.7%                 67.9%
Flops, chains           2,644, 2 x 1,322      1,803, 902 and 901
WNS, TNS at SS          -22.5 ps, -174.8 ps   0 ps, 0 ps
Worst setup slack       -22.5 ps              +16.0 ps
Worst hold, ideal       -6.4 ps               -7.7 ps
======================  ====================  ====================

The worst path now runs from the registered product of curv_w and the muon's
pT into the high half of a lane's curvature product in S1, with 16 ps to
spare. The floorplan check (``scripts/check_floorplan.py``) passes all 41
items on this tile and the top of tkmu-place-3.

3. Not checked
==============

Hold is not repaired before the clock tree, and no clock tree, routing or
extraction was run.
