=================================================
mutants-4 : tile input rules proved on the top
=================================================

1. Run
======

The tile rules of mutants-3 hold on the tile RTL under the input rules I1
to I5 on the tile's pins (mutants-3, section 2). This run proves I2 to I5
on the top RTL (c73d7ea) from reset, without a bound, in the form in which
``formal/tile_rules.sv`` applies them, so that the tile rules used as boxes
by the mutant proofs rest on the top itself. The proofs were run at commits
7d3b7b6 and 7ce42c2 of the scripts.

I1 needs no proof. ``scan_en`` is a port of the top that reaches every tile
pin and every clock gate directly, and it is 0 in function mode.

2. Method
=========

``formal/input_rules.sv`` holds the wrapper ``top_input_rules``. It
instantiates the top and, beside each of the sixteen tiles, one copy of
``tile_rule_inputs``, the module that masks the inputs of the tile-rule
wrappers, with the same parameters (31, 8 and 5). Each copy reads the
signals at that tile's pins: ``adv[tile]``, ``grp_data``, ``grp_pass`` and
``grp_last`` of its half, and ``ld_swap`` of its pair. A rule is broken in
a cycle in which its mask changes a pin. Because every mask passes a legal
sequence unchanged, a proof that no mask ever acts shows that the top
drives every tile with a sequence that the tile-rule wrappers cover, with
counts that run on across resets exactly as there.

The table below gives the output ``bad`` for each rule.

====  ===========================================================  ==================================
Rule  Broken when                                                  Mask in ``tile_rule_inputs``
====  ===========================================================  ==================================
I2    ``legal_last`` differs from ``grp_last``                     ``since_last`` below 31
I3    ``legal_swap`` differs from ``ld_swap``                      ``adv`` at 1, or ``since_valid``
                                                                   below 8
I4    a lane valid bit is masked in a match group                  ``iso_seen``
I5    a lane valid bit is masked in an isolation group             ``iso_early``
====  ===========================================================  ==================================

The replay path is kept as RTL: the reset pipe, ``tkmu_replay``,
``tkmu_broadcast``, ``tkmu_muon_loader`` and the load stages. The tiles,
the collection, the sector and muon lanes, the FIFO, the configuration
store, the sort chain, the merge, the result bus, the output and the status
are boxes, so their outputs are free inputs of the proof. In particular the
replay may start in any cycle in which it is idle, with any sector counts,
which makes the claim stronger than the top alone. The SRAMs are boxes as
in the other proofs.

Registers start at zero. The pin ``rst_n`` is held low for the first 16
cycles, and every later reset lasts at least 16 cycles, as the SORACTE-TKMU
specification requires (section 7). ``scan_en`` and ``scan_in`` are 0.

``scripts/input_rules.py`` flattens the wrapper in Yosys, reads the clock
gates as enables, turns the boxes into ports, and proves ``bad`` 0 with ABC
(signal correspondence, then PDR), as ``scripts/tile_rules.py`` does.
``make input-rules`` runs the four rules, and ``make mutant-proofs`` runs it
beside ``tile-rules``. ``--min-reset N`` sets the shortest reset after boot,
``--damage NAME`` uses a damaged copy of the replay RTL in the build
folder, and ``--trace`` writes the shortest counterexample as a table.

The rules are properties of one design, in which a mask must leave a
signal unchanged. As an equivalence the two sides would be the same top
with the mask on one side only, so the equivalence checker was not tried,
and the open tools are used.

3. Results
==========

``make input-rules`` at commit 7ce42c2 gave the verdicts below in 3
minutes 14 s, with resets of 16 cycles or more. Registers are counted
before and after signal correspondence, which merges the sixteen copies of
the masks and of the ``adv`` registers, and the invariant is PDR's frame
whose clauses close the proof. The last column gives what stays open
(section 4).

====  ==========================  ========  ==========  =========  ======  ============================
Rule  Method                      Verdict   Registers   Invariant  Search  Open
====  ==========================  ========  ==========  =========  ======  ============================
I2    signal correspondence, PDR  proved    181 to 57   F[122]     7 s     nothing
I3    signal correspondence, PDR  proved    283 to 80   F[162]     71 s    fails with resets below 8
I4    signal correspondence, PDR  proved    283 to 80   F[159]     46 s    fails with resets below 8
I5    signal correspondence, PDR  proved    283 to 80   F[240]     62 s    nothing
====  ==========================  ========  ==========  =========  ======  ============================

Each proof was seen to fail once on a damaged copy of
``rtl/tkmu_replay.sv`` (``--damage NAME``, commit 7d3b7b6). The damages are
listed in the table below, with the cycle of the counterexample found by
PDR.

