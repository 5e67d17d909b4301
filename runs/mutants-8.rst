=================================================
mutants-8 : make mutant-proofs as a whole
=================================================

1. Run
======

``make mutant-proofs`` was run once on a clean checkout of commit 04f676d,
with an empty build folder, from 04:16 to 05:10 UTC (54 min 5 s wall). The
RTL is c73d7ea, that of release 1.1. The commit holds the proofs of
mutants-5 (102), mutants-6 (95) and mutants-7 (2 and 22 from free
power-up values), and ``scripts/mutate_prove.py`` starts the top's
registers without reset free by default (9f05625). The target ended with
exit 0.

2. Results
==========

The target first runs the rules that the mutant proofs take, then the
proof of each mutant. Every verdict is given below, with the whole time of
each run as its script prints it.

===============  ==============================================================  ========  ========
Run              Claim                                                           Verdict   Time
===============  ==============================================================  ========  ========
T1               ``res_done`` equal in two tiles that share only the common      proved    0 s
                 inputs
shared           every tile gets the same ``rst_n``, ``adv`` and ``grp_last``    proved    13 s
T2, T3           box rules on the words, from zeroed registers                   proved    9 s, 8 s
T2up, T3up       the same from the first ``res_done``, tile registers without    proved    9 s, 8 s
                 reset free
T4               ``res_done`` pulses at least 32 cycles apart                    proved    1 s
load             tile outputs independent of ``ld_data`` outside loads           proved    297 s
I2 to I5         the tile's input rules on the top, resets of 16 cycles          proved    12 to 83 s
boot             every tile in reset for its first 16 cycles                     proved    1 s
request          result bus reads a word only after a ``res_done`` since the     proved    9 s
                 last tile reset, top registers without reset free
mutant 2         miter with boxed tiles, words and registers free                proved    554 s
mutant 22        the same                                                        proved    1,400 s
mutant 95        load stage lemma, load rule, I3 to I5 (five parts)              proved    608 s
mutant 100       implication on the tile's result gate                           proved    26 s
mutant 102       tile against frozen tile (85 s), I6 and I7 on the top           proved    89 s
===============  ==============================================================  ========  ========

The search of mutant 2 took 484 s and that of mutant 22 1,320 s, against
474 s and 1,105 s in mutants-7 on a machine with fewer other runs. The
load rule ran twice, once among the tile rules and once as a part of
mutant 95 (386 s there).

3. Open
=======

The items below stay open.

- Every proof takes ``scan_en`` at 0, and resets of 16 cycles at the pin
  (mutant 95 holds from 8, mutant 102 from 7).
- Registers with a reset start at 0, the reset pipe among them. With the
  reset pipe free, the boot rule and I6 fail in cycle 0 (mutants-7). The
  load rule and the tile proof of mutant 102 also start the registers
  without reset at 0.
- The parts of mutants 95 and 102, and the tile rules behind the miters of
  2 and 22, are joined into a claim on the top by written arguments from
  the RTL (mutants-5, mutants-6), not by a proof on the whole top.
- The sign-off's mutation check counts the five as survivors (28 of 30, 17
  of 20), because it takes only its own proofs.
