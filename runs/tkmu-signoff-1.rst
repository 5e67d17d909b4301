==================================================
tkmu-signoff-1 : first whole sign-off of the top
==================================================

1. Run
======

The layout of tkmu-route-1 was judged by ``signoff run signoff/tkmu.toml
--out build/signoff/tkmu -j 8`` at commit 14ee14d, with every check in
both modes at SS, TT and FF, the tile as a hardened block from its
committed views and GDS, and each SRAM as a black box of 1.5 mW. The run
took 44 min, of which the DRC deck took 36 min on 176 of the die's 880
windows. The verdict was SIGNOFF FAIL.

2. Results
==========

Seventeen checks passed, among them drc, lvs, routing, grid, macros,
placement, bench, coverage, mutants, sdc, constrained and exceptions. The
checks that failed are listed below with their first item.

===========  =====================================================================
Check        Item
===========  =====================================================================
gatesim,     the netlist reader stopped: ``Cannot add cell \clock_node_0_0
equiv, rtl,  because a signal with the same name was already created``
structure,
crossings,
power, ir
parasitics   28 of 53,732 nets without parasitics, all of them trunk and tap nets
slack        hold/shift/SS -80.0 ps, ``u_merge.east_wins[40]`` QN to
             ``u_output.out_data[52]`` SI, 378 endpoints at FF; hold/func/SS
             -22.8 ps into the output registers; output_setup/func/SS -2.0 ps
clocks       slew/func/TT 133.4 ps against 60 ps at ``u_status.sts_ready``,
             160 of 9,936 pins over
electrical   port_buffers: 9 ports meet logic with no buffer (``mu_valid``,
             ``scan_in[0]`` and others)
levels       the tile's own report says FAIL, and the RTL changed since
record       runs/signoff.csv has no row for the top
===========  =====================================================================

3. Causes and fixes
===================

The trunk and tap buffers drove nets of their own names, which the
sign-off's netlist reader refuses, and the same 28 nets lost their
parasitics. These nets are now named ``clock_branch_*`` and
``clock_tap_*``. Seven checks, the power and IR drop among them, had not
run at all because of this.

The functional constraints cut the scan data pins, so the flow had never
repaired hold on the chains. The clock, route and final stages now time
both modes at SS and FF as scenes of one session, and repair hold in
both. The functional hold misses into the output registers came from the
partial parasitics of the trunk.

A single BUFx4 delay cell drove all 75 output registers, which gave the
slow clock edges, and nine ports reached logic straight from their pins.
Register groups are now delayed by BUFx12f cells, the output tap gets a
tree of its own, and every switching port gets a buffer at placement.

The figures that did run are given below.

==========================  ==================
Figure                      Value
==========================  ==================
Setup, func SS / TT / FF    -2.0 / +112.5 / +170.5 ps
Hold, func SS / TT / FF     -22.8 / -16.3 / -14.0 ps
Hold, shift SS / TT / FF    -80.0 / -56.5 / -46.9 ps
Clock latency (mean)        499 ps
Clock skew (top registers)  81 ps
Placed cells                51,843
Wire length                 649,494 um, no router violation
==========================  ==================

4. Not checked
==============

Power and the static IR drop, gate simulation of the final netlist,
equivalence and the structure and crossing checks did not run on this
layout. The tile's own run must pass on the same RTL before levels can.
