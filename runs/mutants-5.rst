=====================================================
mutants-5 : mutant 102 proved at the tile boundary
=====================================================

1. Run
======

Mutant 102 takes the reset away from ``pass_marker`` in tile 12
(``u_tile_12``). The miter of the whole top, with tile 12 and the replay
path kept as logic, gave no verdict after 905 s (mutants-1). This run
splits the proof at the tile's pins, as the proofs of mutants 2 and 22 do.
The mutated tile is proved equal to the frozen tile under two rules on its
``rst_n`` and ``adv`` pins, and the top RTL is proved to keep both rules.
The run also proves on the top that every tile is held in reset for its
first 16 cycles, which the tile rules of mutants-3 assume. The RTL is
c73d7ea throughout. Registers start at zero, as in all the mutant proofs.

2. Method
=========

2.1 Tile
--------

The mutated tile differs from the frozen tile only inside a reset. The
pass markers are clocked by ``adv``, and in a reset cycle with ``adv`` at 1
the frozen markers are cleared, while the mutated markers shift in
``r3_pass``, which is itself cleared by the first such cycle. The near bits
of every lane and stage are cleared by the same edge, so a marker that
differs meets no near bit. The one visible effect is on ``iso_sum``, which
has no reset. A mutated marker can add a stale ``s5_value`` to it in the
first cycles of the reset. After the reset the slot holds no muon, so its
word is written as 0, and the swap that loads the next muon clears
``iso_sum`` and ``best_found`` together.

``formal/tile_mutant.sv`` holds the module ``tile_reset_inputs``, which
applies the rules below to the tile's pins as masks. A sequence that keeps
the rules passes unchanged, so the proof covers exactly the legal
sequences. All other inputs are free, and ``scan_en`` is 0 (I1).

====  ===============================================================  ==========================
Rule  Tile input                                                       Mask
====  ===============================================================  ==========================
I6    ``rst_n`` is 0 in the first 16 cycles, and every later reset     a shorter reset is
      lasts at least 16 cycles                                         stretched to 16 cycles
I7    ``adv`` is 1 in every cycle of a reset but its first             ``adv`` forced to 1
====  ===============================================================  ==========================

The first cycle of a reset is left free. The replay's ``adv`` registers
enter reset on the same edge as the tile, so ``adv`` keeps its last value in
that cycle, and it is 1 from the second cycle of the reset to the cycle
after it (SORACTE-TKMU specification, section 7). The input rules I2 to I5
were not needed.

The miter ``tile_mutant_miter`` feeds the frozen tile and a copy with the
edit of the mutant table (``tkmu_tile_mutated``) with the same masked
inputs, and compares ``res_word`` and ``res_done`` in every cycle
(``scan_out`` is constant 0 in both). Signal correspondence and PDR on the
miter alone gave no verdict (section 3). Correspondence could not merge
the two tiles, because their near bits, match loops and words are equal
only while the markers agree or are harmless, which it cannot see.

The proof therefore adds two invariants, given in the table below.

==========  ====================================================================
Invariant   Claim
==========  ====================================================================
markers     the markers of the two tiles are equal, or the tile is in a reset
            after an edge with ``adv`` at 1, and the frozen markers, both
            ``r3_pass`` copies and every near bit of both tiles are 0. From the
            third cycle of a reset this always holds, and bit j of the mutated
            markers is 0 once the reset has lasted more than j + 2 cycles.
isolation   with a muon in the slot, ``iso_sum`` is equal in both tiles, and
            while ``best_found`` is set, ``iso_abs`` and ``iso_rel`` are equal
==========  ====================================================================

``scripts/tile_mutant.py`` proves the claim in two steps, both from reset.

1. The marker invariant alone: signal correspondence, then PDR.
2. The claim and the isolation invariant, with the marker invariant as a
   constraint of signal correspondence in ABC (``constr``, ``scorr -c``).
   The constraint lets correspondence merge the two tiles except the
   markers, the isolation sums and bits and the result words (3,613 to
   1,792 registers). It is then folded into the property (``fold``), and
   PDR proves it.

