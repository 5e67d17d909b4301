================================================
tkmu-signoff-4 : whole sign-off of the last top
================================================

1. Run
======

The layout of tkmu-route-3 (flow commit 6e9f3ad, frozen RTL b962005) was
judged by ``signoff run signoff/tkmu.toml -j 6 --record`` at commit
803c990, with every check in both modes at SS, TT and FF, the tile as a
hardened block from its committed views, its GDS and its own passing run
(tkmu_tile-signoff-3), and each SRAM as a black box of 1.5 mW. The run
took 47 min, of which the DRC deck took most. It wrote the top's figures
into runs/signoff.csv.

2. Results
==========

Twenty-six checks passed, among them drc, lvs, routing, grid, macros,
equiv, rtl, gatesim, structure, crossings, bench, coverage, mutants,
power, levels and goals. The items that fail are all listed in
signoff/pending, so with the stale record row removed the verdict is
OPEN::

    fail setup/func/SS: -0.034572 ns (at least 0), sec0_data[55] to g_sector[0].u_lane.pin_data[55]$_DFF_P_/D; 514 of 14808 endpoints miss
    fail port_skew/func/SS/clk: 0.041258 ns (at most 0.03465), u_output.out_data[0]$_DFF_P_/CLK at 0.6174, mean 0.6587
    fail slew/func/TT: 85.771 ps (at most 60), u_reset.tile_rst_n[6]$_DFF_P_/CLK; 45 of 9936 pins over
    fail drop/VSS: 2.1289 % (at most 2), 14.9 mV at rebuffer10233 (390.987, 0)

The main figures, beside those of the last whole run on the second layout,
are given below.

========================  ==================  ==================
Figure                    tkmu-signoff-2      tkmu-signoff-4
========================  ==================  ==================
Setup slack, SS           -7.7 ps             -34.6 ps
Hold slack                -4.7 ps             +4.1 ps
Output port skew, SS      57.6 ps             41.3 ps
Clock slew at TT          258 ps              85.8 ps
IR drop, VSS              2.68%               2.13%
Power                     175 mW              173.8 mW
Placed cells              65,504              65,250
DRC, LVS                  pass, pass          pass, pass
========================  ==================  ==================

3. Causes left open
===================

The sector inputs miss setup because the top's clock reaches its registers
about 640 ps after the port, and the 5% derates on that path count against
the 280 ps input budget, which sign-off measures from the mean arrival. A
shorter trunk, or a smaller balance target for the south band, is the next
step. The output registers sit 41 ps ahead of the mean, where 34.65 ps is
allowed. The reset copies' clock slew and the VSS drop beside SRAM 5 are
local and have not been worked on.
