==========================================
tkmu-place-1 : first placements of the top
==========================================

1. Run
======

The top was synthesized at full size with the tiles and the sector SRAMs as
black boxes, the tile read by the timing model of tkmu_tile-place-1, and
placed on the designed floorplan. Timing is at SS (0.63 V, 100 C) with scan
flops, an ideal clock, 5% derates (10% on the SRAM's delays) and 21 ps of
setup uncertainty, on wires estimated from the placement. This record
covers the runs on RTL e28eef9 and 26dd047 that found the faults of the
flow, up to flow commit ed1fe9f. Each run of the stages took under two
minutes on four threads.

2. Floorplan
============

The tile is 50.760 x 97.200 um, not the 35.0 um wide tile that the plan
assumed, so the floorplan derives a wider strip from the abstract. Tile
origins are kept on a 0.144 um step, the common pitch of the M3 and M5
tracks on which the tile's pins lie. The sizes are given below.

====================  ==========================================
Item                  Size
====================  ==========================================
Die                   893.808 x 159.840 um (592 rows)
South band            893.808 x 43.20 um (160 rows)
Tile row              97.20 um (360 rows), tile pitch 54.864 um
North band            893.808 x 19.44 um (72 rows)
West and east ends    10.080 um and 10.008 um
====================  ==========================================

3. Faults and fixes
===================

3.1 Scan data paths in functional mode
--------------------------------------

The first placement failed by 856 ps on ``scan_in[26]`` to
``u_tile_13/scan_in[0]``, a path of about 700 um behind a 310 ps input
budget. The tile's timing model keeps the setup check of its scan inputs
although ``scan_en`` is held at 0, and the tails of the tile chains (four
flops each at the west end) are reached from the tiles' scan outputs up to
880 um away. With ``scan_en`` at 0 no scan data pin changes a register, so
the functional SDC now cuts the paths to the scan flops' ``SI`` pins and the
tiles' ``scan_in`` pins, which the shift mode times.

3.2 Weak buffers on the long legs
---------------------------------

With the scan paths cut, the worst flow-owned legs were the broadcast from
R2 to tiles 0 and 15 (-75 and -64 ps), the result bus (-59 ps) and the
load bus (-28 ps). Each ran 400 um or more on chains of BUFx2 and BUFx3
that only fixed slew. Setup repair now follows the design repair at
placement, and the layout tool's hook (``tools/``) keeps that repair working
on every endpoint within reach while RTL paths still miss. All these legs
then met.

::

    u_broadcast.g_r2[0].r2_valid[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    79.5    79.5
    rebuffer7287/Y (BUFx3_ASAP7_75t_L)  ... eight BUFx3 of 17 to 19 fF ...
    u_tile_0/grp_data[191] (tkmu_tile)                                          667.9
    library setup time                                                 -79.0   593.0
    slack (VIOLATED)                                                           -74.9

3.3 Status pins
---------------

``sts_ready`` is taken from the ``rst_n`` pin in one cycle, and ``rst_n``
enters at the west edge. Moving the status pins to the west end of the north
edge only moved the miss to the ``sts_err`` outputs (-66 ps), because the
status flops sit near their sources. The pins stay at the centre, and the
path is an RTL fault.

3.4 Placement density
---------------------

A target density of 0.75 instead of 0.60 was tried once, to shorten the
20 fF nets inside the muon queue, because global routing showed 13% usage
and no overflow. It made WNS and TNS worse and moved the broadcast legs
back to -71 ps, so 0.60 stays.

4. Results
==========

The runs are listed below in order.

=====  ========  ===============================================  =========  ============
Run    RTL       Change                                           WNS (ps)   TNS (ps)
=====  ========  ===============================================  =========  ============
a      e28eef9   first placement                                  -855.6     -462,101
b      e28eef9   tile scan inputs cut in functional mode          -627.8     -116,400
c      e28eef9   all scan data pins cut, setup repair             -497.4     -284,962
d      e28eef9   repair closes every reachable endpoint           -407.4     -251,559
e      e28eef9   status pins back at the centre                   -172.7     -220,176
f      26dd047   new RTL, flow ed1fe9f                            -291.4     -138,377
g      26dd047   density 0.75 (not kept)                          -339.9     -173,689
=====  ========  ===============================================  =========  ============

Run a was made on the working copy of that time rather than a commit. In
run f the misses were RTL stage depth, by unit of the endpoint: the muon
queue read side -291 ps (87 endpoints), the merge -183 ps, the loader
-157 ps and the insertion stages -149 ps (1,903 endpoints). Global routing
of run f had no overflow in any band.

5. Not checked
==============

Hold was not repaired and is read with an ideal clock (-7.0 ps). The scan
chains were stitched but not simulated. The false paths of section 3.1 rest
on ``scan_en`` reaching every scan flop's ``SE`` pin, which the scan swap
does, but no check of the netlist proves it yet.