Step 1 shows that every reachable state keeps the constraint, so step 2
removes no reachable behaviour, and the two steps together prove the claim
without a bound. ``--min-reset N`` sets the reset length of I6, and
``--damage NAME`` damages both tile copies.

2.2 Top
-------

``formal/input_rules.sv`` now places one ``tile_reset_inputs`` beside each
of the sixteen tiles, on the tile's ``rst_n`` and ``adv`` pins, as it does
with the masks of I2 to I5 (mutants-4). I6 or I7 is broken in a cycle in
which its mask changes a pin. The wrapper, its boxes and its pin reset are
those of mutants-4. The pin is held low for the first 16 cycles, and every
later reset lasts at least 16 cycles. These are the boot and the hold of
the wrapper of the mutant proof of 102 (``BOOT`` 16, ``HOLD`` 16).

The two parts compose because mutant 102 changes only the inside of tile
12. The logic around the tile is the same in both tops, and the top-side
proof holds whatever the boxed tiles give. Tile 12 therefore gets the same
legal inputs in both tops in every cycle, and gives the same outputs.

``make mutant-proofs MUTANT_PROOFS=102`` now runs
``scripts/mutate_prove.py 102``, which runs the tile proof and I6 and I7 on
the top with the settings of the mutant table. It prints each part and
ends with exit 0 only if all three are proved, 1 if a part fails, and 2 if
a part gives no verdict.

3. Results
==========

``make mutant-proofs MUTANT_PROOFS=102 TILE_RULES="T1 shared T2 T3 T4"``
at commit ecfbdca ended with exit 0 in 5 minutes 48 s. It runs the tile
rules without the load rule, I2 to I5, the boot rule (section 4) and the
proof of 102, whose lines were::

    tile_102: PROVED, res_word and res_done of the mutated tile equal to the frozen tile,
        resets of 16 cycles or more with adv at 1 after their first cycle,
        search invariant 5 s, claim 46 s, whole run 82 s
    I6: PROVED, every tile reset, the first included, at least 16 cycles long, search 0 s, whole run 2 s
    I7: PROVED, adv at 1 in every cycle of a tile reset but its first, search 0 s, whole run 2 s
    mutant 102: PROVED, outputs of the tile equal to the frozen tile under rules that the top keeps
        (tile resets of at least 16 cycles, input rules I6 I7 on the top with resets of at least
        16 cycles), whole run 86 s

The proofs are listed in the table below. Registers are counted before and
after signal correspondence, and the invariant is PDR's frame whose
clauses close the proof.

============================  ===========================  ========  ================  =========  ======
Proof                         Method                       Verdict   Registers         Invariant  Search
============================  ===========================  ========  ================  =========  ======
tile, miter alone             correspondence, PDR          open      3,613 to 2,288    none       600 s
tile, no isolation invariant  ``scorr -c``, ``fold``, PDR  open      3,613 to 1,771    none       600 s
tile, marker invariant        correspondence, PDR          proved    3,399 to 2,214    F[11]      5 s
tile, claim                   ``scorr -c``, ``fold``, PDR  proved    3,613 to 1,771    F[5]       46 s
top, I6                       correspondence, PDR          proved    141 to 19         F[29]      0 s
top, I7                       correspondence, PDR          proved    182 to 43         F[20]      0 s
============================  ===========================  ========  ================  =========  ======

The first two rows are the attempts before the invariants were complete.
The second took the marker invariant as a constraint but had no isolation
invariant in its claim, and PDR was still adding clauses in frame 8.

The state of mutant 102 before and after this run is given in the table
below.

==============  =====================================  ================================
Run             Method                                 Result
==============  =====================================  ================================
mutants-1       miter of the top, tile 12 and the      undecided after 905 s
                replay path as logic
mutants-5       tile against frozen tile, I6 and I7    proved in 86 s
                on the top
==============  =====================================  ================================

The tile proof was also run with shorter resets. With 7 cycles or more it
is proved (87 s). With 6 or fewer the marker invariant fails (cycle 15 of
the counterexample with 6), because the mutated markers have not drained
when the reset ends. That does not show the mutant at the tile's outputs,
and whether it is visible with such resets was not checked. The top gives
16 cycles or more.

Each new proof was seen to fail once on a damaged copy in the build
folder. The damages and the results are given in the table below.

