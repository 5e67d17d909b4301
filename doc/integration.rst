=================================
SORACTE-TKMU integration notes
=================================

1. Block
========

SORACTE-TKMU is delivered as one hardened block, ``tkmu``, which the chip
places as a macro. It contains sixteen copies of the hardened tile
``tkmu_tile``, one muon slot each, and eight sector SRAMs
(``fakeregfile_128x64``). The block has one clock, ``clk``, at 693 ps
(1.443 GHz), and one supply pair, ``VDD`` and ``VSS``. It uses the routing
layers M1 to M7, and the chip may route over it on M8 and above.

These notes describe release 1.5, commit bd3e967, whose sign-off is
recorded in run release-1.5. Release 1.5 keeps the RTL, outline, pins,
port contract, spare plan and tile layout of release 1.4 (2e1e7d2), and
lays the top out again with its clock trunk on a routing rule that the
router keeps (the specification, section 8.1). Its placement, clock
insertion, chain order, hold cells and spare sites therefore differ from
release 1.4, and a chip that takes release 1.5 must take its views,
netlist and spare lists as a set. Its clock insertion lies about 85 ps
earlier than in release 1.4 (section 3).

The block is a strip of 4:1. The tracker link layer on the south edge and
the global-trigger interface on the north edge set its height, and its
length is four times that height. Its outline and regions are given below
(the specification, sections 9.1 and 9.2).

====================  ==========================================================
Item                  Value
====================  ==========================================================
die                   639.36 x 159.84 um, 102,195 um\ :sup:`2`, 592 rows of
                      0.27 um
south band            y = 0 to 43.2 um (160 rows)
tile row              y = 43.2 to 140.4 um (360 rows)
north band            y = 140.4 to 159.84 um (72 rows)
tiles                 16 of 28.836 x 97.2 um in R0, tile ``k`` at
                      x = 10.368 + 39.312 k um
tile pitch            39.312 um
channels              10.476 um between tiles, with no rows
ends of the tile row  10.368 um at the west end and 10.476 um at the east end
SRAMs                 8 of 8.36 x 33.6 um, flush with the south edge
====================  ==========================================================

SRAM ``s`` lies under tiles 2s and 2s + 1. SRAMs 0 to 3 are mirrored (MY)
at x = 10.368 + 78.624 s um, and SRAMs 4 to 7 are in R0 at x = 384.608 +
78.624 (s - 4) um, so the pin edge of every SRAM faces the centre of the
strip. The channels carry only the few top nets that cross the tile row, on
M5 and M7. The first cell row along the south edge and the last along
the north edge are left empty.

2. Pins
=======

The signal pins sit on three edges, and the east edge has none (the
specification, section 9.3). Positions are the centres of the pins, in um
from the lower left corner of the die. Each pin is snapped to the nearest
track of its layer, so the LEF gives positions that differ from these by
less than one track. The interfaces are given below.

=========================  =====  =====  =====  =================================  =========
Interface                  Pins   Edge   Layer  Span                               Pitch
=========================  =====  =====  =====  =================================  =========
sector lanes ``sec0_*``    528    south  M5     66 pins per sector over 36 um      0.545 um
to ``sec7_*``                                   beside the pin edge of its SRAM
muon lane ``mu_*``         66     north  M5     x = 243.68 to 315.68               1.091 um
output ``out_*``           66     north  M5     x = 323.68 to 395.68               1.091 um
status ``sts_*``           9      north  M5     x = 399.68 to 409.68               1.111 um
``clk``                    1      west   M4     y = 39.2
``scan_en``                1      west   M4     y = 37.2
``rst_n``                  1      west   M4     y = 139.4
``scan_in``, ``scan_out``  80     west   M4     y = 45.2 to 137.4                  1.1525 um
=========================  =====  =====  =====  =================================  =========

Each span is divided evenly among its pins, and the first pin sits half a
pitch inside the span. Within a span the pins are in the order ``valid``,
``last``, then ``data[0]`` to ``data[63]``, from west to east. The status
pins run ``sts_ready``, then ``sts_err[0]`` to ``sts_err[7]``. On the west
edge the scan pins are in pairs, ``scan_in[c]`` below ``scan_out[c]``, with
``scan_in[0]`` at the bottom (y = 45.776) and ``scan_out[39]`` at the top
(y = 136.824). ``clk`` and ``scan_en`` sit at the top of the south band,
where the clock trunk runs east, and ``rst_n`` sits just below the north
band, where the reset pipeline starts. The centre of the north edge is at
x = 319.68, with the muon lane west of it and the output and status pins
east of it.

The sector lanes run from west to east. The pins of sectors 0 to 3 start
3 um east of their SRAM's pin edge, and those of sectors 4 to 7 end 3 um
west of it. Their places are given below.

