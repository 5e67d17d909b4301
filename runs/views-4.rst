=================================================
views-4 : top input ports at their pins
=================================================

1. Run
======

The top's port check of views-3 failed at SS and TT, 1.6 ps over its 5 ps
limit on ``sec5_data[54]``. This run moves the first buffer of every long
input port net to its pin in the top's ECO stage (commit 271c642), and
checks the views of the new layout. The layout and the checks are those of
``make signoff`` on a clean checkout of 271c642 (release-1.1, top sign-off
tkmu-signoff-15). A trial on a copy of the release 1.0 build, with the top's
ECO stage rerun alone, gave the same ``final.def`` (04b448763f89) and the
same check figures before the change was committed.

2. Cause
========

The Liberty model gives each input the whole load of its routed net as pin
capacitance. On a long port net the outside driver then reads slower than
on the resistive wire, and the model's input hold reads better than the
sign-off's. The port nets of the release 1.0 layout were read from its
``final.odb``. 62 inputs had more than 20 um of wire between the pin and
their only cell, up to 105.5 um on ``sec5_data[54]`` and 84.9 um on
``scan_in[4]``. Each such cell is a buffer of timing repair (``rebuffer``,
``max_length`` or ``hold``), placed beside the loads, which replaced the
pin buffer of ``buffer_ports``. The short port nets still end on that pin
buffer (``rst_n`` has 0.15 um of wire).

3. Fix
======

The top's ECO stage now moves the buffer of every input net longer than
25 um to its pin, where it drives the long wire itself. An input whose net
carries more than one cell, or a cell that is no buffer, is reported and
left alone (``scan_en`` has 19.4 um and two loads). The stage then
legalizes the moved cells alone, routes their nets again and repairs what
misses, as before. The stage's report on the new layout is given below
(``reports/eco.rpt``), with the slack in ps.

::

    scene       setup_before   setup_after   hold_before    hold_after
    ss                  0.00          0.00         37.36         37.36
    ff                131.96        131.96         12.40          5.90
    shift_ss         3929.07       3929.19         32.05         31.23
    shift_ff         4445.27       4445.39         10.93          3.64

    cells_added        12
    cells_resized      60
    cells_moved        79
    nets_rerouted      218
    router_violations  0

61 buffers were moved, 35 of sector inputs and 26 of ``scan_in``. Timing
repair, which reads the moved buffers with their new wires, found 22 setup
misses at SS and upsized 60 cells (the moved buffers that now drive long
wires, and six sector input registers). The 12 added cells are six delay
cells and six hold buffers, as in release 1.0. The longest
input port net is now ``scan_in[26]`` with 22.0 um.

4. Results
==========

The figures of release 1.0 and of this layout are given below.

============================  ==========================  ==========================
Figure                        release 1.0 (views-3)       release 1.1 (this run)
============================  ==========================  ==========================
longest input port net        105.5 um                    22.0 um
ports, setup optimism         0.5 / 0.4 / 0.3 ps          0.5 / 0.4 / 0.3 ps
ports, input hold optimism    6.6 / 6.6 / 5.0 ps, fail    0.9 / 0.7 / 0.6 ps, pass
LEF, flat Liberty checks      pass                        pass
top setup (sign-off)          0.0 / +142.4 ps             0.0 / +142.4 ps
top hold, func (sign-off)     +35.0 / +11.2 ps            +35.0 / +11.1 ps
top hold, shift (sign-off)    +30.7 / +3.3 ps             +30.7 / +3.3 ps
port skew                     28.1 ps                     28.0 ps
flat hold, all paths          +29.0 / +5.8 ps             +29.0 / +4.6 ps
flat R2 to R3 setup           +11.8 / +291.4 ps           +12.0 / +291.6 ps
cell area                     8,314.5 um2                 8,317.6 um2
power                         165.1 mW                    165.2 mW
============================  ==========================  ==========================

Optimism is the most that the model reads better than the sign-off, at SS,
TT and FF, and slack pairs are SS and FF. The worst flat hold at FF is on
``sec6_data[5]`` in both layouts. Its port net is short and was not
changed, and its 1.2 ps loss comes from the rerouted neighbours.
``views_ports`` has left ``signoff/pending``, which is now empty.

5. Open
=======

The items below were not checked.

- The outside driver is the constraints' ``BUFx4_ASAP7_75t_R``. A chip
  driver of another strength changes the model's error on the remaining
  port nets of up to 22 um.
- The tile's views are still written from the flow's extraction.
