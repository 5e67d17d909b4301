======================================================
mutants-2 : mutants 2 and 22 under legal tile results
======================================================

1. Run
======

The top's mutation check leaves four survivors without a proof after
mutants-1: 2, 22, 95 and 102 (100 is proved by an implication). This run
analyses the counterexample of mutant 22, and proves mutants 22 and 2
equal to the frozen RTL under the results that a tile can give. It also
repeats the check at commit e835089 (RTL c73d7ea) by
``signoff run signoff/tkmu.toml --only mutants -j 3``. Mutant 95 was tried
with a rule on the tiles' load pins and stays open, and mutant 102 was not
worked on.

2. Counterexample of mutant 22
==============================

Mutant 22 sits in the chain start of the east chain (``g_chain[15]``). There
the stage compares its key with the empty list, so the original compare
gives 1 for every key (``ties`` is 1). The mutant forces ``equal`` of level
0, pair 8 to 0, and the compare then gives ``present | pt[13] | pt[12]``.
The two designs differ only for a key of tile 15 whose present bit and
pT bits 13 and 12 are 0.

The miter of mutants-1, with all tiles and the units outside the sort path
as boxes, was searched again by bounded model checking, which reaches the
same counterexample in 1.5 s (``bmc3``, frame 35). The miter was rebuilt
with a symbol map, which names output 42 as ``out_data[0]``, the pT bit 0
of an output beat. The trace was replayed by Yosys's simulator on the
prepared frozen and mutated copies. In cycle 35, with ``out_valid`` at 0,
the frozen copy shows an empty beat and the mutated copy a present beat
(index 8, pT bit 0 set). The trace uses tile results that no tile gives:

- ``res_done`` of single tiles in different cycles (tile 14 in cycles 9, 19
  and 20, tile 13 in 18 and 21, tile 0 in 19, and so on),
- result words without the present bit but with other bits set (tile 15
  gives 0x512 in cycle 19, a pT of 1298 without a muon),
- result words that change with ``res_done`` at 0 (seven tiles in cycle 31).

With tiles finishing in different cycles the keys change while the chain
runs, the lists lose their order, and the merge ORs two entries into one
place, so an index that differs between the designs reaches a present
beat.

The tile registers an empty slot as an all-zero word, and every tile takes
the same ``adv``, group markers and reset in the same cycle (Specification,
sections 5.4 and 5.5), so its ``res_done`` rises in every tile at once. A
key of tile 15 with the present bit at 0 is therefore 0. For such a key
the frozen RTL inserts the key (index 15) at the head of the empty list
and the mutant does not, so the two lists differ only in the index of an
entry whose key is 0. That entry never becomes a present beat, and the
output shows the index, and the result word read with it, only on a
present beat. The counterexample therefore needs the illegal results
above, and no bench case can show mutant 22.

3. Proof under legal tile results
=================================

``scripts/mutate_prove.py`` now builds, for a mutant whose proof table
names ``legal_tiles``, a miter in Yosys (``miter -equiv``) of the frozen
and the mutated copy, with the tiles as boxes. A wrapper watches the box
outputs and lets the miter fail only while every cycle so far has kept the
tile rules of the table below. Each rule is taken from the tile RTL and
the specification.

The rules on the boxed tiles are given below.

====  ==========================================================  =====================
No.   Rule                                                        Source
====  ==========================================================  =====================
T1    ``res_done`` is equal in all sixteen tiles in every cycle   section 5.5 (one
                                                                  ``adv``), reset pipe
                                                                  (one edge)
T2    a result word without its present bit is all zero           section 5.4, tile RTL
T3    a word changes only in a cycle with ``res_done`` at 1, or   tile RTL
      in the cycle after its tile's ``rst_n`` was 0
T4    two ``res_done`` pulses are at least 32 cycles apart        section 5.5 (a pass of
                                                                  128 groups)
====  ==========================================================  =====================

``scan_en`` and ``scan_in`` are 0, and resets may have any length, as in
mutants-1.

Bounded model checking of this miter found no failure in the first 34
cycles before it was stopped after 600 s at the 35th, which is the first
cycle in which a difference can reach the output. PDR on it was stopped
after 1,370 s at frame 13, with its clause sets still growing.

The proof therefore adds invariants, written by the script as assertions
of the wrapper. They hold in both designs, or relate the two, and are
given below. The pulse counter is set to 31 by ``res_done`` and counts
down to 0.

=============================  ==============================================================
Where                          Invariant
=============================  ==============================================================
keys of every stage            the key is 0 or has its present bit
chain starts                   ``start`` implies the pulse counter at 31
every stage                    ``mark_out`` implies the counter at 30 less the distance from
                               the start or more, and a sorted ``list_out``
every stage but 7 and 8        ``mark_out`` implies ``wins_out`` equal to the compare of the
                               next stage's key with each entry, and rising
merge                          ``held_mark`` implies sorted held lists, and ``east_wins``
                               equal to their compare and shaped as a staircase
stages, merge                  keys, marks and wins equal in both designs
lists, held lists, ``best``    keys equal, indices equal unless the key is 0
output                         queue words, requests and beat markers equal unless the
                               present bit is 0, ``formatted`` equal
result bus                     ``hit`` and the words of hit pairs equal while
                               ``beat_present[0]``, half words while ``beat_present[1]``
=============================  ==============================================================

After signal correspondence, two frames of bounded model checking give the
base and ABC's ``ind -F 2`` the step of induction, so the proof is
complete and not bounded. ``python3 scripts/mutate_prove.py 22`` at commit
9ac96d8 gave::

    No output asserted in 2 frames.
    Networks are equivalent.  Time =   723.14 sec
    mutant 22: PROVED, outputs and box pins equal to the frozen RTL under legal tile
    results (pulses 32 apart), 1106 invariants (tiles kept none, any reset), search 730 s,
    whole run 804 s