======  =========  ===========  =============  ==================  ======================
Sector  SRAM x     Orientation  SRAM pin edge  Pin span            ``valid`` to
                                                                   ``data[63]``
======  =========  ===========  =============  ==================  ======================
0       10.368     MY           18.728         21.728 to 57.728    22.001 to 57.455
1       88.992     MY           97.352         100.352 to 136.352  100.625 to 136.079
2       167.616    MY           175.976        178.976 to 214.976  179.249 to 214.703
3       246.240    MY           254.600        257.600 to 293.600  257.873 to 293.327
4       384.608    R0           384.608        345.608 to 381.608  345.881 to 381.335
5       463.232    R0           463.232        424.232 to 460.232  424.505 to 459.959
6       541.856    R0           541.856        502.856 to 538.856  503.129 to 538.583
7       620.480    R0           620.480        581.480 to 617.480  581.753 to 617.207
======  =========  ===========  =============  ==================  ======================

The M5 pins are 0.024 um wide and 0.084 um deep, and the M4 pins 0.084 um
deep and 0.024 um high. The port list and directions are those of the
interface description, section 1.

3. Clock
========

``clk`` enters at the west edge and drives an H-tree trunk along the top of
the south band, on M6 and M7, with balanced taps for the sixteen
tile clock pins and for the top's register groups in both bands. After
routing, the leaves are balanced again on the extracted wires, to the
arrival that three quarters of them reach, and the tiles are delayed until
their earliest registers reach it. The output registers take a tap of their own, aimed at the
mean arrival of the top's registers (the specification, section 8.1). In
``func`` the clock runs at 693 ps and in ``shift`` at 10 ns.

The chip's clock tree sees ``clk`` as one pin with the insertion given
below. The chip must balance that pin so that the mean arrival at the top's
registers lines up with the clock of the chip's own registers on the
sector, muon and output interfaces, because every port budget of section 4
counts from that mean. The figures are those of run tkmu-route-26, the
layout of release 1.5, from ``clk`` to the clock pins, in the flow's own
timing of its extraction, midway between early and late arrival. The
flow's extraction is calibrated to the sign-off's (extraction-1), and the
sign-off's mean over all clock sinks is given in section 9.

=================================  ===========================  ===========================
Sinks (run tkmu-route-26)          SS, mean (range)             FF, mean (range)
=================================  ===========================  ===========================
top registers                      520.5 ps (504.8 to 576.4)    359.4 ps (341.9 to 415.5)
tile registers                     530.5 ps (498.8 to 562.3)    368.9 ps (348.9 to 393.3)
SRAM clock pins                    516.8 ps (508.4 to 522.7)    351.1 ps (343.2 to 362.5)
output registers                   521.9 ps (519.0 to 524.1)    344.3 ps (342.9 to 349.1)
skew across the hierarchy          77.6 ps (77.6 with the       73.6 ps (73.6 with the
                                   output registers)            output registers)
=================================  ===========================  ===========================

Release 1.4 put the top's registers at 605.1 ps (586.4 to 670.1) and the
tiles' at 612.1 ps at SS (tkmu-route-23). The latest top registers of
release 1.5 are those of the merge's compare gate (``u_merge.west_held``).
The Liberty views carry the insertion on ``clk`` in their arcs, so a chip
that times the block with them needs no separate latency for it.

4. Port timing
==============

Every port is synchronous to the rising edge of ``clk``. The constraints
delivered with the block (``constraints/tkmu.func.sdc`` and
``constraints/tkmu.shift.sdc``) count every port delay from the reference
edge, which is the clock at the top register whose arrival lies nearest the
mean of the top's registers at every corner. That edge is the one that the
chip's tree must line up with its own registers (section 3). The budgets
in ``func`` are given below.

=====================================  ======  =========  =========
Ports                                  Dir     Max delay  Min delay
=====================================  ======  =========  =========
``sec*_valid``, ``sec*_last``,         input   280 ps     0
``sec*_data``
``mu_valid``, ``mu_last``,             input   310 ps     0
``mu_data``, ``rst_n``
``out_*``, ``sts_*``, ``scan_out``     output  350 ps     0
=====================================  ======  =========  =========

An input must be stable at its pin from the given delay after the
reference edge until that edge in the next cycle. An output reaches its pin
within 693 - 350 - 21 = 322 ps of the reference edge, which leaves the
350 ps of output delay to the chip's wire and capture register (the
specification, section 10.4). Because the minimum delays are 0, the block
assumes that no input changes before the reference edge, and its outputs
change no earlier than that edge. A chip register that is clocked away from
the reference edge must cover the difference with its own delay for hold.

The other settings of the constraints are given below.

