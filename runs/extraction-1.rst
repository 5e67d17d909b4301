=========================================================
extraction-1 : flow extraction calibrated to the sign-off
=========================================================

1. Run
======

The layout is the routed top of release 1.1 (271c642), ``final.odb`` of
the clean-checkout build behind release-1.1, with the flow's
``final.spef`` and the SPEF of its sign-off run tkmu-signoff-15. The tile
is that release's tile with the SPEF of tkmu_tile-signoff-8. Copies of
them were used in a build folder of its own. The full flow was not run
again. Only extraction and timing sessions ran, with the factors of
cab981f and the scripts of 883c3b2:

- ``scripts/extraction_compare.py`` on the DEF and both SPEFs of a level
- ``scripts/extraction_spef.tcl`` on ``final.odb``, with the rules that
  ``scripts/scale_rcx_rules.py`` writes from the kit's
- ``scripts/extraction_timing.tcl`` at SS, functional mode, one SPEF a
  session, the sign-off's own SPEF included, with the lockup latches cut
  (they borrow and read 0.0 setup slack in this mode)

Extracting ``final.odb`` again with the kit's rules gave the flow's
``final.spef`` byte for byte, on both levels. That holds only when the
session reads Liberty before the layout, because otherwise every via
extracts at 0 ohm.

2. Cause
========

Both extractions give the same resistance per layer, within 0.2%
(``runs/extraction-1.fit-kit.txt``). The capacitance differs by layer. The
flow reads M2 16% above the sign-off and M3 to M5 4 to 9% above, but M6 7%
below. The long clock wires run on M6, so the trunk nets of the flow
carried about 6% less capacitance, while the flow's total over all nets
was 7% higher.

With the capacitance fitted, the tiles' clock still arrived 4.7% early.
The rest lies in how each extraction builds its network. The sign-off
keeps each straight shape as one resistor and puts the shape's
capacitance at its far end, and the flow cuts the wire into resistors of
about 50 ohm. The same clock net then reads a larger Elmore delay in the
sign-off's SPEF, as the lines below show for the first trunk net (two
pins, delay to the load in ps from the SPEF alone)::

    clock_trunk_0  flow  R 2165.4  C 33.26  Elmore 38.65  resistors 47
    clock_trunk_0  sign-off  R 2173.5  C 33.26  Elmore 43.46  resistors 12

Cutting the flow's wires coarser did not close the gap. One resistor per
net moved the mean tile arrival by 3.7 ps of the 19 ps. The resistance
factors are therefore fitted on the Elmore delay of each net, summed over
its loads, over the nets with 60% of their wire on one layer. Two rounds
were taken, because a net on several layers carries the error of each.

3. Factors
==========

The factors are in ``flow/lib/rc_factors.tsv``, each with its reason, and
are given in the table below. Capacitance is the first fit, resistance the
product of both rounds of the Elmore fit.

=====  ===========  ==========  ===========  ===========  =========  ========
Layer  C fit        C, alone    Elmore 1     Elmore 2     R factor   C factor
=====  ===========  ==========  ===========  ===========  =========  ========
M2     0.840        0.831       1.044        1.015        1.059      0.840
M3     0.964        0.907       0.973        0.975        0.948      0.964
M4     0.949        0.945       1.102        1.037        1.142      0.949
M5     0.922        0.931       1.104        1.041        1.149      0.922
M6     1.067        1.054       1.090        1.022        1.114      1.067
M7     0.980        0.979       1.223        1.052        1.287      0.980
=====  ===========  ==========  ===========  ===========  =========  ========

