=================================================
mutants-6 : mutant 95 proved in parts
=================================================

1. Run
======

Mutant 95 holds the enable of the ``ld_data`` clock gate of the load stage
of pair 1 (``g_load[1].u_stage``) at 1, so the stage takes ``bus_data``
into ``ld_data`` in every cycle. That stage feeds tiles 2 and 3. The miter
of the whole top with the tiles as boxes stayed open (mutants-2), and the
load rule on the tile was undecided in nine steps of induction
(mutants-3).

This run proves the mutant in two parts on RTL c73d7ea. A lemma on the
load stage alone shows that the mutated stage differs from the frozen one
only in cycles in which no tile reads ``ld_data``. The load rule, with its
multipliers cut into free values, shows that a tile ignores ``ld_data`` in
those cycles. The two parts and the input rules of mutants-4 give the
claim on the top (section 4). The scripts are those of commit 8146d64.

2. Method
=========

2.1 Load stage lemma
--------------------

``formal/load_stage.sv`` holds ``load_stage_lemma``, which drives the
frozen stage and a mutated copy with the same inputs. Both have
``PAIR`` = 1. ``scripts/load_stage.py`` writes the mutated copy by the edit
of entry 95 in ``scripts/mutate.py``, flattens the wrapper in Yosys, reads
the clock gates as enables, and proves with ABC (signal correspondence,
then PDR) that none of the outputs below is ever 1.

====  =============================================================
Bit   Broken when
====  =============================================================
0     an ``ld_we`` bit or ``ld_cfg`` of the frozen stage is 1 and the
      two ``ld_data`` differ
1     ``ld_we`` differs
2     ``ld_cfg`` differs
3     ``ld_swap`` differs
4     ``ld_clr`` differs
====  =============================================================

Every input is free, ``rst_n`` and ``scan_en`` included, and registers
start at zero. The lemma holds because the frozen gate is enabled by
``bus_load | bus_cfg``, and ``ld_we`` and ``ld_cfg`` are registered from
the same two signals in the same edge. A cycle with an ``ld_we`` bit or
``ld_cfg`` at 1 therefore follows a cycle in which both stages took
``bus_data``. ``make load-stage`` runs the proof.

The lemma was put to the equivalence checker first, as two designs with
the same ports (``load_stage_side``, ``SIDE`` 0 and 1), each of which reads
``ld_data`` as 0 in cycles without an ``ld_we`` bit or ``ld_cfg``
(``make load-stage-equiv``). The job is described with the team's tools.

2.2 Load rule with cut multipliers
----------------------------------

The load rule and its 121 invariants are those of mutants-3
(``tile_rule_load``). Each tile of the flattened wrapper contains 26
multipliers, none of them by a constant. They are listed in the table
below.

=========================================  ===========  ======  ========
Product                                    Source       Width   Per tile
=========================================  ===========  ======  ========
``curv_w * muon_pt`` (``weighted_pt``)     slot         18      1
``iso_r * muon_pt`` (``rel_limit``)        slot         20      1
``weighted_pt * track_pt`` halves          lane         25      8
``s1_eta_distance``, ``s1_phi_distance``   lane         18      8
squared
``w_eta``, ``w_phi`` times the squares     lane         22      8
=========================================  ===========  ======  ========

For the load rule only, ``scripts/tile_rules.py`` cuts them on the
flattened netlist before it is turned into gates. A product of the first
tile becomes a free input. Its partner in the second tile takes the first
tile's value when both pairs of operands are equal, and another free input
when they are not. The real products are one choice of these inputs, so
the cut design has every behaviour of the RTL, and a proof on it holds for
the RTL. The netlist keeps no instance names on cells, so the script pairs
the products by their source line and the names of the nets on their pins,
with the tile's instance taken off, and stops when they do not pair one to
one (``cut.log`` lists the 26 pairs).

The rest of the proof is unchanged. It takes a base case of two frames,
and one step of induction for each of the 122 outputs from a free state in
which every output is 0. When a step stays open the script now searches for a failure
from reset by bounded model checking to 40 frames, so that a damaged copy
is reported as failing with its cycle.

2.3 Mutant proof
----------------

Entry 95 of ``scripts/mutate.py`` now names its proof as a list of parts,
and ``scripts/mutate_prove.py`` runs each part's script in turn. The parts
are the load stage lemma, the load rule, and the input rules I3, I4 and I5
on the top with resets of 16 cycles or more (``--min-reset 16``). The
mutant is proved only if every part is proved. It fails if a part fails,
and is undecided if a part has no verdict. ``make mutant-proofs
MUTANT_PROOFS=95`` runs it after the tile and input rules, so the load
rule and the input rules run twice in that call.

3. Results
==========

``make mutant-proofs MUTANT_PROOFS=95`` at commit 8146d64 passed in 19
minutes 49 s. It ran the tile rules T1 to T4, the shared rule, the load
rule and the input rules I2 to I5 first, all proved, and then gave the
lines below for mutant 95, in 560 s.

::

    mutant 95, load_stage: lemma: PROVED, ld_data equal in cycles with ld_we or ld_cfg,
        all other outputs equal, any inputs and resets, search 0 s, whole run 0 s
    mutant 95, tile_rules load: load: PROVED, outputs equal when ld_data differs in cycles
        without ld_we or ld_cfg, search 301 s, whole run 311 s
    mutant 95, input_rules I3 --min-reset 16: I3: PROVED, ld_swap only with adv at 0 and
        after a drain of 8, search 90 s, whole run 92 s
    mutant 95, input_rules I4 --min-reset 16: I4: PROVED, no valid match group from an
        isolation group to the next swap, search 65 s, whole run 67 s
    mutant 95, input_rules I5 --min-reset 16: I5: PROVED, a valid isolation group at least
        5 cycles with adv after the last valid match group, search 86 s, whole run 89 s
    mutant 95: PROVED in 5 parts, whole run 560 s