=============================  ==================================================
Setting                        Value
=============================  ==================================================
clock uncertainty              21 ps setup, 8 ps hold
on-chip variation              derate of 5% on cells and nets, 10% on the SRAMs
driving cell of every input    ``BUFx4_ASAP7_75t_R``
load on every output           5 fF
=============================  ==================================================

``scan_en`` and ``scan_in`` carry the muon lane's budget in ``func``, but
``scan_en`` is held at 0 there and the scan data paths are cut, because
they change no register in that mode. They are timed in ``shift``, where
``scan_en`` is a timed input too (section 7). In ``shift`` every input and
output has a maximum delay of 3,000 ps (30% of the 10 ns period) and a
minimum delay of 0, from the same reference.

The sector inputs are the top's tightest paths at SS (tkmu-signoff-7,
flat-timing-2), so a change of their budget or of the block's insertion
must be timed again with the block's views. The Liberty view of the top
reads input hold at most 0.9 ps better than the sign-off does (section
9.2).

5. Reset
========

``rst_n`` is synchronous and active low, and ``clk`` must run while it is
low. It must be held low for at least 16 cycles. It is registered at the
west end and reaches every unit and every tile through at most seven
pipeline registers (the specification, section 7). Edge ``r`` is the first
rising edge at which ``rst_n`` is sampled low, and cycle 0 is the first
edge at which it is sampled high again. The sequence is given below.

=================  =================================================================
Cycle              Behaviour
=================  =================================================================
r to r + 6         the reset travels down its pipeline, and outputs may still change
r + 7 and later    ``out_valid``, ``out_last``, ``sts_ready`` and ``sts_err`` are 0
0 to 7             every lane ignores beats, and ``sts_ready`` stays 0
8                  ``sts_ready`` rises, and a beat with ``first`` starts a frame
=================  =================================================================

Each port behaves as given below during and after the reset.

====================================  ==============================  =============================================
Port                                  During reset                    After reset
====================================  ==============================  =============================================
``sec*_*``, ``mu_*``                  ignored                         ignored in cycles 0 to 7, then each lane
                                                                      waits for a beat with ``first``
``out_valid``, ``out_last``           0 from ``r`` + 7                0 until the first event leaves
``out_data``                          no meaning                      meaningful only while ``out_valid`` is 1
``sts_ready``                         0 from ``r`` + 7                0 in cycles 0 to 7, 1 from cycle 8
``sts_err``                           0 from ``r`` + 7                set by the conditions of the specification,
                                                                      section 6
====================================  ==============================  =============================================

A beat counts as the first of a frame only when its ``first`` bit (bit 58
of the lane word) is set. After cycle 8 each lane drops beats until its
first beat with ``first``, and the first dropped beat sets ``sts_err[7]``.
A lane that was in the middle of a frame when the reset ended therefore
loses the rest of that frame. A reset empties both banks, the muon FIFO and
the tiles, and sets every configuration register to 0, so the sender must
send the configuration again after every reset (the interface description,
section 6, and the specification, section 7).

6. Supply and power grid
========================

The block's supply pins are its M7 straps, which run vertically over the
whole height of the strip. The chip's grid lands on them from M8, with feed
points along every strap and spread over the length of the strip. The
straps are given below.

=======  ====================================  =====  ==========  ========
Net      Centres                               Count  Width       Length
=======  ====================================  =====  ==========  ========
``VSS``  x = 1.35 + 5.4 k um                   119    0.288 um    159.84 um
``VDD``  x = 4.05 + 5.4 k um                   118    0.288 um    159.84 um
=======  ====================================  =====  ==========  ========

Below M7 the top has M6 straps at a 5.4 um pitch across both bands and
over each SRAM, M5 straps at a 5.4 um pitch, and M1 and M2 rails on every
row. The M7 straps join the tiles' M6 supply pins directly. Each M6 to M7
connection is one bar cut across the strap at a 78 nm pitch along it, to
meet the V6 spacing rule (``flow/tkmu/floorplan.tcl``).

The static drop is limited to 3% per rail, and that limit is shared as
given below (the specification, section 9.5).

=======  ==================================  ====================================
Level    Share                               Measured from
=======  ==================================  ====================================
tile     1.0%                                the tile's M6 supply pins
top      2.0%                                the block's M7 straps
chip     the rest of its own budget, on top  its supply to the M7 straps
         of the block's 3%
=======  ==================================  ====================================

The drops of the levels add. The tile and the top are each signed off
against their own share, with each SRAM taken as 1.5 mW, and the measured
drops are in the sign-off records in ``runs/`` (the tile reads 0.22% on
``VSS`` in tkmu_tile-signoff-4). The tile and the top take the whole 3%
between them, so the drop of the chip's own grid to the M7 straps must be
held within the chip's own budget.

7. Scan
=======

