=====================================================================
tkmu-route-4 : lockup latches, reference pin, SRAM clock buffers
=====================================================================

1. Run
======

The top was built again from synthesis by ``make top-gds`` with the flow of
commit 9bbf378 (frozen RTL b962005), on the make files' four threads, and
the picture and band cuts were drawn from it. The tile was not changed. The
flow took about 5 minutes to GDS.

2. Changes
==========

The changes since tkmu-route-3 are listed below with the fault that each
answers.

=========================================================  =================================================
Change                                                     Fault
=========================================================  =================================================
lockup latch wherever a scan input takes data from          shift hold rested on the skew between taps
another tap or from a tile (714 latches)
constraints read after the wires are estimated, at the     port reference 60 ps early in the flow, so the
clock and routing stages                                   sector inputs missed setup by 34.6 ps at sign-off
output registers aimed 15 ps behind the registers' mean    port skew 41.3 ps against 34.65 ps
one clock buffer for each SRAM beside its clock pins       leaf loaded to 66 fF, clock slew 85.8 ps at TT
no cell row at y = 0                                        VSS drop 2.13% against 2.0%
=========================================================  =================================================

The reference pin was found by timing the same layout in the flow's own
session with the constraints read before and after the parasitics. The
sector input path from ``sec0_data[55]`` went from +51.4 ps to +14.4 ps at
SS, with the reference register's clock 64 ps later, as sign-off has it::

    constraints before wires   REFPIN g_chain[0].u_stage.keys[20]/CLK   663.6 ps late arrival
    constraints after wires    REFPIN g_sector[0].u_lane.sram_wdata[24]/CLK

3. Results
==========

The figures of the extracted layout, from the flow's own extraction, are
given below.

==========================  ============  ============
Figure                      SS            FF
==========================  ============  ============
Setup, function             -0.0 ps       +136.3 ps
Hold, function              +37.4 ps      +8.9 ps
Hold, shift                 +32.9 ps      +5.2 ps
Mean top register arrival   641 ps        416 ps
Output registers            632 ps        405 ps
SRAM clock pins             660 to 682    425 to 441
Skew across the hierarchy   70 ps         38 ps
==========================  ============  ============

The layout has 66,098 cells of 9,199 um2, 714 of them lockup latches.
Global routing ended with no overflow after three extra passes, and
detailed routing with no violation. The scan chains hold 905 and 906 flops
(tile chains) and 1,143 to 1,276 flops (top chains).

4. Left open
============

The routed repair still gives the sector inputs more hold buffers than the
sign-off needs. The path from ``sec6_data[4]`` carries eight and keeps
45.6 ps of hold slack at FF, while its setup at SS is +3.1 ps at sign-off
and -5.8 ps in the flat timing. The cause in the repair's view of hold was
not found.

Two trials on this layout's clock stage were judged by a partial sign-off
(``--only slack``) and not taken. Both left hold repair to the routing
stage alone, which the flat timing then passed, but sign-off found hold at
FF in the ``shift`` mode a little short on the same kind of path::

    no hold repair at the clock stage              60,770 cells   setup +5.9 ps   hold -2.3 ps  (sec7_data[48])
    the same, 10 ps of hold margin at routing      60,854 cells   setup +0.4 ps   hold -1.1 ps  (sec7_data[48])

A third trial removed spare hold buffers from the routed database: a
session that extracts the routed top chose, on every input path with less
than 30 ps of setup at SS, as many hold buffers as left 12 ps of hold, and
a second session removed them and routed the changed nets again (509
buffers from 359 paths, no router violation). The partial sign-off
then read setup +2.0 ps at SS, now on an internal path
(``u_loader.bus_data[4]`` to ``g_load[6].u_stage.ld_data[4]``), and hold
+6.1 ps, and the flat timing still read -4.0 ps on ``sec2_valid``. The
gain did not justify a new layout stage, and it was not taken.
