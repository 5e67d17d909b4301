=================================================
mutants-3 : tile rules of the mutant proofs
=================================================

1. Run
======

The proofs of mutants 2 and 22 (mutants-2) keep the tiles as boxes whose
results obey the rules T1 to T4, and the attempt on mutant 95 compares a
tile's ``ld_data`` only in cycles with ``ld_we`` or ``ld_cfg`` at 1. This
run proves these rules on the tile RTL (RTL c73d7ea) from reset, without a
bound. Mutant 102 was not worked on.

2. Method
=========

``formal/tile_rules.sv`` holds one wrapper for each rule, around one tile
or a pair of tiles of ``rtl/tkmu_tile.sv``, with the slots and clock gates
that it instantiates. ``scripts/tile_rules.py`` flattens a wrapper in
Yosys, reads the clock gates as enables on their registers (as the mutant
proofs do), and proves its ``bad`` output 0 in every reachable state with
ABC: signal correspondence, then property directed reachability, or a SAT
call where no register is left. The load rule takes its base case from
two frames of bounded model checking in ABC, and one step of induction for
each of its outputs from Yosys's SAT solver (section 3). Registers start
at zero, ``rst_n`` is held low for the first 16 cycles and is free after
that, and ``scan_en`` is 0. ``make tile-rules`` runs every rule, and ``make mutant-proofs`` now
runs it first, so it fails when a rule's proof fails or stays undecided.

A rule on the tile's inputs is applied as a mask in the wrapper. An input
that breaks the rule is taken away (the pulse, swap or valid bit is set to
0), so every input sequence of the wrapper is a legal one, and a legal
sequence passes unchanged. The proof therefore covers exactly the legal
sequences. The rules are listed in the table below, with the place where
the SORACTE-TKMU specification gives them and the top RTL that keeps them.

====  ============================================  ==========================  ================================
No.   Input rule                                    Source                      Kept by
====  ============================================  ==========================  ================================
I1    ``scan_en`` is 0                              section 8.2 (shift only)    the pin, in function
I2    between two cycles with ``adv`` and           section 5.5, steps 2 to 6   ``tkmu_replay``: one
      ``grp_last`` at 1, at least 31 other cycles                               ``group_last`` a replay, after
      with ``adv`` at 1                                                         260 groups with ``adv`` at 1
I3    ``ld_swap`` only with ``adv`` at 0, and       sections 5.3 and 5.5,       ``tkmu_replay``: swap at step 3,
      after 8 cycles with ``adv`` at 1 and no       steps 1 and 6               drain of 8 groups
      valid group since the last valid group
I4    no valid match group (``grp_pass`` at 0)      section 5.5, steps 1 to 5   ``tkmu_replay``: each replay
      after an isolation group until the next swap                              starts with its swap
I5    a valid isolation group only after 5 cycles   section 5.5, step 4         ``tkmu_replay``: gap of
      with ``adv`` at 1 since the last valid match                              ``GAP_SLOTS`` = 5 groups
      group
====  ============================================  ==========================  ================================

The counts of I2, I3 and I5 run on across resets. A reset keeps ``adv`` at
1 (section 7), which only adds to them. These input rules are taken from
the specification and the replay RTL, and mutants-4 proves them on the top.

3. Rules
========

The rules and their wrappers are given in the table below. The monitors of
T2 to T4 are those of the mutant miters, with the tile's own ``rst_n``.

======  ==============================================  =====================================  ===========
Rule    Claim                                           Wrapper                                Inputs
======  ==============================================  =====================================  ===========
T1      ``res_done`` is equal in two tiles that share   two tiles, ``grp_pass``, ``grp_data``  I1
        only ``clk``, ``rst_n``, ``adv`` and            and all load pins independent
        ``grp_last``
shared  every tile of the top gets the same ``rst_n``,  top with the tiles as boxes            I1
        ``adv`` and ``grp_last`` in every cycle
T2      a result word without its present bit is 0      one tile                               I1
T3      a word changes only in a cycle with             one tile                               I1
        ``res_done`` at 1, or after a cycle with the
        tile's ``rst_n`` at 0
T4      two ``res_done`` pulses are at least 32 cycles  one tile                               I1, I2
        apart