Every flop is a scan flop. The block has 40 chains, each with its own
``scan_in`` and ``scan_out`` port, as given below (the specification,
section 8.2). The lengths are those of tkmu-route-16, the layout of
release 1.2, from the shift simulation of ``make scan-sim`` on that layout.
The top's chains are stitched by placement in every layout, and stitched
again by clock tap and leaf once the tree is built, so their order differs
from release 1.1.

============  =================  ===========================================
Ports ``c``   Chain              Flops (tkmu-route-16)
============  =================  ===========================================
0 to 31       tile ``c / 2``,    905 or 906, of which 4 are top flops at the
              chain ``c mod 2``  west end
32 to 39      top                1,147 to 1,274
============  =================  ===========================================

Every chain ends in top flops near the west edge, which drive
``scan_out``. A tile chain therefore leaves the tile and runs through a
tail of four top flops at the west end. Where a chain passes from one
clock tap to another or leaves a tile, a lockup latch (``DLLx1``, open
while its clock is low) holds the shifted bit for half a cycle, so shift
hold does not rest on the skew between the taps. The latches add no shift
cycle, and tkmu-route-16 has 141 of them (934 in release 1.1). Some chains
invert (scan-sim-1), so the order and polarity of every chain must be taken
from the delivered netlist.

A shift runs as follows.

1. ``scan_en`` is set to 1. Every scan flop then selects its scan input,
   and every clock gate is held open by its test enable.
2. ``clk`` runs at 10 ns. Each ``scan_in`` must be stable from 3,000 ps
   after the reference edge, and each ``scan_out`` is sampled with
   3,000 ps of output delay (``constraints/tkmu.shift.sdc``).
3. Each bit appears at ``scan_out`` after exactly as many cycles as its
   chain has flops, so a full load or unload takes as many cycles as the
   longest chain.
4. ``scan_en`` is set to 0 for capture. The capture paths are the
   functional paths, which ``func`` times at 693 ps.

``scan_en`` is held at 0 in ``func`` and is a timed input in ``shift``,
where its paths to the test enable (``SE``) of every scan flop and clock
gate, and to the ``scan_en`` pin of every tile, are checked against the
10 ns clock. At the block's port it has the budget of every input in that
mode. It must be stable from 3,000 ps after the reference edge of
section 4 until that edge in the next cycle (maximum delay 3,000 ps,
minimum delay 0). It is not timed against the 693 ps clock, so it must
change in a cycle at the shift period. The tile's Liberty views carry
setup and hold arcs on ``scan_en`` against ``clk``, by which the top times
the enable into the tiles. The top's views give ``scan_en`` no arc
(section 9.1), so the chip must meet the budget above at the block's port.
At SS the enable takes about 2 ns from the port to the far end of the
strip.