The times of the parts are given in the table below, from the same call.

=================  ==========================================  ========  =========
Part               Method                                      Verdict   Search
=================  ==========================================  ========  =========
load stage lemma   signal correspondence, PDR                  proved    0 s
load rule          base of 2 frames (ABC), 122 steps of        proved    301 s
                   induction (Yosys SAT), products cut
I3                 signal correspondence, PDR                  proved    90 s
I4                 signal correspondence, PDR                  proved    65 s
I5                 signal correspondence, PDR                  proved    86 s
=================  ==========================================  ========  =========

With the products cut, the nine steps that ran out of time in mutants-3
(outputs 10, 69 to 72 and 77 to 80) each took 5 to 13 s, as the times of
their logs give, and no invariant had to be added. The load rule took 338 s of search in the
``tile-rules`` target of the same call, and 326 s in a first run with
``TILE_RULES_WALL=300`` before the commit, against 1,144 s without a
verdict in mutants-3.

Each part was seen to fail on a damaged copy (``--damage NAME``), the
lemma at commit 1c7fe00 and the load rule at e42bb5d. The damages and the
results are given in the table below.

================  ============  ==================================================  ======================
Part              Damage        Change                                              Result
================  ============  ==================================================  ======================
load stage lemma  late_we       ``ld_we`` registered one cycle after ``ld_data``,   fails, cycle 2,
                                in both stages                                      output 0
load rule         clear_loads   ``ld_clr`` sets the valid bit of the ``next``       fails, cycle 17,
                                slot (mutants-3), with the products cut             output 1
I3 to I5          mutants-4     damaged replay copies (late_swap, lost_pass,        fail (mutants-4)
                                short_gap)
================  ============  ==================================================  ======================

On the damaged load rule the base case passed, 121 of the 122 steps were
proved, the step of output 1 (equal ``next`` valid bits) failed, and
bounded model checking reached the failure in frame 17, as without the
cut.

The equivalence checker passed the load stage lemma in under a second from
one cycle of ``rst_n`` at 0, and failed on the ``late_we`` stage. Without a
reset cycle it gave no verdict.

4. Composition
==============

The claim is that the frozen and the mutated top give equal outputs in
every cycle, from registers at zero, with ``scan_en`` at 0 (I1), the pin
``rst_n`` low for the first 16 cycles and every later reset at least 16
cycles long. The argument rests on the facts below, read from the RTL.

- The edit of entry 95 is guarded by ``PAIR == 1``, so every other load
  stage and all other logic are the same in both tops.
- ``ld_data[1]`` is read only by ``u_tile_2`` and ``u_tile_3``. Tile 2
  takes ``ld_we[1][0]`` and tile 3 ``ld_we[1][1]``, and both take
  ``ld_cfg[1]``, ``ld_swap[1]`` and ``ld_clr[1]``.
- A tile's outputs are ``res_word`` and ``res_done``, which are registers,
  and ``scan_out``, which is 0. An output in a cycle therefore depends only
  on the tile's state and inputs in earlier cycles.
- The input rules I3 to I5 are proved on the top with the tiles and the
  units outside the replay path as boxes, and the replay path does not read
  ``ld_data``. They therefore hold on the mutated top as well.
- The reset pipe drives each tile's ``rst_n`` through three registers that
  start at zero, so a tile is in reset for at least its first 16 cycles, as
  in the load rule's wrapper. After that the wrapper's ``rst_n`` is free.

The proof is by induction over the cycles. Suppose that up to cycle t the
two tops agree in every signal outside tiles 2 and 3 and the ``ld_data``
register of pair 1, and that the outputs of tiles 2 and 3 agree. The
inputs of tile 2 are then equal in both tops up to t, except ``ld_data``.
By the lemma, outputs 1 to 4, ``ld_we``, ``ld_cfg``, ``ld_swap`` and
``ld_clr`` are equal, and by output 0 ``ld_data`` is equal in every cycle
with tile 2's ``ld_we`` bit or ``ld_cfg`` at 1. Take the load rule's
wrapper with ``ld_data`` from the frozen top and ``ld_other`` from the
mutated one. Its first tile then runs as tile 2 of the frozen top and its
second tile as tile 2 of the mutated top, because the masks of the input
rules never act on the top and the wrapper's reset takes the tile's
``rst_n``. The load rule gives equal ``res_word`` and ``res_done`` in
cycle t + 1, and the same holds for tile 3. The logic outside the two tiles
is the same in both tops and sees the same inputs, so the two tops agree
in cycle t + 1. At cycle 0 every register is zero in both. Hence the
outputs of the two tops are equal in every cycle.

5. Open
=======

The items below stay open.

- The composition of section 4 is an argument from the RTL. No proof on
  the whole top was run, and the facts listed there were read, not
  checked by a tool.
- The claim needs resets of at least 8 cycles on the top (mutants-4), and
  it is proved with the 16 cycles of the specification. With shorter
  resets the mutant is not proved.
- The mutation check of sign-off still counts 95 as a survivor, because it
  replaces a survivor only by a proof of its own.
- As in the earlier runs, registers start at zero before the boot reset,
  and the x values of the RTL are read as 0. ``scan_en`` at 0 (I1) is
  assumed.
- ``make mutant-proofs`` was not run for all five mutants. Mutant 102 is
  still open.