The same flow was run on mutant 15 (``west_accept`` stuck at 0, which the
bench catches) with the tile rules and invariants of 22. The base case
passed and the step of induction failed (``Networks are UNDECIDED``), so
the script ended with exit 2, as it must on a mutant that is not equal::

    mutant 15: UNDECIDED after 5 s of search (tiles kept none, any reset)

Mutant 2 (``g_chain[2].u_stage``) inverts quality bit 2 of list entry 5
where that entry keeps its place. In a legal run the list reaching stage 2
holds at most two present entries, so entry 5 has no present bit, and the
mutant only sets a quality bit in an entry without a muon. Such an entry
compares like an empty one against every key that a tile gives (0, or one
with its present bit), and the output never shows it. Its proof uses the
tile rules of 22 and a looser set of invariants for the west chain: a west
list keeps its present entries first and in order, holds no present entry
beyond the number of stages before it, and may differ between the designs
in any entry that has no present bit in either. East entries are 0 or have
their present bit. ``python3 scripts/mutate_prove.py 2`` at commit 556fc28
gave::

    No output asserted in 2 frames.
    Networks are equivalent.  Time =   308.50 sec
    mutant 2: PROVED, outputs and box pins equal to the frozen RTL under legal tile
    results (pulses 32 apart), 1306 invariants (tiles kept none, any reset), search 316 s,
    whole run 396 s

The invariants were found in three steps. A step of induction with no
frame of hypothesis (``ind -F 1``) failed at once on the key rule, as it
must. Without the staircase of ``east_wins`` the step was still running
after 900 s. A rank check of the merge alone, from sorted lists, took 10 s
in Yosys's SAT solver and 0.3 s from the staircase, which was then added.

The equivalence checker was tried first on this formulation, with the
flattened wrapper as the candidate and a reference whose ``bad`` output
stays 0 after reset, in mode reset from 16 reset cycles. It gave no
verdict (exit 2) after 552 s on mutant 22 and after 556 s on mutant 2.
The attempts and their messages are described with the team's tools.

Mutant 95 (``g_load[1].u_stage``) clocks the ``ld_data`` register of the
load stage of tiles 2 and 3 in every cycle. A tile takes ``ld_data`` into
a slot with its valid bit set only on ``ld_we``, and into its
configuration copy only on ``ld_cfg``. Swap and clear also clock the
slot's ``next`` register but leave its valid bit at 0, and an invalid
slot gives an all-zero result word. The proof of 95 therefore boxes every
tile and compares a tile's ``ld_data`` pins only in cycles with its
``ld_we`` or ``ld_cfg`` at 1, a rule taken from the tile RTL and not
proved on the tile. Bounded model checking found no failure in 34 cycles
(150 s). One step of induction failed on a state that was not analysed,
and PDR was stopped at frame 13 after 840 s with its clause sets still
growing, so mutant 95 stays open.

4. Results
==========

The mutation check draws and catches the same mutants as before, because
the bench is unchanged. The check replaces a survivor only by a proof of
its own, so the proofs of 2 and 22 do not change its counts. The figures are
given in the table below.

==========================  ============================  ==========================
Figure                      before (mutants-1, 21f756b)   after (e835089, this run)
==========================  ============================  ==========================
Mutants, all                28 of 30                      28 of 30 (93.3%)
Mutants, control            17 of 20                      17 of 20 (85.0%)
Check time                  922 s (``-j 2``)              648 s (``-j 3``)
Survivors proved equal      1 of 5 (100)                  3 of 5 (2, 22, 100)
==========================  ============================  ==========================

The state of each survivor is given in the table below.

====  ========================================  =============================================
No.   Place                                     Verdict
====  ========================================  =============================================
2     ``g_chain[2].u_stage``, ``merged[5]``,    proved in 316 s by a miter with legal tile
      quality bit 2 of entry 5 inverted         results, invariants and one step of
                                                induction (ABC), 396 s in all
22    ``g_chain[15].u_stage``, chain start      proved in 730 s by a miter with legal tile
      compare, ``equal`` of pair 8 stuck at 0   results, invariants and one step of
                                                induction (ABC), 804 s in all
95    ``g_load[1].u_stage``, enable of the      open, no failure in 34 cycles, PDR stopped
      ``ld_data`` clock gate stuck at 1         at frame 13 after 840 s (tiles as boxes,
                                                ``ld_data`` read on loads only)
100   ``u_tile_0``, ``adv`` stuck at 1 in the   proved in 26 s by an implication
      result gate enable                        (mutants-1)
102   ``u_tile_12``, reset of ``pass_marker``   open, undecided after 905 s (mutants-1),
      stuck inactive                            not worked on
====  ========================================  =============================================

5. Open
=======

The items below stay open.

- Mutants 95 and 102 are neither killed nor proved, and
  ``make mutant-proofs`` still fails on them. For 95 the failing step of
  induction is to be read, and the rule on ``ld_data`` proved on the tile.
  102 needs invariants on the pass markers after a reset of at least 16
  cycles.
- ``make mutant-proofs`` was not run as a whole. Only the proofs of 2, 22,
  95 and 15 (section 3) were run, by the script alone.
- The proofs of 2 and 22 rest on the tile rules T1 to T4, which were taken from
  the tile RTL and the specification and not proved on the tile. T4 is the
  least direct. It holds because every ``res_done`` needs a group with
  ``grp_last`` at 1, and two such groups are a whole pass apart.
- As in mutants-1, registers start at zero before the boot reset, and the
  x values of the RTL are read as 0.
