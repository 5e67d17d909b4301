===================================================
mutants-9 : mutant proofs on the RTL of release 1.4
===================================================

1. Run
======

The RTL of release 1.4 (af4387d) changes the top's muon lane, loader and
collection (muon-fifo-1). The sign-off's mutation check of release 1.4
(tkmu-signoff-24) leaves the same five top mutants alive as release 1.3
(2, 22, 95, 100 and 102), in modules that the change does not touch, but
the rules that their proofs take on the top (I2 to I7, the boot and the
request rules) read the loader and the collection. ``make mutant-proofs``
was therefore run again on the working tree of 2e1e7d2, whose RTL is that
of af4387d, on 2026-12-22 (42 min 42 s wall, beside the release build).
The target ended with exit 0.

2. Results
==========

Every claim of mutants-8 was proved again. The times of the runs are
given below.

===============  ========  ============
Run              Verdict   Time
===============  ========  ============
T1 to T4         proved    1 to 15 s
load             proved    239 s
I2 to I5         proved    7 to 63 s
boot, request    proved    1 s, 8 s
mutant 2         proved    459 s
mutant 22        proved    1,067 s
mutant 95        proved    465 s (five parts)
mutant 100       proved    22 s
mutant 102       proved    72 s
===============  ========  ============

3. Open
=======

The limits of mutants-8, section 3, stand unchanged: every proof takes
``scan_en`` at 0 and resets of 16 cycles, registers with a reset start at
0, and the joins of 95 and 102 into a claim on the top are written
arguments.