The clock nets alone fit the same capacitance on M4 to M7 within 1.5%, and
the wide clock wire on M6 fits 1.065. The via cuts fit 2.5 to 11% higher
in the sign-off, although both set 17.2 ohm for a V1 cut. The cause was
not looked into, and the cuts keep the kit's values. With the factors, the
total resistance reads 3% above the sign-off's on signal nets and 1% on
clock nets, and the capacitance 2.4% and 4.5% above
(``runs/extraction-1.fit-calibrated.txt``). The averages ``set_wire_rc
-signal`` and ``-clock`` take the factors weighted by each layer's share
of the routed wire of that kind, which gives resistance and capacitance
factors of 1.099 and 0.955 for signal wire and 1.150 and 1.004 for clock
wire.

4. Timing before and after
==========================

The figures at SS of the same session on each SPEF are given below, in ps.
Arrival is midway between early and late; the register mean is that of
the sign-off's ``mean_clock_arrival``. Setup is given over every path but
the lockup latches, and over the paths between flip-flops alone.

======================  =========  ===========  =========  ==========  ========
Figure                  Kit rules  C factors    Factors    Sign-off    Own
                                   alone                   SPEF        report
======================  =========  ===========  =========  ==========  ========
top registers, mean     513.60     523.30       542.14     543.09      546.19
tile clock pins, mean   371.98     381.52       396.11     400.52
``u_tile_0/clk``        357.98     367.69       382.91     386.83
``u_tile_15/clk``       350.29     359.67       374.45     379.76
worst setup             +11.83     +9.50        +3.39      +5.34       +5.31
setup, flip-flops       +12.11     +11.98       +3.44      +5.34       +5.31
worst hold              +38.47     +35.56       +34.11     +34.93      +34.96
======================  =========  ===========  =========  ==========  ========

Against the sign-off's SPEF in the same session, the factors bring the
arrival from 5.4 to 7.8% early to 0.2 to 1.4% early, setup between
flip-flops from 6.8 ps to 1.9 ps apart and hold from 3.5 ps to 0.8 ps. The
worst setup of all paths moves from a tile input to an input port register
(``g_sector[1].u_lane.pin_data[57]``), 2.0 ps below the sign-off's
``g_load[6].u_stage.ld_data[54]``, which comes second at +3.44. Against the sign-off's own
report (``report.json`` and the slack lines of ``sta.tsv`` without the
lockup latches) the register mean is 0.7% early, setup 1.9 ps and hold
0.9 ps apart. The first round of resistance factors alone left the tile
pins 1.9 to 2.2% early (setup +4.74, hold +34.43).

5. Tile
=======

The same factors were checked on the tile's layout, and the table below
gives its figures at SS, in ps.

======================  =========  =========  ==========  ========
Figure                  Kit rules  Factors    Sign-off    Own
                                              SPEF        report
======================  =========  =========  ==========  ========
registers, mean         170.68     168.74     170.22      170.26
worst setup             +5.93      +5.45      +4.89       +4.85
setup, flip-flops       +11.31     +15.22     +16.79      +16.88
worst hold              +27.87     +26.59     +27.20      +27.18
======================  =========  =========  ==========  ========

The tile's capacitance fits M2, M4 and M6 as the top does, within 3%, but
M3 5% lower and M5 5% higher (``runs/extraction-1.fit-tile-kit.txt``).
Its clock is short and was close before. With the factors its arrival is
0.9% early instead of 0.3% late, setup between flip-flops 1.6 ps apart
instead of 5.5 ps, setup at its ports 0.6 ps instead of 1.0 ps, and hold
0.6 ps instead of 0.7 ps. Every figure is within the 2% and 3 ps that the
top is held to, so the tile's stages take the same rules and estimates.

6. Not checked
==============

- No stage was run with the new estimates, and no layout was routed or
  signed off with the new extraction. The next full flow will place and
  build the tree on estimates whose clock wire is 15% more resistive, and
  its repair and ECO margins, set against the kit's extraction, were not
  revisited.
- FF and TT, and the shift mode, were not measured. The kit has one set of
  rules, so the factors are the same at every corner.
- The factors come from one layout of each level. The fit of M5 and M7
  rests on 200 and 140 nets.
- The via cuts and M1 keep the kit's values.
