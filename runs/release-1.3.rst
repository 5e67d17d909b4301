==================================
release-1.3 : SORACTE-TKMU 1.3
==================================

1. Run
======

Release 1.3 is commit 7642af7. It keeps the RTL (c73d7ea), the outlines,
the pins and the port contract of release 1.2 (5ea456b), and adds spare
cell groups to both levels (specification, section 9.6; spares-1), reads
one corner a session in the routed repair and the ECO stage
(input-hold-1), puts a repeater on the trunk's root wire, gives the trunk
three times the spacing, aims each tile with its earliest register, and
removes the last row along the north edge. The commit was cloned into an
empty folder, with an empty build folder, and ``make signoff
SIGNOFF_CORES=10 SIGNOFF_RECORD=--record`` was run once, on 2026-12-21
from 17:27 to 18:25 UTC (57 min 53 s wall, on a machine shared with other
runs). It rebuilt both levels from synthesis to GDS on the make files'
thread counts (six for the tile, four for the top), ran the sign-off
command on the tile (tkmu_tile-signoff-15) and on the top with the tile as
a hardened block (tkmu-signoff-22), each writing its figures to
``runs/signoff.csv``, then built the hand-off views and ran every own
check. ``signoff run --release`` then judged the tile again
(tkmu_tile-release-5, ``-j 4``, 17:46 to 18:01) and the top
(tkmu-release-5, ``-j 8``, 18:21 to 19:03).

Two earlier clean builds were stopped. The build of a4403de failed the
tile's ``equiv``: the sign-off left the next state of two spare flops on
the leaf of the tile's result gate undecided (tkmu_tile-signoff-13, review
row SP9), so the tile's spare flops now take the pipeline gates' leaves.
The build of f7ca204 passed the tile (tkmu_tile-signoff-14,
tkmu_tile-release-4) and failed the top's IR drop on VSS::

    fail drop/VSS: 2.4044 % (at most 2), 16.8 mV at rebuffer867 (280.233, 159.84)

All nodes over 12 mV lay on the top ground rail along the north edge,
under the muon and output pins, which keep the grid's vias off that rail
as the sector pins do on the south edge. The last row is removed, as the
first row already was, and a trial of that layout passed ``ir``
(exp2, ``--only ir,slack,electrical,clocks,parasitics``) before this
build, which gave the same ``final.def``.

The tile's ``final.def`` has SHA-256 c17ecf782692 and the top's
398066f7a5c4, as in the flow runs tkmu_tile-route-4 and tkmu-route-21.

2. Verdicts
===========

The verdict lines of ``make signoff`` are given below. The record check
is not applicable in a run that writes the record::

    SIGNOFF PASS tkmu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS tkmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, which check the record too, gave::

    SIGNOFF PASS tkmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS tkmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks that ``make signoff`` ran after them are listed below.
``make signoff`` ended with exit 2, because ``spare-check`` failed at the
top.

=======================  ======================================================
Check                    Result
=======================  ======================================================
``views``                hand-off views of both levels built, with the spare
                         lists
``check-views-lef``      pass, 32 items (tile) and 35 items (top)
``check-views-flat``     pass at SS and FF
``check-views-ports``    pass at SS, TT and FF
``floorplan-check``      pass; the tile's placed utilization is 68.8%
                         without the spares and 70.2% with them
``route-check``          pass
``check-vt``             pass, 0% SLVT on both levels
``checks``               pass, the flat timing and skew checks fail on damaged
                         inputs as they must
``lockup-check``         pass, 140 latches
``flat-timing``          pass at SS and FF: adv +218.1 ps, R2 to R3 +25.2 ps,
                         all paths +11.7 ps at SS; hold +5.2 ps at FF; skew
                         55.0 and 57.9 ps
``scan-sim``             pass, every chain of both final netlists
``xcheck``               pass
``equiv-tile``           pass
``equiv-top``            pass
``hold-cells``           pass, 1,741 hold cells and 830 delay cells (top), 667
                         hold cells (tile)
``spare-check``          tile pass; top fail, one register 22.54 um from a
                         complete group against 20 um
=======================  ======================================================

The missed reach was then listed in ``signoff/pending``
(``spare_reach_tkmu``), and ``make spare-check`` at bd2a181 read the same
build as open::

    OPEN  register g_sector\[6\].u_lane.sram_waddr\[2\]$_DFF_P_ is 22.54 um
          from the nearest complete group (063), beyond the reach of 20 um
          (listed as spare_reach_tkmu)
    SPARE CHECK OPEN: ...

3. Spares
=========

The spare check's census of the release layouts is given below. Found and
planned agree for every kind and band.

=====================  ======  ===========  ===========  ======  =========================
Level                  Groups  Spare flops  Area (um2)   Share   Worst register distance
=====================  ======  ===========  ===========  ======  =========================
tile                   18      36           39.1         1.93%   13.99 um (reach 15 um)
top, south band        50      100
top, north band        33      66
top                    83      166          179.5        2.32%   22.54 um (reach 20 um)
=====================  ======  ===========  ===========  ======  =========================