load    ``res_word`` and ``res_done`` are equal in two  two tiles with the same inputs, the     I1, I3 to I5
        tiles whose ``ld_data`` differs in every cycle  second with other ``ld_data`` in
        without ``ld_we`` or ``ld_cfg``                 those cycles
======  ==============================================  =====================================  ===========

T1 and the shared rule together give T1 on the top. The reset pipe drives
``tile_rst_n`` from one register input, the replay drives the sixteen
``adv`` registers from ``adv_early``, and the broadcast drives both copies
of ``grp_last`` from ``last_2``, each with one reset, so signal
correspondence merges them.

The load rule needs invariants, because a slot without a muon holds
garbage that differs between the two tiles. The wrapper states them as
part of ``bad``, over the registers of both tiles and a shadow of the
array (which stages hold a group taken after the last swap, and which a
valid group). The main ones are listed below.

- The ``next`` and active muons are equal where their valid bits are set.
  ``weighted_pt``, ``best_found`` and the best match are equal in a slot
  with a muon, after the first cycle with ``adv`` after its swap.
- A stage that holds a group from before the swap holds no near lane and
  zero values. This follows from I3, because the counts of the wrapper
  give no near lane and zero values in a drained array.
- Valid match and valid isolation groups never share the array (I4, I5).
- A stage that holds a group from after the swap is equal in both tiles,
  unless it holds an isolation group while ``best_found`` is 0.
- The isolation sum is equal unless ``best_found`` is 0 and a near
  isolation group has reached the loop. Then no match can follow, and
  ``matched`` masks the sum.

The wrapper has one output for the claim and one for each of its 121
invariants. PDR on the claim alone, before the invariants, was stopped at
frame 11 after 300 s with its clause sets growing. With the invariants,
PDR printed no frame in 8 minutes, and one step of induction on their
conjunction gave no answer, in Yosys's SAT solver within 900 s and in ABC
(``ind -F 2``) within 17 minutes. The proof therefore takes, for each
output in turn, a free state in which every output is 0, and shows that
the output is still 0 one cycle later. With the base case this makes every
output 0 in every reachable state. The invariants were found by reading
the failing steps of induction, which took five rounds.

4. Results
==========

``make tile-rules TILE_RULES="T1 shared T2 T3 T4"`` at commit f00c4ec
gave the lines below, in 44 s.

::

    T1: PROVED, res_done of two tiles equal when only clk, rst_n, adv and grp_last are shared,
        search 0 s, whole run 1 s
    shared: PROVED, the top gives every tile the same rst_n, adv and grp_last, search 0 s,
        whole run 20 s
    T2: PROVED, a result word without its present bit is all zero, search 1 s, whole run 9 s
    T3: PROVED, a word changes only with res_done at 1 or after rst_n at 0, search 2 s,
        whole run 11 s
    T4: PROVED, res_done pulses at least 32 cycles apart, search 1 s, whole run 1 s

T1 and T4 read only ``res_done``, so Yosys drops the datapath of the tile
before the proof, and their whole runs take a second.

``make tile-rules TILE_RULES=load TILE_RULES_WALL=120`` at commit 70459e5
ended without a verdict::

    load: UNDECIDED after 1144 s of search, outputs equal when ld_data differs in cycles
        without ld_we or ld_cfg

The base case passed (``No output asserted in 2 frames``), and 113 of the
122 steps of induction were proved, the claim itself among them (output
0). The SAT solver ran out of its 120 s on the nine steps listed below,
each of which has to show two multipliers equal from operands that are
equal only under a condition. Two steps alone, of outputs 0 and 5, were
seen to pass from a free state before the sweep.

=======  ===============================================================
Outputs  Invariant
=======  ===============================================================
10       ``iso_abs`` and ``iso_rel`` equal (``iso_r`` x muon pT)
69-72    S1 values of lanes 0 to 3 equal where near (curvature products)
77-80    ``s3_cost`` of lanes 0 to 3 equal where near (weighted squares)
=======  ===============================================================

With 600 s for each step, run alone after the sweep, the step of output
10 passed in 338 s and that of output 69 ran out of time (605 s). The
other seven were not run again. The load rule therefore stays open.
Cutting the multipliers into free values that are equal where their
operands are may close it.