The table below gives the slack of the paths from ``scan_en`` in ``shift``
on the release layout, read flat across both levels from the top's port
(``make scan-enable-timing``, with the flow's extraction of each level), in
ps. The sign-off times the same paths in its ``shift`` mode, with the tiles
as blocks.

============  ======  =========  =========  ========  ========
Ends          Count   Setup, SS  Setup, FF  Hold, SS  Hold, FF
============  ======  =========  =========  ========  ========
top flops     10,102  +5,025.5   +5,957.4   +71.3     +20.9
top gates     98      +4,999.1   +5,993.3   +417.8    +203.8
tile flops    29,424  +4,950.7   +5,928.2   +472.6    +241.9
tile gates    240     +4,935.2   +5,923.7   +570.5    +294.3
============  ======  =========  =========  ========  ========

The worst hold end at both corners is the top's spare flop
``spare_south_040_flop1``, and the worst setup ends lie in the spare
groups of the south band, the broadcast registers and tile 9. Within a tile, the tile's
views give ``scan_en`` a hold of 31 to 112 ps and a setup of 178 to 251
ps against ``clk`` at SS, over their slew table.

``rst_n`` takes no part in the shift, and the shift simulations held it
low.

8. Estimates from the SRAM model
================================

The SRAM ``fakeregfile_128x64`` has a typical Liberty only, and it is used
at every corner. The constraints derate the SRAM cells by 10% instead of
5%, and its 218 ps clock to output is taken as 240 ps at SS (the
specification, section 10.2). The figures below therefore rest on that
model and are estimates.

=========================================  ===================================================
Figure                                     Part that rests on the model
=========================================  ===================================================
setup of the leg from each SRAM to R1      SRAM clock to output, derated by 10%
setup of the input registers into the      SRAM setup at its pins
SRAM
hold at the SRAM pins                      about 50 ps of hold needed at every corner, and the
                                           hold buffers placed for it
static drop and power of the top           each SRAM taken as a black box of 1.5 mW
=========================================  ===================================================

Every sector lane is registered at its pins, and every output leaves from
an output register, so no port arc of the block passes through an SRAM.
The port timing of section 4 does not rest on the model.

9. Views
========

9.1 Delivered views
-------------------

``make views`` builds the hand-off views of both levels from a clean
checkout into ``build/views/tkmu/`` and ``build/views/tkmu_tile/``. They
are generated files and are not committed. The views of the top are given
below.

=================  =========================  =========================================
View               File                       Note
=================  =========================  =========================================
layout             ``tkmu.gds``               merged with the tile layouts, SRAMs empty
abstract           ``tkmu.lef``               outline, pins, blockages on M1 to M7
timing, slow       ``tkmu_ss.lib``            SS, 0.63 V, 100 C
timing, typical    ``tkmu_tt.lib``            TT, 0.7 V, 25 C
timing, fast       ``tkmu_ff.lib``            FF, 0.77 V, 0 C, for hold
netlist            ``tkmu.v``                 final, with scan chains
parasitics         ``tkmu_ss.spef``,          the sign-off's extraction of the final
                   ``tkmu_ff.spef``           layout
constraints        ``tkmu.func.sdc``,         port budgets by mode
                   ``tkmu.shift.sdc``
spare cells        ``tkmu.spares.csv``        spare cells of the final layout with
                                              master, place (lower left corner, um),
                                              group, band and kind, as
                                              ``tkmu_tile.spares.csv`` for the tile
=================  =========================  =========================================

The LEF blocks each layer up to M7 over the outline and no further, apart
from the shapes that are drawn past the north edge. These are the M1 and
M2 edge rails, 9 nm out, and the M5 strap ends with their M3 and M4 via
landings, up to 23 nm out. The chip must keep its own shapes clear of
them.

The top's Liberty views and SPEF files are written from the sign-off's own
extraction of the signed-off layout, so they are built after the top's
sign-off run (``make signoff`` keeps that order), and only from a run whose
recorded ``final.def`` is the one at hand. The kit has one set of
extraction rules, so the two SPEF files hold the same extraction. The
tile's views are written from the flow's extraction.

Each Liberty view is written in a session with one corner loaded, from the
functional constraints without their driving cells. With several corners
loaded, the fast model would take the slow clock to output, and a driving
cell would be counted into every arc. The tile's views are also written
without the case analysis on ``scan_en``, so that they carry its setup and
hold arcs (section 7). The top's views keep it, and give ``scan_en`` a pin
capacitance and no arc. The SDC files source the sign-off's
procedure that finds the reference register of section 4. They must be read
after the parasitics, because the reference moves with the clock arrival
(tkmu-route-4). The SRAM layouts are empty in the GDS.

9.2 View checks
---------------

Timed under the sign-off's port constraints, the top's Liberty view of
release 1.5 reads at most 0.5 ps more setup slack than the sign-off at any
port, and at most 0.3 ps more input hold slack (release-1.5). Release 1.4
read 0.5 and 0.2 ps, release 1.2 0.6 and 0.5 ps, and release 1.1 0.5 and
0.9 ps (views-4). The model gives each input the whole load of its routed net as
pin capacitance, so an outside driver reads slower on a long port net than
on the resistive wire, and the data arrives later. In release 1.0 this
read up to 6.6 ps more input hold on ``sec5_data[54]``, whose port net had
105.5 um of wire (views-3). The ECO stage now puts the first buffer of
every input port net over 25 um back at its pin, and the longest input
port net has 22.0 um. The figures hold for the constraints' driving cell
(``BUFx4_ASAP7_75t_R``). Before views-3 the views were written from the
flow's extraction, whose clock trunk reads about 10% faster than the
sign-off's, and the view read up to 39.8 ps more input hold (views-2).

The views are checked against the layouts by the make targets below
(``views/README.rst``, section 5). A timing model fails when it reads a
slack more than 5 ps better than its reference at any pin or port.

=======================  ===================================================================
Target                   Check
=======================  ===================================================================
``check-views-lef``      LEF of each level against its DEF and GDS: outline, pins by edge
                         and layer, supply pins, every used layer blocked over the outline,
                         and outside it only the drawn shapes
``check-views-flat``     top timed with the tile's Liberty against flat timing of both
                         netlists, slack through every tile pin, at SS and FF
``check-views-ports``    top's Liberty at its ports against the port slacks of a sign-off
                         run of the same layout, at SS, TT and FF
``check-views-test``     each check above run on a damaged input, where it must fail
=======================  ===================================================================

The ``make signoff`` of release 1.5 made these checks on its layouts, with
the results given below.

=====================  ==========================================================
Check                  Result (release-1.5)
=====================  ==========================================================
LEF                    pass on both levels (32 items on the tile, 35 on the top)
flat                   pass, the tile's model at most 1.9 ps better on setup and
                       2.4 ps on hold, over 6,112 tile pins at SS and FF
ports, setup           pass, the model at most 0.5 ps better
ports, input hold      pass, the model at most 0.3 ps better
damaged inputs         each check failed as it must (``make check-views-test`` on
                       the release build, views-1)
=====================  ==========================================================

The items below were not checked.

- The flat check reads the flow's parasitics on both of its sides, so it
  cannot show an error of the tile's extraction, and the tile's Liberty was
  not compared with a sign-off of the tile.
- The DRC of the top's GDS, flat timing, scan shift and the equivalence
  proof are not part of these checks. Their results for a given layout are in
  its own run records in ``runs/``.
- The SRAMs are empty in the GDS, and their timing is typical only
  (section 8).

10. ECO procedure
=================

The RTL and the flow scripts are frozen (specification, section 1.4). A
change after the freeze is made on a copy of the frozen layout, so the
frozen build stays as it is and every change can be judged against it.

10.1 ECO stage
--------------

Each level's flow has an ECO stage between routing and the final layout,
which reads ``route.odb`` and writes ``eco.odb``. It extracts the routed
layout in a session of its own, because extraction drops the router's
patches from the loaded database, and writes the SPEF.

The port budgets count from the register nearest the mean clock arrival
at every corner that is timed when the constraints are read, and the
sign-off reads one mode at one corner a session. The stage therefore
changes the layout in three rounds, each a session that reads the
constraints with one corner alone:

1. SS: the edit list, and repair of setup and hold at SS.
2. FF: repair of hold at FF. The SS scenes are added after the
   constraints, with the FF reference, so that the repair keeps setup at
   SS in view.
3. SS: repair of setup and hold at SS again. The hold cells and the
   kit's delay cells are kept as they are, so that the round cannot take
   back hold at FF.

A round in which no scene of its corner misses and no edit list is given
leaves the layout as it is. If no round changes it, ``route.odb`` is
passed through unchanged. Each scene (``func`` and ``shift`` at SS and FF)
is read in a session of its own before and after the change, as the
sign-off reads it.

A round that changes the layout removes the fill, applies the edit list
and repairs what misses. Setup is repaired by sizing first and by
buffering only for what sizing leaves, and hold is repaired at the ends
that miss. Only the new, resized and moved cells are legalized, with
every other cell locked. The fill goes back where it still fits, under
its own name, and the gaps get new fill (``ECO_FILL_*``). The wires of the
nets whose pins changed, and of the nets of the changed cells, are
destroyed and routed again incrementally. The database is saved before it
is extracted again for the next round. The repair margins are given below.

==========================  ======  ====================================
Margin                      Value   Applies to
==========================  ======  ====================================
setup                       2 ps    both levels
hold                        3 ps    tile
hold                        8 ps    top
input hold at FF            12 ps   top, ends of paths from input ports
==========================  ======  ====================================

The top's hold margin covers the sign-off's extraction, which reads hold
at FF up to 6.6 ps below the flow's where launch and capture hang on
different trunk branches. Its margin on input hold at FF covers the west
half of the strip, which that extraction clocks up to 10 ps later at FF
than the flow's (the specification, section 8.1). A slack of -0.0 ps on a
lockup latch that borrows is not a miss. The stage writes ``reports/eco.rpt``,
which contains the figures below.

====================  ================================================
Figure                Content
====================  ================================================
rounds                the corner and the result of each round
slack table           worst setup, hold and input hold of each scene,
                      before and after, each scene read alone
``cells_added``       new cells, with their masters
``cells_resized``     resized cells, with the old and new master
``cells_removed``     removed cells
``cells_moved``       cells of the frozen layout in a new place
``nets_rerouted``     nets whose wires were destroyed and routed again
router, antenna       violations left by the router and the antenna check
====================  ================================================

10.2 Steps of a change
----------------------

A change is a folder ``eco/NAME/`` that contains ``edits.tcl``,
``rtl.diff`` or both, as given below.

==============  =============================================================
File            Content
==============  =============================================================
``edits.tcl``   commands of the layout tool (``replace_cell``,
                ``insert_buffer`` and the like) on instances of the frozen
                layout, sourced in the ECO session once incremental routing
                has started
``rtl.diff``    unified diff of the frozen RTL, with paths such as
                ``a/rtl/FILE.sv``
``metal_only``  empty file that makes the change metal-only (section 10.4)
==============  =============================================================

``make eco ECO=NAME LEVEL=LEVEL`` runs the steps below.

1. The frozen rules rebuild the level to its final layout and GDS in
   ``build/LEVEL/``. Nothing of the change reaches that folder.
2. ``final.odb`` and ``final.def`` are copied to
   ``build/eco/NAME/LEVEL/`` as the routed start of the change.
3. ``rtl.diff``, if present, is applied to a copy of ``rtl/`` in
   ``build/eco/NAME/rtl/``, which is synthesized in
   ``build/eco/NAME/LEVEL/``.
4. The ECO stage runs on the copy with ``edits.tcl``, or the metal-only
   stage for a metal-only change, followed by the level's final stage and
   its GDS. The top keeps the frozen tile's GDS.

The make targets are given below.

====================================  ==========================================
Target                                Action
====================================  ==========================================
``make tile-eco``, ``make top-eco``   ECO stage of the frozen flow
``make eco ECO=NAME LEVEL=LEVEL``     the change, on a copy (``LEVEL`` is
                                      ``tkmu_tile`` unless given, or ``tkmu``)
``make eco-signoff ECO=NAME``         sign-off of the change by
                                      ``signoff/eco_NAME.toml``, in
                                      ``build/signoff/eco_NAME/``; set
                                      ``ECO_CHECKS`` for some checks only,
                                      and ``SIGNOFF_RECORD=--record`` to
                                      write its figures to the record
``make eco-clean ECO=NAME``           removes ``build/eco/NAME/``
====================================  ==========================================

10.3 Sign-off of a change
-------------------------

Each change has its own configuration, ``signoff/eco_NAME.toml``. It
includes the level's limits file, and repeats the level's modes, port
budgets, allowed items and inserted scan ports. Its layout files are those
of ``build/eco/NAME/LEVEL/``. Its synthesized netlist is the frozen one
while the function is unchanged, and the change's own after an RTL patch.
The ``[frozen]`` table compares the change with the frozen final layout.
Its keys are given below.

==========  ================================================================
Key         Content
==========  ================================================================
``start``   the frozen ``final.def`` of the level
``keep``    what must be unchanged: ``ports``, ``netlist``, ``logic``,
            ``clock_tree``, ``placement``, ``base_layers``, ``pins``,
            ``pin_order`` or ``outline``
``layers``  routing layers whose wires, vias and fill must be unchanged
``except``  cells that may break ``keep``, by name
``reason``  why the cells of ``except`` change
==========  ================================================================

The placement check does not count fill, so fill is never listed under
``except``. ``logic`` allows sizes, buffers, inverter pairs, cloned gates
and swaps of like pins. A metal-only change also keeps ``base_layers``
(section 10.4).

10.4 Metal-only change
----------------------

Once a release is taken into a chip, a change may redraw only the signal
wires and vias of its level. Everything else is the base of the release
and stays as it is: the cells and the fill in their places, the power grid,
the pins, and every layer up to M1, which holds the diffusion, the gates,
the contacts and the cells' own M1. Such a change can use only cells that
are already placed, which are the spare groups of each level
(specification, section 9.6). The layers that it may redraw are those that
the level routes its signals on, as given below.

=======  ============  ============
Level    Metals        Vias
=======  ============  ============
tile     M2 to M6      V1 to V5
top      M2 to M7      V1 to V6
=======  ============  ============

A change folder that contains the file ``metal_only`` is a metal-only
change, and must contain ``edits.tcl``. Its base must be the release's own
layout, so ``make eco`` first computes the stamps of the frozen level
without building a stage, and stops if any of them differs from the
frozen build. A thread count on the command line changes every stamp, so
``make eco`` is run without ``THREADS``. It then runs the metal-only stage
(``eco/metal.tcl``) in place of the level's ECO stage, as follows.

1. A first session extracts the routed start and writes its SPEF.
2. Each scene (``func`` and ``shift`` at SS and FF) of the start is timed
   in a session of its own, as the sign-off reads it.
3. The main session sources ``edits.tcl`` once incremental routing has
   started. It stops if a cell or a fill cell has been added, removed,
   resized or moved.
4. The wires of every net whose pins changed are destroyed and routed again
   incrementally on the level's signal layers. If the router stops on pins
   of untouched nets that it finds without an access point, the wires of
   the nets that its message names are destroyed too, and the route runs
   again, up to three times. A router violation stops the stage.
5. The layout is saved as ``eco.odb`` and extracted, and each scene is
   timed alone again. The stage has no repair, because sizing and
   buffering would change the base. A scene whose setup slack ends below
   0, or its hold slack below 3 ps, stops it, and the layout is kept as
   ``eco_missed.odb`` for a look. A scene that was already below that
   floor and lost no more than 0.1 ps is listed in the report's result
   instead, because no metal-only change can mend it.

The top's own passes of the ECO stage (delay cells ahead of early port
registers, input hold cells and input buffers moved to their pins) are
left out, because each of them adds or moves cells. ``reports/eco.rpt``
gives the figures of section 10.1, and the setup slack at SS and the hold
slack at FF of the paths through the changed nets to every end that they
reach. ``nets_shifted`` counts the nets whose wires the router moved to
clear its own violations, although it was not given them, found by their
wiring in the DEF. The edit list takes spares with the commands below,
which the stage defines.

