===============================================
mutants-1 : proofs for the top's five survivors
===============================================

1. Run
======

The top's mutation check was repeated at commit c8171f4 (RTL b962005) by
``signoff run signoff/tkmu.toml --only mutants -j 4`` in 555 s. It drew the
same 30 and 20 mutants as tkmu-signoff-8 and caught 28 of 30 and 17 of 20,
so the same five survived. Their places, as the check's mutant list gives
them, are listed in the table below.

====  ========  ================================================================
No.   Draw      Place and change
====  ========  ================================================================
2     all       ``g_chain[2].u_stage``: in ``merged[5]``, the OR that takes list
                entry 5 has bit 6 of that entry (quality bit 2) inverted
22    all       ``g_chain[15].u_stage``: in the chain start's compare against an
                empty list, ``equal`` of level 0, pair 8 (pT bits 13 and 12) stuck
                at 0
95    control   ``g_load[1].u_stage``: enable of the ``ld_data`` clock gate stuck
                at 1
100   control   ``u_tile_0``: ``adv`` stuck at 1 in the result gate enable
                ``adv & result_last``
102   control   ``u_tile_12`` (the check names the net after ``u_tile_0``, which
                shares it): the reset of ``pass_marker`` stuck inactive
====  ========  ================================================================

Note that mutant 102 lies in tile 12, and that mutant 2 acts only when
entry 5 keeps its place. tkmu-signoff-8 named tile 0 for the first and the
stage as a whole for the second.

2. Stimulus
===========

No stimulus was added, because none of the five shows at the outputs under
the lane, reset and configuration rules. As a check, a case of 82 resets
was run on the check's mutant bench, each reset falling 1 to 244 cycles
(in steps of 3) after the last track beat of a 16-muon event, and each
followed by a whole checked event. The case passed with no mutant and with
each of the five, so the reset in the middle of traffic does not show
mutant 102. The case was not kept.

3. Proofs
=========

``scripts/mutate.py`` writes a copy of the RTL with one mutant applied in
source form, guarded by the instance's parameter (or, in a tile, by a
parameter ``MUTATED`` that only the named tile sets). Both the frozen and the
mutated copy are wrapped in ``tkmu_proof``, which holds ``rst_n`` low for
the first 16 cycles. The assumptions are the ones below, each taken from
the specification.

- ``scan_en`` is 0 (section 8.2, shift only), and ``scan_in`` is unread.
- For mutant 102 only, every reset lasts at least 16 cycles (section 7).
  The wrapper stretches a shorter one to 16 cycles and passes a longer one
  unchanged, so the block sees exactly the legal reset sequences.

Registers start at zero before the boot reset. SRAMs are boxes, whose
outputs are free inputs shared by both designs and whose inputs are
compared. Tiles other than the one that holds the mutant are boxes in the
same way, and for mutants 2 and 22 so are all units outside the insertion
chains, the merge, the result bus, the output and the reset pipe. A box
makes the claim stronger, since its outputs may then take any value.
Clock gates are read as enables on their registers.

The equivalence checker was tried first, on the mutated copy after
synthesis against the frozen RTL, from 16 reset cycles, in mode replace.
Every attempt ended without a verdict (exit 2) after 600 s to 900 s,
although the same job on the frozen RTL alone passed in 75 s. The
attempts, and the checker's messages, are described with the team's tools.
The open tools stand in. A miter of the two designs is built by Yosys, and
ABC runs signal correspondence and then PDR on it. Mutant 100 only changes
an enable, so it was proved instead by the implication
``result_last -> adv`` in tile 0 of the frozen RTL, which makes the two
enables equal in every reachable state, so both designs take the same
steps.

The results are given in the table below. ``make mutant-proofs`` repeats
them.

====  ===================================================  ======================================
No.   Proof                                                Verdict
====  ===================================================  ======================================
2     miter, sort units only                               open, undecided after 375 s
22    miter, sort units only                               open, counterexample in cycle 35, not
                                                           analysed (see below)
95    miter, tiles 2 and 3 kept, other tiles boxed         open, undecided after 930 s
100   implication in the frozen RTL, tile 0 kept           proved in 26 s (search 4 s)
102   miter, tile 12 and the replay kept, resets of 16     open, undecided after 905 s
      cycles or more
====  ===================================================  ======================================

The undecided runs ended in PDR with the clause sets of the last frames
still growing. Mutant 2 stopped at frame 14 with 23,543 clauses in the
last frame, and mutant 2 with all tiles boxed and the rest of the top kept
at frame 29 after 700 s. Mutant 22 with all tiles boxed and the rest of
the top kept stopped at frame 32 after 640 s, mutant 95 at frame 34 and
mutant 102 at frame 16. Interpolation on the miter of mutant 102 was
undecided after 800 s. A miter of mutant 100 with every tile kept was
also undecided, at frame 13 after 430 s, before the implication was used.
Note that the differences of 2, 22 and 95 live on in registers that
nothing reads until they are written again (list entries without
``present``, ``next`` words with their valid bit at 0), so a proof needs
invariants of the form "equal, or unused", which the search did not find
in these budgets.

The miter of mutant 22 with only the sort units kept ended with a
counterexample after 340 s of PDR::

    Output 42 of miter ... was asserted in frame 35.

It was not analysed in the time of this run, and output 42 was not mapped
to a signal. In that miter the tiles' ``res_word`` and ``res_done`` are free,
so the trace may use tile outputs that no legal run gives (tiles finishing
in different cycles, a key without ``present`` but with a pT). It is either
a path that shows mutant 22 or an artifact of the boxes, and must be
replayed before 22 is called equal or killed.

The proof target was seen to fail on mutant 15 (``west_accept`` stuck at 0,
caught by ``reset_idle``)::

    mutant 15: NOT EQUAL, output 114 of the miter differs in cycle 27 of the counterexample (tiles kept none, any reset)
    make: *** [tools/mutants.mk:20: mutant-proofs] Error 1

4. Results
==========

The figures of the mutation check before and after this work are given in
the table below. The bench is unchanged, so the check draws and catches the
same mutants. It replaces a survivor only by a proof of its own, so the
proofs above do not change its counts.

==========================  ==================  ==================
Figure                      before (c8171f4)    after (21f756b)
==========================  ==================  ==================
Mutants, all                28 of 30            28 of 30
Mutants, control            17 of 20            17 of 20
Survivors proved equal      0 of 5              1 of 5 (100)
==========================  ==================  ==================

5. Open
=======

The items below stay open.

- The counterexample of mutant 22 is to be replayed on the frozen and the
  mutated RTL, and turned into a bench case if legal tile outputs give it.
- Mutants 2, 22, 95 and 102 are neither killed nor proved. No legal
  stimulus is known that shows them, and the reasons of tkmu-signoff-8
  still stand unproved. ``make mutant-proofs`` fails on them.
- The proofs start from zeros in every register before the boot reset,
  as the check's own proofs do, and do not cover other power-up values of
  registers without reset.
- The proofs read the x values of the RTL (the FIFO reads past its end) as
  0 in both designs. The unit proofs described with the team's tools
  (Tools of SORACTE-TKMU, section 4) show that these values never reach
  an output.
- The implication for mutant 100 was proved with tiles other than tile 0
  boxed, and with all tiles kept (23 s), both from 16 reset cycles with
  any later reset.
- The after run was made with ``-j 2``, so it took 922 s.