====  ===============  ===============================================  ===============
Rule  Damage           Change                                           Result
====  ===============  ===============================================  ===============
I2    double_last      ``group_last`` on the last two isolation groups  fails, cycle 289
I3    late_swap        ``command_swap`` three steps late                fails, cycle 30
I4    lost_pass        ``group_pass`` at 0 on isolation slot 6          fails, cycle 168
I5    short_gap        ``GAP_SLOTS`` one group shorter                  fails, cycle 161
====  ===============  ===============================================  ===============

4. Short resets
===============

The tile-rule wrappers let ``rst_n`` take any value after the boot reset,
and the proofs of mutants 2 and 22 let resets have any length (mutants-2).
The input rules were therefore also run with shorter resets
(``--min-reset N``, commit 7d3b7b6, traces at 7ce42c2). The results are
given in the table below.

====  ============  ============  ============
Rule  Resets of 1   Resets of 7   Resets of 8
====  ============  ============  ============
I2    proved        not run       not run
I3    fails         fails         proved
I4    fails         not run       proved
I5    proved        not run       proved
====  ============  ============  ============

I3 and I4, as they are assumed by the load rule, are stronger than what the
top gives with resets shorter than 8 cycles. ``--trace`` takes the shortest
counterexample from bounded model checking in ABC and replays it in
Yosys's simulator. The one of I3 with resets of any length (38 cycles,
``--min-reset 1 --trace``) is shown below from cycle 20 for tile 0, in
binary, with the rows in which nothing changes left out. ``adv`` is the
same at all sixteen tiles.

::

    cycle rst_n adv      command_swap ld_swap  grp_pass any_valid since_valid legal_swap iso_seen bad
    20    1     16 x 0   0            00000000 00       0         10011       0          0        0
    25    1     16 x 0   1            00000000 00       0         10011       0          0        0
    26    0     16 x 0   0            00000000 00       0         10011       0          0        0
    27    1     16 x 0   0            11111111 00       0         10011       1          0        0
    28    1     16 x 0   0            00000000 00       0         10011       0          0        0
    29    1     16 x 1   0            00000000 00       1         10011       0          0        0
    30    1     16 x 1   0            00000000 00       0         00000       0          0        0
    31    1     16 x 0   0            00000000 00       0         00001       0          0        0
    35    0     16 x 0   0            00000000 00       0         00001       0          0        0
    36    0     16 x 0   1            00000000 00       0         00001       0          0        0
    38    0     16 x 0   0            11111111 00       0         00001       0          0        1

A replay swaps in cycle 27, and a reset of one cycle at the pin (cycle 26)
reaches the replay and the tiles three registers later, in cycle 29. In
that cycle the first match group reaches the tiles with ``adv`` at 1. The
reset stops the replay and holds ``adv`` at 1 for one more cycle (30). A
new replay starts, and its swap reaches the tiles in cycle 38, after one
cycle with ``adv`` at 1 since that valid group, so the mask takes it away.
The second reset (from cycle 35) reaches the units only after cycle 38. A
reset of L cycles gives L cycles with ``adv`` at 1, so the drain count of
I3 is met from 8 cycles. The tiles are in reset when the group arrives, and
R3 resets its valid bits, so the group does no harm in the tile, but the
mask counts it.

The shortest counterexample of I4 (173 cycles) has the same cause. A valid
isolation group reaches the tiles in cycle 162, in the cycle in which a
reset of one cycle reaches them, and sets ``iso_seen``. The swap of the
next replay reaches the tiles in cycle 171 after one cycle with ``adv`` at
1, so the mask of I3 takes it away, ``iso_seen`` stays set, and the first
valid match group (cycle 173) is masked. I4 also holds from 8 cycles.

The chain of proofs is closed as follows. T1 to T3 need only I1, and T4
needs I1 and I2, which holds with resets of any length, so the input rules
of the proofs of mutants 2 and 22 hold on the top also with their resets
of any length. The tile-rule wrappers, however, hold the tile's ``rst_n``
low for the first 16 cycles, and whether the boot of those proofs does the
same was not checked here. The load rule needs I3 to I5, which hold with
the resets of the specification (16 cycles or more) but not with resets
shorter than 8 cycles.

5. Open
=======

The items below stay open.

- The load rule itself is still undecided (mutants-3, section 4), so the
  proof of mutant 95 is not closed by this run.
- A proof of mutant 95 that uses the load rule must keep resets of at
  least 8 cycles on the top, or the masks of I3 and I4 must ignore groups
  that arrive while the tile is in reset. Neither was done.
- I2 was not run with resets of 7 or 8 cycles, nor I5 with 7, because
  they hold with resets of one cycle.
- ``make mutant-proofs`` was not run as a whole.