=====  ======================  =======================================================  ===============
Proof  Damage                  Change                                                   Result
=====  ======================  =======================================================  ===============
tile   ``marker_write``        both tiles also write their words while the last marker  words differ,
                               is set, so the mutated markers reach a word in a reset   cycle 32
I6     ``short_tile_reset``    the tiles leave every reset one cycle early (reset       fails, cycle 35
                               pipe)
I7     ``adv_drop``            ``adv`` at 0 in the second cycle of a reset that comes   fails, cycle 28
                               while groups are on their way (replay)
boot   ``inverted_tile``       tile 12 takes its reset copy inverted (reset pipe)       fails, cycle 1
=====  ======================  =======================================================  ===============

With ``marker_write`` the marker invariant still holds, and the claim's
first output, the comparison of the words, fails. The damaged copies and
the shorter resets were run at commit 19d4127, whose scripts are those of
ecfbdca.

4. Boot of the tile rules
=========================

The tile-rule wrappers of mutants-3 start from zeroed registers and hold
the tile's ``rst_n`` low for the first 16 cycles. The rule ``boot`` of
``scripts/input_rules.py`` proves on the top that every tile's ``rst_n``
is 0 in cycles 0 to 15, from zeroed registers, with the pin held low for
16 cycles and resets of any length after that (``--min-reset 1``). This is
exactly the boot of the wrapper of the mutant proofs of 2 and 22 (``BOOT``
16, ``HOLD`` 0). The reset pipe delays the pin by three registers that
start at 0, so each tile is held in reset for 19 cycles.

``make tile-boot``, run by ``make mutant-proofs`` at commit ecfbdca, gave::

    boot_reset1: PROVED, every tile's rst_n at 0 in its first 16 cycles, resets of 1 cycles or
        more, search 0 s, whole run 1 s

PDR proves it without a bound. A bounded check gives the same claim
completely. The claim speaks only of cycles 0 to 15, and the wrapper
starts from one state, so 17 frames of bounded model checking reach every
state of those cycles under every input. ``bmc3 -F 17`` found no failure.
The check is exact at its edge. With 13 cycles at the pin
(``--boot 13``) it is proved, and with 12 it fails in cycle 15.

The tile rules themselves allow resets of any length after the boot. In
``tile_rule_inputs`` the tile's ``rst_n`` is the free input ANDed with the
boot only, and ``adv`` is free, so T1 to T4 cover every reset that the
proofs of 2 and 22 allow. The same run of ``make mutant-proofs`` proved
T1 to T4 and the shared rule again in 33 s. I2, which T4 needs,
holds with resets of one cycle (mutants-4). The chain of proofs of mutants
2 and 22 is thus closed from the same boot.

5. Equivalence checker
======================

The tile part is an equivalence of two designs with the same ports, so it
was put to the equivalence checker first. Side 0 holds the frozen tile and
side 1 the mutated tile, each behind the masks of I6 and I7, as gate
netlists (``scripts/tile_mutant.py --sides``). The job runs in mode reset
from 16 cycles of ``rst_n`` at 0 (``make tile-mutant-equiv``) and is
described with the team's tools. It gave no verdict in 600 s, and the open
tools stand in for it.

6. Open
=======

The items below stay open.

- The proofs start from zeroed registers, as all mutant proofs do. Other
  power-up values were not tried. The boot rule in particular rests on
  the three registers of the reset pipe, which have no reset, starting at
  0.
- I6 and I7 are proved on the top with the resets of the specification
  (16 cycles or more). I7 is stated with the stretched resets of I6, so
  with shorter resets at the pin it fails by construction
  (``--min-reset 1``, cycle 23 of the counterexample).
- Whether mutant 102 shows at the tile's outputs with resets of 6 cycles or
  fewer is not known. Bounded model checking of the word comparison alone,
  without the invariants, reached 10 frames with resets of 1 cycle and 11
  with resets of 3 in 600 s each, and found no difference.
- ``make mutant-proofs`` was run only with ``MUTANT_PROOFS=102`` and
  without the load rule (section 3). The load rule and mutant 95 stay
  open, so the whole target still fails.
