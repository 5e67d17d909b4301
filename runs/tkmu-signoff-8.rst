=====================================================
tkmu-signoff-8 : function checks with two new stimuli
=====================================================

1. Run
======

The bench gained stimulus for two control mutants that survived
tkmu-signoff-7, and the top's function checks were run again by
``signoff run signoff/tkmu.toml --only bench,coverage,mutants,gatesim -j 8``
at commit f7e2456, on the netlists of tkmu-route-4. The RTL and the layout
are unchanged.

2. Stimulus
===========

``nogap`` now ends with a full sector 1 frame of bank 0 whose last track is
the match, followed by a three-track sector 1 frame of bank 1 that ends
while the first event replays. A frame end credited to the wrong bank
shortens the first event's sector 1 and loses its match. ``fifo_drops``
now ends, after a reset, with sectors 0 and 1 alone starting tags 2 and 4
of bank 0 in one cycle. By rule C1 the tag 2 frame must be dropped and
sector 0's later tag 4 frame taken.

3. Results
==========

The bench, coverage, gate-level simulation and mutation checks passed. The
control draw rose from 15 to 17 of 20, as given below.

==========================  ==================  ==================
Figure                      tkmu-signoff-7      tkmu-signoff-8
==========================  ==================  ==================
Mutants, all                28 of 30            28 of 30
Mutants, control            15 of 20            17 of 20
Lines and branches          99.8%, 99.3%        99.8%, 99.3%
==========================  ==================  ==================

Mutant 99 (``changed_after`` in ``tkmu_collect``) is now caught by
``fifo_drops``, and mutant 105 (the bank compare of ``end_ok``) by
``nogap``.

4. Survivors
============

Five mutants survive. For each, the reason no legal stimulus shows it at
the top's outputs was worked out by hand and not proved. The reasons are
given below.

====  ==========================================  =====================================================
No.   Mutant                                      Reason
====  ==========================================  =====================================================
2     quality bit of list entry 5 inverted at     only tiles 0 and 1 come before that stage, so entry 5
      insertion stage 2                           never holds a muon, and keys without ``present`` are
                                                  blanked at the output
22    pair compare stuck at 0 at the east end     only keys without ``present`` change place there
      of the insertion chain
95    clock gate enable of a load stage's data    the tile samples the data only in the cycle of its
      stuck at 1                                  own write strobe, so the change is power only
100   ``adv`` stuck at 1 in the result gate of    ``adv`` is still 1 whenever ``result_last`` is, so
      tile 0                                      the enable is unchanged
102   the lane reset of tile 0 stuck inactive     the pass markers flush within the 16 reset cycles
                                                  that the specification requires
====  ==========================================  =====================================================

New case folders would not count in the sign-off run until the design
file lists them, so the stimulus was added to existing cases.

A run of the tile's function checks on the same bench, made apart from
this record, gave 29 of 30 and 18 of 20 caught, as before.
