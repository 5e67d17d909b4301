============================================================
mutants-7 : power-up state of the proofs of mutants 2 and 22
============================================================

1. Run
======

A tile's ``res_word`` register has no reset. It is written only in a cycle
with ``adv`` and ``result_last`` at 1, the same edge that raises
``res_done``, with ``{1, iso_rel, iso_abs, matched, muon}`` for a slot with
a muon and with 0 for an empty slot. The proofs of mutants 2 and 22
(mutants-2) keep the tiles as boxes whose words obey T2 (a word without
its present bit is 0) and T3 (a word changes only with ``res_done`` or
after a reset) from the first cycle on. On the tile, T2 holds from reset
only because the proofs start every register at zero (mutants-3,
section 7).

This run reads the top RTL (c73d7ea) for the paths that carry a result
word to an output, checks T2 and T3 on the tile from any power-up value,
proves mutants 2 and 22 again with words that are free until the first
``res_done``, and tries the same proofs with every register of the top
that has no reset starting at any value. The scripts were run at commits
b0d8961, bf55671 and d3d4eb4.

The checks of sections 2 and 3 were first run by scripts in the build
folder. They are now rules of the repository, run by ``make tile-rules``
and ``make request-rule`` (section 6), and the results given in those
sections are from the committed rules at commit fcba619.

2. Paths from the result words to the outputs
=============================================

The top reads ``res_word`` in two places, which are listed in the table
below with the enable of the register that takes the word.

