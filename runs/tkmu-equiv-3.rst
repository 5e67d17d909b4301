==============================================
tkmu-equiv-3 : the muon FIFO's unit proof
==============================================

1. Run
======

``make equiv-top`` proved the final netlist of tkmu-route-14 equal to the
RTL at commit 23d0ea4, on 4 threads, in 111 s for the whole target. All
five unit proofs of the modules that leave values open passed, the muon
FIFO's among them.

2. Cause and fix
================

Since the FIFO was rewritten (RTL 91f54c0), its unit proof had ended
without a verdict, and ``equiv_top`` stood in the pending list. The
FIFO's head word has no reset, and ``head_dead`` reads its tag while the
FIFO is empty. The loader ignores ``head_dead`` then, but the FIFO's unit
is proved alone, with its outputs compared in every cycle, and the
equivalence checker found no relation between the two designs' power-up
values of that word.

A register without reset powers up with the same unknown value in the
RTL and in the netlist, and that value is not one of the open values that
the unit proofs are about (reads of the 17-word array past its end). The
unit jobs therefore let the checker choose the power-up value of such a
register once the reset has been seen. The setting and the checker's
message are described with the team's tools (Tools of SORACTE-TKMU,
section 4).

3. Results
==========

The results are given in the table below.

===========================  =====================  =====================
Job                          before (tkmu-equiv-2)  after
===========================  =====================  =====================
muon FIFO unit               no verdict (exit 2)    equivalent
other four units             equivalent             equivalent
top against its RTL          not reached            equivalent, 111 s
===========================  =====================  =====================

The check was seen to fail on a damaged copy of the RTL in which the head
takes the word after the read pointer (``entry[read_pointer + 1'b1]``),
which passes the end of the array when the pointer stands at 16. That
unit proof ended without a verdict (exit 2) after 181 s, and the target
failed.

4. Open
=======

The unit proofs remain properties of the RTL, as before. The damaged copy
failed by giving no verdict, not by a counterexample.