=================================  ==============================================
Command                            Action
=================================  ==============================================
``take_spare NAME {PIN NET ...}``  puts each pin of the spare on its net and
                                   releases the spare's dont_touch
``move_pin NAME PIN NET``          moves a pin of the layout onto another net
``pin_net NAME PIN``               net on a pin of the layout
``nearest_spare NAME KIND``        free spare of a kind (``inv``, ``nand``,
                                   ``flop`` ...) nearest to an instance
=================================  ==============================================

A net that does not exist is made. An input that a change takes must be on
a tie net, and an output must have no net, or the spare counts as taken
and the stage stops. A taken input leaves its tie net, which stays held,
and the output goes onto the net of its new loads. A spare flop keeps its
clock, scan enable and chain, so a change takes only its data input and
joins loads to its output net with ``move_pin``. An edit list names
registers, which keep their names when a release is rebuilt, and finds
every other net through a pin, because the names of buffers and their
nets can change. It takes spares by kind with ``nearest_spare``, because
the numbers of the groups follow the placement of the build
(eco-metal-1).

The configuration of a metal-only change sets the keys below, and the
rest as in section 10.3.

===================  ============================================================
Key                  Value
===================  ============================================================
``[files] synth``    the frozen synthesis for a change that keeps the function,
                     and the change's own (``build/eco/NAME/LEVEL/synth.v``)
                     after an RTL patch