=======================  =================================  ===================================
Reader                   Register                           Enable
=======================  =================================  ===================================
insertion stage of the   ``keys`` (sorted key of the        ``res_done`` of the tile (clock
tile                     tile's slot)                       gate ``u_keys_gate``)
result bus, pair of the  ``g_pair[p].held``                 ``request`` and ``request_tile``
tile                                                        of the pair (clock gate ``u_gate``)
=======================  =================================  ===================================

A key is therefore taken only in a cycle with ``res_done`` at 1, in which
the tile has just written its word. Every later register of the sort path
(lists, merge, ``best``, queue) takes keys, not words. The pair register
reaches the half registers only through ``hit``, which has a reset and is
set one cycle after ``request``, and the beat shows the word bits only
through the half registers. ``out_data`` while ``out_valid`` is 0 can show
a present beat from the queue's power-up value (``beat_present`` has no
reset), but its word bits then come from half registers that no ``hit``
has loaded, never from a tile. The status unit reads no tile signal.

A word reaches an output only if ``request`` can rise before the first
``res_done``. ``scripts/request_rule.py`` proves on the top that it cannot.
It builds the proof wrapper of the mutant miters with the tiles and the
units outside the sort path as boxes, and starts every register of the top
without reset at any power-up value (4,758 bits, section 5). The monitor
``request_rule`` of ``formal/request_rule.sv`` is broken when ``request``
is 1 and tile 0 gave no ``res_done`` in an earlier cycle since its
``rst_n`` was last 0. A ``res_done`` of the box while its ``rst_n`` is 0
does not count, and the ``res_done`` of the boxes are otherwise free. The
proof uses signal correspondence and PDR in ABC. The results are given in
the table below.

==================================================  ===============  ======  =========
Command                                             Verdict          Search  Whole run
==================================================  ===============  ======  =========
``make request-rule``                               proved, F[19]    0 s     11 s
``make request-rule REQUEST_RULE_DAMAGE=no_reset``  fails, cycle 0
==================================================  ===============  ======  =========

The damaged copy ``no_reset`` is written to the build folder. Its
``request`` keeps its value in reset instead of being cleared, so it has
no reset and starts free. The weaker claim (``request`` only after a
``res_done`` in an earlier cycle, resets aside) follows from the one
above and was proved only by the script in the build folder, in 0.08 s.

With T1 (one ``res_done`` in all tiles) this holds for every tile. The top
therefore carries no result word to an output before the first
``res_done`` after the boot reset, nor after a later reset before the next
``res_done``. In the second case the tile's words
are those of its last write anyway (section 3). A read that was issued
before a reset can still reach ``out_data`` while ``out_valid`` is 0, one
cycle into the reset, with a word of that last write.

3. Result words after power-up and after a reset
================================================

The rules T2up and T3up of ``scripts/tile_rules.py`` check T2 and T3 on
one tile from any power-up value. They use the wrapper ``tile_rule_word``
of ``formal/tile_rules.sv`` with ``SETTLE`` at 1, so T2 is checked from the
first ``res_done`` on and T3 from the cycle after it, as the boxes of the
mutant miters take them (section 4). The monitors, the boot of 16 reset
cycles of ``tile_rule_inputs`` and the free ``rst_n`` after the boot are
those of T2 and T3. The two rules start every register of the tile without
a reset at any value (1,686 bits, ``res_word`` among them) and every
register with a reset at 0, and the other rules start every register at 0.
The registers are told apart as in section 5, and ``--power-up`` gives a
rule the other start. ``make tile-rules`` runs T2up and T3up by default,
after T2 and T3. The results are given in the table below.

========  ==========  ==============================  ===============================
Rule      Power-up    Result                          Damaged tile
========  ==========  ==============================  ===============================
T2        zero        proved, search 1 s
T2        free        fails, cycle 0
T2up      free        proved, F[3], search 1 s        ``empty_pt``: fails, cycle 25
T3        zero        proved, search 1 s
T3        free        proved, search 1 s
T3up      free        proved, F[2], search 1 s        ``swap_word``: fails, cycle 26
========  ==========  ==============================  ===============================

The plain T2 therefore fails from a free power-up and holds only from the
zero start. It stays in the default list, and T2up is the rule that the
boxes of the mutant miters take.

A reset clears ``result_last``, so a reset writes no word, except at its
first edge when ``result_last`` was 1, and that write is a legal word. A
later reset therefore leaves the words as the last write gave them, and T2
and T3 hold after it as they are written. Only the power-up state needs
the relaxed rule.

T1 and T4 read only ``res_done``. Run with ``--power-up free``, their
wrappers keep no register without reset in the cone of the claim (0 bits
start free), and both were proved in 1 s. The two rules therefore do not
depend on the power-up values of the tile's registers without reset.

4. Proofs with free result words
================================

``scripts/mutate_prove.py`` now lets a boxed tile's words take any value,
changing in any cycle, until the first cycle with that tile's ``res_done``
at 1. T2 holds from that cycle, and T3 from the cycle after it. A
``res_done`` of a box while its tile is in reset, which the tile never
gives, also ends the free phase, so the rule covers every behaviour of the
tile. The words are not freed again after a later reset, because the tile
keeps its last legal words through a reset (section 3). ``--words free``
is the default after the runs below, and ``--words zero`` gives the
monitor of mutants-2.

The change was seen to act on the miter of mutant 22. With the claim
replaced by "tile 15 gives a word without its present bit but with other
bits set, after a cycle out of reset and before its first ``res_done``",
PDR reached it in frame 20 with free words, and proved it unreachable with
zero words.

Both proofs pass with free words, with the same invariants as before. The
results are given in the table below, from
``python3 scripts/mutate_prove.py N`` at commit b0d8961.

======  ================================  ==============================  ==========
Mutant  mutants-2 (zero words)            this run (free words)           Peak RSS
======  ================================  ==============================  ==========
2       proved, search 316 s, 396 s all   proved, search 302 s, 369 s     1,316 MiB
                                          all
22      proved, search 730 s, 804 s all   proved, search 716 s, 788 s     1,304 MiB
                                          all
======  ================================  ==============================  ==========

The lines of the run were::

    mutant 2: PROVED, outputs and box pins equal to the frozen RTL under legal tile results
    (pulses 32 apart, words free until the first res_done), 1306 invariants (tiles kept
    none, any reset), search 302 s, whole run 369 s
    mutant 22: PROVED, outputs and box pins equal to the frozen RTL under legal tile
    results (pulses 32 apart, words free until the first res_done), 1106 invariants (tiles
    kept none, any reset), search 716 s, whole run 788 s

The default was run again at commit d3d4eb4, after the changes of
section 5, and gave the same verdicts: mutant 2 in 321 s of search (380 s
in all) and mutant 22 in 731 s (788 s in all). The proofs of 2 and 22
therefore do not depend on the zero start of the tiles' result words.

5. Registers of the top without reset
=====================================

The miters start every register at zero, so the two designs also agree on
the power-up value of every register of the top that has no reset. These
are the datapath registers of the sort path and the result bus, and the
registers of the reset pipe, which carry the reset and have none of their
own (Specification, section 7). With the option ``--registers free``,
``scripts/mutate_prove.py`` lets each of them take any power-up value that
is the same in both designs, and starts every register with a reset at 0.

A register counts as reset if Yosys, run with ``opt_dff -nodffe`` on a
copy of the flattened design, finds a synchronous reset on it from a net
named ``rst_n``. Every other register of the top takes its value in the
first cycle from a new input, through a multiplexer that a one-bit
register opens after cycle 0. The input is named after the register, and
``miter -equiv`` joins the inputs of the two designs by name, so both
copies get the same value. The registers that start free are listed in
the table below (4,758 bits in each design).

==============  ======================================================  ======
Unit            Registers                                               Bits
==============  ======================================================  ======
insertion       ``keys``, ``list_out``, ``wins_out``                     3,424
stages
merge           ``west_held``, ``east_held``, ``east_wins``, ``best``    616
result bus      ``g_pair[p].held``, ``half_word``                        480
output          ``queue``, ``tag``, ``request_present``,                 187
                ``request_index``, ``request_tile``, ``request_slot``,
                ``beat_present``, ``beat_index``, ``formatted``,
                ``out_data``
reset pipe      ``pin_rst_n``, ``centre_rst_n``, the copies for the      51
                units and tiles, the accept and ready flags
==============  ======================================================  ======

The reset pipe may therefore hold the units and tiles out of reset for the
first three cycles, until the boot reset of the wrapper reaches them, and
its copies may disagree in cycle 0. A chain may start in cycle 1 on a
``res_done`` of cycle 0 and is then stopped by the boot reset.

The rules on one design's keys and lists were changed to hold only once
these have been loaded since power-up: a stage's keys from the tile's
first ``res_done``, and a stage's list and the merge's held lists from the
first mark that passed them. With only this change the step of induction
failed after 31 s of search for mutant 2 and 40 s for mutant 22. Signal
correspondence had left 7,436 registers of the miter of mutant 22 against
5,952 from a zero start, because list entries beyond the keys before a
stage are constant only from a zero start. The invariants in the table
below were added in turn, and each holds from the first cycle.

==========================================================  =========
Invariant                                                   Added for
==========================================================  =========
the ``settled`` flags of all tiles agree, and ``quiet``     both
above 0 implies a ``res_done`` seen
a stage's list holds no entry beyond the keys before it     both
(only no present bit in the mutated west lists of 2),
once loaded
every list entry and held entry has its present bit or a    22
zero key, once loaded
from cycle 1, all copies of the reset agree                 22
in cycle 0, every mark, ``start``, ``settled``, ``quiet``   22
and loaded flag is at its reset value
==========================================================  =========

Mutant 2 passed once the first two were added. Mutant 22 still failed
with the first four, at commit bf55671, and was then tried with parts of
the registers free, which a script in the build folder chose. The results
are given in the table below. Whether the third and fourth invariants are
needed was not tried.

=======================================  ==========  =====================================
Registers free                           Invariants  Result
=======================================  ==========  =====================================
the reset pipe only                      1510        proved, search 760 s
all but the reset pipe                   1510        proved, search 1165 s
all without reset                        1510        undecided, step fails after 20 s
all without reset, ``ind -F 4``          1510        undecided, stopped after 1800 s
all without reset, PDR                   1510        undecided, frame 2 after 1800 s
=======================================  ==========  =====================================

With the reset pipe free, the step of induction can start from a cycle-0
state whose reset copies disagree while a mark is set, which no run
reaches. The last rule excludes such states and closed the step. No trace
of the failing step was read, so this cause is likely but not shown. The
proofs with every register without
reset free, ``python3 scripts/mutate_prove.py N --registers free`` at
commit d3d4eb4, gave the results in the table below.

======  ==========  =================================  ==========
Mutant  Invariants  Result                             Peak RSS
======  ==========  =================================  ==========
2       1395        proved, search 474 s, 543 s all    1,457 MiB
22      1511        proved, search 1105 s, 1182 s all  not measured
======  ==========  =================================  ==========

The lines of the run were::

    mutant 2: PROVED, outputs and box pins equal to the frozen RTL under legal tile results
    (pulses 32 apart, words free until the first res_done, registers without reset free),
    1395 invariants (tiles kept none, any reset), search 474 s, whole run 543 s
    mutant 22: PROVED, outputs and box pins equal to the frozen RTL under legal tile
    results (pulses 32 apart, words free until the first res_done, registers without reset
    free), 1511 invariants (tiles kept none, any reset), search 1105 s, whole run 1182 s

The change was seen to act on the miter of mutant 2 at commit bf55671.
With the claim replaced by "an output beat with ``out_valid`` and
``out_data[0]`` at 1 under legal tile results", bounded model checking
reached it in frame 35, so the design with free registers still runs a
whole event. The proofs of 2 and 22 therefore hold for any power-up value
of the top's registers without reset, and they need no zero start beyond
the registers with a reset. ``--registers free`` costs the two proofs
about half as much time again, and it has been the default of
``scripts/mutate_prove.py`` since commit 9f05625.

The equivalence checker was not run on this. Its setting for registers
without reset acts between the two designs of a job. The job of the
legal-tile miter compares one candidate that holds both designs with a
reference whose ``bad`` stays 0, so the setting cannot tie a register of
one design to its copy in the other. A job that compares the frozen and
the mutated top as two designs could give both the same power-up values,
but such jobs on the whole top ended without a verdict before (mutants-1,
section 3).

6. Checks in the repository
===========================

The commands below rebuild every result of sections 2 and 3 from the
repository. They were run at commit fcba619 with the build folder of the
run. ``make mutant-proofs`` runs ``tile-rules`` and ``request-rule`` by
default, and was not run as a whole.

The runs are given in the table below, each as ``make TARGET`` with the
variables shown.

============  ===================================================  ======================  =========
Target        Variables                                            Verdict                 Wall time
============  ===================================================  ======================  =========
tile-rules                                                         T1, shared, T2, T3,     365 s
                                                                   T2up, T3up, T4 and
                                                                   load proved
request-rule                                                       proved                  12 s
tile-rules    ``TILE_RULES=T2up``                                  fails, cycle 25         9 s
              ``TILE_RULES_OPTIONS="--damage empty_pt"``
tile-rules    ``TILE_RULES=T3up``                                  fails, cycle 26         9 s
              ``TILE_RULES_OPTIONS="--damage swap_word"``
tile-rules    ``TILE_RULES="T1 T2 T3 T4"``                         T2 fails, cycle 0, T1,  19 s
              ``TILE_RULES_OPTIONS="--power-up free"``             T3 and T4 proved
request-rule  ``REQUEST_RULE_DAMAGE=no_reset``                     fails, cycle 0          11 s
============  ===================================================  ======================  =========

In ``make tile-rules`` the load rule took 308 s and each other rule 16 s
or less. The lines of the power-up rules were::

    T2up: PROVED, a result word without its present bit is all zero from the first res_done,
    1686 tile register bits without reset free at power-up, search 1 s, whole run 9 s
    T3up: PROVED, a word changes only with res_done at 1 or after rst_n at 0, from the cycle
    after the first res_done, 1686 tile register bits without reset free at power-up, search
    1 s, whole run 9 s
    request: PROVED, request of the result bus only after a res_done of tile 0 since the
    tile's last reset, every top register without reset free at power-up, search 0 s, whole
    run 11 s

7. Power-up state of the proofs of mutants 2 and 22
===================================================

The proofs of mutants 2 and 22 (``scripts/mutate_prove.py``, by default
with ``--words free`` and ``--registers free``) now rest on the checks in
the table below, all rebuilt by ``make mutant-proofs``.

==============================  ===========================================================
Check                           What it gives the proofs
==============================  ===========================================================
miters of mutants 2 and 22      outputs equal for any power-up value of the top's registers
                                without reset, the same in both designs, with box words free
                                until their first ``res_done``
T2up, T3up                      a tile keeps the box rules on its words from any power-up
                                value of its registers without reset
T1, T4 (no such register in     a tile keeps the box rules on ``res_done`` from any such
their cone)                     power-up value
``request-rule``                no word reaches the result bus before a ``res_done`` since
                                the last tile reset, from any power-up value of the top's
                                registers without reset
``tile-boot``, I6               every tile in reset for its first 16 cycles and for at least
                                16 cycles after, as the tile rules take it
==============================  ===========================================================

The following still start at zero:

- Every register with a reset, in the miters, the tile rules and the
  request rule. Before the boot reset reaches them they may hold any
  value.
- The reset pipe in the boot rule and I6 (``scripts/input_rules.py``).
  With ``--power-up free`` (18 bits of the top start free there) both fail
  in cycle 0, from ``make input-rules INPUT_RULES=I6
  INPUT_RULES_OPTIONS="--power-up free"`` and ``make input-rules
  INPUT_RULES=boot INPUT_RULES_OPTIONS="--min-reset 1 --power-up free"``.
  A free reset pipe can hold a tile out of reset in its first cycles
  (section 5), and the tile rules were proved only for a tile in reset
  from cycle 0. The miters with ``--registers free`` take the box rules
  from cycle 0 all the same, so this interval is covered only by the zero
  start of the registers with a reset.
- The load rule of mutant 95 and the tile proof of mutant 102 start every
  register at zero.

8. Open
=======

The items below stay open.

- Registers with a reset start at 0. Before the boot reset reaches them
  they may hold any value, and the miters compare every output from
  cycle 0, so the first three cycles after power-up are covered only for
  registers without reset. In those cycles a tile may also run out of
  reset, which no tile rule covers (section 7).
- The load rule and the tile proof of mutant 102 were not checked from any
  power-up value.
- Mutant 95 is proved in parts (mutants-6) and no longer uses the
  legal-tile miter, so ``--words`` and ``--registers`` do not act on it.
- ``make mutant-proofs`` was not run as a whole.
