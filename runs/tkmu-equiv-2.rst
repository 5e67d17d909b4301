==========================================================
tkmu-equiv-2 : equivalence of the top with lockup latches
==========================================================

1. Run
======

``make equiv-top`` and ``make equiv-tile`` proved the final netlists of
tkmu-route-4 and of the tile equal to the RTL at commit e1d8d6e, on 4
threads, with the rules of tkmu-equiv-1.

2. Cause and fix
================

With the rules of tkmu-equiv-1 alone, the top's job ended without a
verdict, although the five unit proofs passed::

    tkmu: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 816 s; no-proof no relation between the registers was found

The layout had gained 714 scan lockup latches, which have no partner in
the RTL. Each drives scan inputs alone, directly or through repair
buffers, and ``scan_en`` is held at 0 in the job, so no scan input is
selected. The netlist copy now has each latch removed and its loads joined
to its input net (``prepare_netlist.py --bridge-latches``), after a check
that the latch drives nothing else. A copy in which one functional pin was
moved onto ``lockup_1``'s output was refused by that check.

3. Results
==========

The results are given in the table below.

=========================  ============  ===========  ==============
Job                        Verdict       Check        Whole target
=========================  ============  ===========  ==============
``tkmu_tile``              EQUIVALENT    6 s          9 s
five units of the top      EQUIVALENT    26 s at most
``tkmu``                   EQUIVALENT    8 s          70 s
=========================  ============  ===========  ==============

A copy of the prepared top netlist with the output buffer of ``out_valid``
turned into an inverter was reported not equivalent (exit 1) after 49 s::

    Verdict: NOT-EQUIVALENT (exit 1)