``[frozen] start``   the frozen ``final.def`` of the level
``[frozen] keep``    ``base_layers``, ``pins`` and ``outline``, with ``ports``
                     and ``pin_order``
``[frozen] except``  none
===================  ============================================================

The ``layers`` key cannot hold M1, because the check counts the new V1
cuts on the taken pins as M1 (eco-metal-1). ``equiv`` proves the changed
netlist against the synthesis above.

A change of the top is judged with the tile as a hardened block, and the
sign-off's ``levels`` check then needs a passing run of the tile's own
configuration on the GDS that the change's configuration names
(``build/tkmu_tile/final.gds``), found under ``build/signoff`` when the
top's run starts. ``make eco`` may stream that GDS again: its rule is
redone when the DEF or the stream script is newer than the GDS, as in a
fresh clone, and the stream differs from one run to the next in bytes
though not in layout. The order is therefore ``make eco`` of the top, then
``signoff run signoff/tkmu_tile.toml --out build/signoff/tkmu_tile`` to
its end, then ``make eco-signoff`` of the top. A top run that started
before the tile's run ended, or with no tile run in the build, failed
``levels`` (eco-metal-1, section 7). The ``start`` must be the layout that
the chip carries. It is rebuilt from the release commit by ``make tile-
gds`` or ``make top-gds`` into ``build/LEVEL/final.def``, with the thread
counts of the make files, because the thread count can change the layout.
The rebuilt file must match the SHA-256 that the release record gives.

