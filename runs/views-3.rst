=================================================
views-3 : top views from the sign-off's extraction
=================================================

1. Run
======

``make views`` wrote the hand-off views of both levels from the layouts of
tkmu-route-14 and tkmu_tile-signoff-6 at commit 3512224, and ``make
check-views`` checked them. The top's port check compared its Liberty with
the port slacks of tkmu-signoff-13, which was run on the same
``final.def`` (d27b1ff15e68).

2. Cause and fix
================

In views-2 the top's Liberty read up to 39.8 ps more input hold than the
sign-off. Its clock tree delays came from the flow's extraction, which
reads the trunk about 10% faster than the sign-off's. On the path from
``mu_data[25]`` the capturing register's clock arrives at 579.8 ps at SS in
the sign-off and at 532.2 ps in a flow session, and each trunk stage
(``clock_repeater_1``, ``clock_node_0_0``, ``clock_node_1_0``) is 8 to
10 ps slower in the sign-off.

Part of the difference is the cuts: the technology LEF gives them no
resistance, and the kit's RC file does. A trial that set the kit's cut
resistances before the flow's extraction brought the sector inputs from
64.4 ps to under 39.8 ps of optimism against tkmu-signoff-13, but
``mu_data[25]`` kept 39.8 ps. The trunk nets then had the same total
resistance in both extractions and about 6% less capacitance in the
flow's, with a different reduction of the network. That trial was not
kept.

The top's timing views and its hand-off SPEF are now written from the
sign-off's own parasitics of the layout, one corner a session. The
abstract stage first checks that the sign-off run was made on this very
``final.def`` (``scripts/signoff_layout.py``), which failed on a copy with
one changed line::

    signoff_layout: build/signoff/tkmu/report.json was run on another tkmu/final.def (d27b1ff15e68, this one is 2955b31ece6e)

``make signoff`` now builds the views and runs the view checks after both
sign-off runs. The tile's committed views are unchanged.

3. Results
==========

The results are given below, views-2 against this run.

=====================  ===============================  ===============================
Check                  views-2                          views-3
=====================  ===============================  ===============================
LEF, tile              pass, 32 items                   pass, 32 items
LEF, top               pass, 35 items                   pass, 35 items
tile Liberty, flat     pass, setup -2.2 / -1.9 ps,      pass, the same figures
                       hold +1.7 / +1.3 ps (SS / FF)
top Liberty, setup     +5.8 ps at FF (fail)             +0.5 / +0.4 / +0.3 ps (SS / TT / FF)
top Liberty, hold      +39.8 / +37.0 / +33.3 ps         +6.6 / +6.6 / +5.0 ps at
                       (SS / TT / FF)                   ``sec5_data[54]``
top port check         fail at SS, TT and FF            fail at SS and TT, pass at FF
=====================  ===============================  ===============================

A positive figure is the most that the model reads better than the
sign-off, against a limit of 5 ps.

4. Open
=======

The top's port check still fails at SS and TT by 1.6 ps over its limit,
on ``sec5_data[54]``, and stays listed as ``views_ports``. The Liberty
gives that input 15.31 fF of pin capacitance, the whole load of its routed
net (14.80 fF in the sign-off's SPEF, over 1,852 ohm). The sign-off's
driver sees that net with its resistance and delivers the edge in 18.9 ps
at SS, and the model's driver in 24.9 ps, so the model's data arrives
about 6 ps later and its hold reads better. A chip that times the block
with these views should allow 7 ps of margin on input hold.

The view checks read the tile's hand-off SPEF, which is still the flow's
own extraction.

A trial layout at the top (not kept, not recorded as a route run) moved
the single buffer of every ``sec*`` and ``mu_*`` input to its pin after
``buffer_ports`` and kept it there. Every such port net then had under
0.6 fF of wire, against up to 14.6 fF, and the insertion at SS stayed at
513.4 ps. The same move on every input, the west end's ``rst_n`` and
``scan_in`` ports included, had put 68 ps more on the clock trunk. The
sign-off of the trial (stopped after 14 minutes) found 15 ``scan_en`` pins
of the muon FIFO over the slew limit at SS (367 ps against 320), and flat
timing read 113.7 ps of skew across the hierarchy at SS against 105.1 ps.
Its LVS read a GDS that had not been rewritten for the trial and says
nothing. The trial was not taken into the release.