The methods, verdicts and search times are given in the table below.

======  =========================================  ============  ==========
Rule    Method                                     Verdict       Time
======  =========================================  ============  ==========
T1      signal correspondence, SAT                 proved        0 s
shared  signal correspondence, SAT                 proved        0 s
T2      signal correspondence, PDR                 proved        1 s
T3      signal correspondence, PDR                 proved        2 s
T4      signal correspondence, PDR                 proved        1 s
load    base of 2 frames (ABC), one step of        open          1,144 s
        induction per output (Yosys SAT)
======  =========================================  ============  ==========

Each proof was seen to fail on a damaged copy (``--damage NAME``), at
commit fa9b14d for T1 to T4 and the shared rule. The damages and the
results are given in the table below.

======  =============  ====================================================  ===============
Rule    Damage         Change                                                Result
======  =============  ====================================================  ===============
T1      late_done      second tile's ``res_done`` one cycle late             fails, cycle 25
shared  early_reset    tile 12 leaves reset one cycle before the others      fails, cycle 2
T2      empty_pt       an empty slot keeps pT bit 0                          fails, cycle 25
T3      swap_word      result words also written on ``ld_swap``              fails, cycle 19
T4      long_done      ``res_done`` also high one group early                fails, cycle 25
load    clear_loads    ``ld_clr`` sets the valid bit of the ``next`` slot    fails, cycle 17
======  =============  ====================================================  ===============

On the damaged copy of the load rule the base case of two frames passes,
and the step of induction of output 1 (equal ``next`` valid bits) fails.
Bounded model checking (``bmc3 -F 24``) reaches the failure in frame 17.

5. Equivalence checker
======================

T1 and the load rule compare two tiles, so they were put to the
equivalence checker first, as two designs with the same ports: side 0 is
the first tile of the pair and side 1 the second. The job runs in mode
reset from 16 cycles of ``rst_n`` at 0 (``make tile-rules-equiv``). The
jobs are described with the team's tools. T1 passed. The load rule failed
with a difference at ``res_word[46]`` (``iso_rel`` of the slot) in frame
2250, before I5 was added to the input rules, and the trace was not
replayed. With I5 added, the job of 600 s ended without a verdict after
554 s. T2 to T4 are properties of one design, not
equivalences, and were not put to the checker.

6. Mutant 102
=============

Mutant 102 takes the reset away from ``pass_marker`` in tile 12. No legal
stimulus that shows it was found, and no proof was run. The reasons are
given below, from the tile RTL, and are not proved.

- ``r3_pass`` resets to 0, and ``adv`` is 1 in every cycle of a tile reset
  but the first (section 7 and the replay's ``adv`` registers). Six cycles
  of a reset of 16 or more therefore shift zeros through the five marker
  bits, and both designs leave the reset with the same markers.
- While a marker bit is still set in the reset, the mutant can add a stale
  ``s5_value`` to ``iso_sum``, which has no reset. The slot has no muon
  after a reset, so its word is 0, and the next swap clears ``iso_sum``.

A proof would compare the frozen and the mutated tile as the load rule
does, with resets of at least 16 cycles and ``adv`` at 1 in them.

7. Open
=======

The items below stay open.

- The load rule is undecided in eight steps of induction (section 4), so
  the rule on ``ld_data`` of mutant 95 is still not proved.
- The input rules I2 to I5 were taken from the specification and the
  replay RTL here. mutants-4 proves them on the top, I3 and I4 only with
  resets of 8 cycles or more.
- ``res_word`` has no reset, so T2 holds from reset only because the
  proofs start from zeros, as those of mutants-1 and mutants-2 do. With
  other power-up values a word can break T2 until the first ``res_done``
  after the reset.
- The proof of mutant 95 was not run again, and mutants 95 and 102 stay
  open. ``make mutant-proofs`` was not run as a whole. It now fails at
  the first rule whose proof fails, before the mutant proofs.
- The equivalence checker gave no verdict on the load rule, and was not
  tried on T2 to T4.
- The load rule's wrapper, invariants and input rules were checked only
  by the proof itself and the damaged copy, not by a simulation of the top.