A group holds two flops, two NAND2, two NOR2, two inverters, an AOI21, an
OAI21, an XOR2, an XNOR2, a buffer and a delay cell, with a clock gate in
every fourth group and a tie cell for every eight tied pins. No top
register lies west of the first tile, so the west band has no group.

``make spare-power`` on the release layouts at TT gives each tile's spares
0.037 uW of leakage and 54.4 uW in the clock pins of their flops, and the
top's 0.17 uW and 375.9 uW, at the timer's default activity with every
tie constant: about 1.25 mW for the block, of which 0.87 mW in the
sixteen tiles.

4. Against release 1.2
======================

The sign-off's figures of both releases are given below (tkmu_tile-signoff-11
and tkmu-signoff-17 for release 1.2). Setup is between flip-flops.

============================================  ================  ================
Figure                                        release 1.2       release 1.3
============================================  ================  ================
tile: placed cells                            14,230            14,554
tile: spares (cells, area)                                      316, 39.1 um2
tile: setup, function, SS / FF                +13.7 / +95.0     +13.7 / +95.0
tile: hold, SS / FF (both modes)              +4.5 / +3.0       +5.3 / +2.6
tile: port skew                               21.1              22.2
tile: clock slew at TT                        31.4              31.3
tile: mean clock arrival at SS                139.6             140.7
tile: hold cells                              656               667
tile: power at the workload, mW               3.852             3.889
tile: clock power, mW                         0.608             0.621
tile: IR drop                                 0.27%             0.34%
top: placed cells                             45,562            46,396
top: spares (cells, area)                                       1,453, 179.5 um2
top: setup, function, SS / FF                 +14.2 / +201.8    +24.5 / +186.8
top: setup, shift, SS / FF (ns)               3.94 / 4.43       4.01 / 4.45
top: hold, function, SS / FF                  +23.8 / +0.7      +25.1 / +2.6
top: hold, shift, SS / FF                     +23.8 / +0.7      +25.1 / +2.6
top: port skew                                18.1              27.9
top: clock slew at TT                         26.2              29.1
top: mean clock arrival over all sinks, SS    549.2             529.1
top: hold cells and clock delay cells         2,750             2,571 (1,741 + 830)
top: lockup latches                           141               140
top: IR drop                                  1.56%             1.43%
top: power at the workload, mW                164.8             166.6
top: power less the SRAMs' estimate, mW       89.5              91.2
top: the top's own power less its tiles, mW   27.9              29.0
top: clock power, mW                          10.4              10.5
flat: adv, R2 to R3, all setup at SS          +174.2, +19.7,    +218.1, +25.2,
                                              +12.5             +11.7
flat: hold at FF, skew SS / FF                +5.1, 71.2 / 60.2 +5.2, 55.0 / 57.9
flow: top registers SS, spread                527.9 to 587.8,   514.9 to 553.7,
                                              59.9              38.8
flow: tile registers' mean SS                 541.6             546.4
mutants, tile and top                         29/30, 28/30      29/30, 28/30
============================================  ================  ================

Five figures moved below release 1.2's. The top's port skew rose by
9.8 ps, because each tile is now aimed with its earliest register: the
tiles' registers lie 11.8 ps after the top's in the flow (6.3 ps before
in release 1.2), and the tiles' 29,000 registers pull the mean of all
registers, from which the port registers are measured, after the top's
port registers. Setup at FF fell by 15.0 ps and is set by an input
path (``sec6_data[55]`` into its lane register), whose budget counts from
the port reference; its cause was not traced further. The tile's hold at
FF fell by 0.4 ps: the ECO stage repairs it to 3 ps in the flow's timing,
which reads the worst path (``grp_data[101]`` into ``r3_eta[21]``)
0.75 ps above the sign-off on this layout. Flat setup at SS
fell by 0.8 ps on a path inside ``u_tile_7``, against +13.7 ps in the
tile's own sign-off. The tile's IR drop rose from 0.27% to 0.34% with the
spares and the cells that came with them, within its 1.0%. The SRAMs'
estimate (75.3 mW) is unchanged, and the spares account for about 1.25 mW
of the 1.8 mW added.

5. The metal-only dry run
=========================

The dry runs of eco-metal-1 were made on earlier layouts with spares
(5464b74 and 55f3756). On the release layout, ``make eco
ECO=spare_inv_tile LEVEL=tkmu_tile`` at bd2a181 passed the output of
``r3_index[35]`` through the inverter pair of spare group 010: no cell
added, moved or resized, 4 nets rerouted, no neighbour shifted, no router
violation, and setup and hold of every scene within 0.03 ps of the
frozen layout (SS setup +11.70 ps before and after, FF hold +3.37 to
+3.40 ps). Its sign-off (``make eco-signoff``) and the top's change on the
release layout are recorded in eco-metal-1 as they end.

6. Not checked
==============

- ``make mutant-proofs`` was not run, as ``make signoff`` does not run it.
- The metal-only changes were not carried into the tile's views, so the
  top was not timed with a changed tile.
- The spare flops' power is an estimate at the timer's default activity,
  not the workload's.
