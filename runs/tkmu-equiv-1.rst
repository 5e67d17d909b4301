==========================================================
tkmu-equiv-1 : equivalence of the top's final netlist
==========================================================

1. Run
======

The top's final netlist, written from ``final.odb`` of a fresh
``make top-final`` with the flow of commit bc5184a (the layout of
tkmu-route-3, before the lockup latches), was proved equal to the RTL by
the equivalence checker (``make equiv-top`` with the rules of commit
d752f18). The tiles and the eight SRAMs are
black boxes compared at their pins. The netlist holds 9,936 scan flops with
the chains stitched, ``scan_en`` is held at 0 and ``scan_out`` is taken off
both sides, as before. Every one of the 75 outputs and 6,480 box pins is
compared, from 16 cycles of ``rst_n`` at 0, on 4 threads.

2. Cause
========

Two faults kept the check from a verdict. The first is in the job. The
intermediate netlists that synthesis writes to guide the checker hold the
tile and SRAM instances without their module declarations. The checker
refused every one of them for the undefined module and searched the flat
top with no guide at all, which is how the earlier runs spent 1,800 s and
2,400 s without a result. The tile has no boxes, so its own job was never
affected.

The second is in the RTL. Its reference leaves some values open, and the
job required the netlist to agree for every choice of them. Four modules
hold ``if`` chains without an ``else`` behind a register enable, which are
harmless. The muon queue reads its 17-word array by a 5-bit pointer, and a
read past the end is open. That read never happens, because the pointer is
reset to 0 and wraps at 16, but the proof needs that invariant. With the
guide read, the checker still used its search budget (842 s of 1,200) and
left 67,339 compare points undecided. On the synthesized netlist it
narrowed the difference to the 51 bits of the queue's head register, with
word 16 and the read multiplexer as suspects.

3. Fix
======

Each intermediate netlist now gets the box declarations of the reference.
Every module of the top is then read alone, once for each set of
parameters that the top gives it (40 in all), with its own instances as
boxes. The five whose reference leaves values open are each synthesized
alone and proved under the strict rule, every open value free, from one
cycle of their own reset on. That shows that no open value reaches an
output of its module, whatever the inputs do. Only after these proofs does
the top's job take the open values as don't care, and only when the
reference names open values at all. The tile has none and keeps the strict
rule. The results of the unit proofs are given in the table below.

======================  =========================  ========  ========
Module                  Open values                Verdict   Check
======================  =========================  ========  ========
``tkmu_muon_fifo``      read past the end          proved    26 s
``tkmu_sector_lane``    ``if`` without ``else``    proved    0.7 s
``tkmu_replay``         ``if`` without ``else``    proved    0.7 s
``tkmu_muon_lane``      ``if`` without ``else``    proved    0.6 s
``tkmu_muon_loader``    ``if`` without ``else``    proved    0.5 s
======================  =========================  ========  ========

The unit proofs can fail. A small module whose output reads an array of
three words by a 2-bit index, so that the open value is reachable, gave no
verdict, which fails the target.

4. Results
==========

The runs are compared in the table below. The first was made on the
placed netlist before this work, the others on the final one.

=============================================  ===========  ===========
Job                                            Result       Check
=============================================  ===========  ===========
Guide refused, open values strict, placed      no verdict   1,800 s
Guide read, open values strict                 no verdict   842 s
Guide refused, open values don't care          proved       24 s
Guide read, open values don't care (final)     proved       6.7 s
=============================================  ===========  ===========

The whole target, with the units, writing the netlist and the reference,
took 52 s and 74 s in two runs on a loaded machine. The tile's target
proved its final netlist in 6 s, with the strict rule.

5. Bad input
============

A copy of the final netlist had one gate changed, the two-input AND
``remap20407`` into an OR of the same size. It lies in the cone of
``u_output.beat_valid[0]`` and so of ``out_valid``. The checker reported
the copy not equivalent (exit 1) after 47 s, with ``out_valid`` differing
46 cycles after the reset.

6. Open
=======

The 507 register bits that synthesis removed because nothing reads them
have no partner in the netlist, as before. The queue's unit proof does not
use its guide, which runs out, and rests on the search alone. It passed in
26 s against a 300 s budget, but a netlist that maps the queue otherwise
could need more. The unit proofs synthesize each module on its own,
with registers kept by name and the kit's cell exclusions, so they prove a
property of the RTL and not of the layout.