10.5 Worked examples
--------------------

``eco/input_upsize`` resizes the two input buffers of the tile that start
its two worst setup paths at SS (``grp_data[125]`` into ``r3_index[16]``,
``grp_data[253]`` into ``r3_index[34]``) from ``BUFx4`` to ``BUFx6f``. It
keeps ports, pins, pin order, outline, logic and clock tree, and keeps
placement except for the two buffers, which are wider and are legalized
in new places. It is built only in ``build/eco/input_upsize/`` and never
changes the frozen flow.

``eco/spare_inv_tile`` and ``eco/spare_inv_top`` are metal-only changes
that keep the function. Each passes the output of one register through the
two free inverters nearest to it, as given below. Each register belongs to
a block that ends its level's worst setup paths at SS (the tile's R3 index,
the top's FIFO), while the paths that it starts have setup slack to
spare. Each change reroutes four nets: the register's old output net, the
two new nets and the tie net that the inverters leave (eco-metal-1).

=========  ===========================  ==========================================
Change     Register                     Worst setup at SS of the paths it starts
=========  ===========================  ==========================================
tile       ``r3_index[35]``             over 300 ps
top        ``u_fifo.head_entry[12]``    over 350 ps
=========  ===========================  ==========================================

10.6 Limits
-----------

An edit list names instances of the frozen layout, so it must be written
again if the frozen layout is rebuilt with other names. No tool computes a
functional patch: after an RTL patch, the changed cones must be written
into ``edits.tcl`` by hand from the change's synthesis, and the change's
configuration must name that netlist and a design file for the patched
RTL. A change of the tile changes its views, so the top must be timed
again with the views of the changed tile.

A metal-only change has no timing repair. One that misses must take other
spares or another connection, and its edit list is judged by the slack of
the ends it reaches. The stage's recovery from a router stop on untouched
nets was tried only with a stand-in stop (eco-metal-1), so it rests on the
router's message naming those nets or their pins.
