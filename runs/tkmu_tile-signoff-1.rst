=====================================================
tkmu_tile-signoff-1 : first whole sign-off run
=====================================================

1. Run
======

The whole sign-off command ran on the layout of tkmu_tile-route-1
(commit bbdb626), every check, in ``func`` and ``shift`` at SS, TT and
FF, with 6 jobs. It took 9 min 53 s. The verdict was SIGNOFF FAIL, with
22 checks passed and the failures below.

::

    FAIL  structure    5 of 6 items passed, 20 s
            fail unread_input: 36 unread inputs not listed under [[allow]] ...
    FAIL  electrical   12 of 13 items passed, 151 s
            fail port_buffers: 18 ports meet logic with no buffer or pad between: adv, grp_data[127], ...
    FAIL  gatesim      21 of 22 items passed, 501 s
            fail synth/test=throughput: fails from seed2: BENCH FAIL: case throughput does not read ...
    FAIL  drc          3 of 4 items passed, 524 s
            fail rule/V1.S.3: 51 of 'Min. corner-to-corner spacing between two V1 instances ...
    FAIL  mutants      1 of 2 items passed, 591 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tkmu_tile
    figures: ... setup_slack_ns=0.014499 hold_slack_ns=0.002577 cell_area_um2=1967.7 power_mw=3.768

2. Causes and fixes
===================

The failures, their causes and what followed are listed below.

==============  ==============================================  ===================================
Check           Cause                                           Fix
==============  ==============================================  ===================================
structure       16 track quality bits and 20 reserved, tag      listed under ``[[allow]]`` with
                and framing bits of ``ld_data`` are read by     the reason
                no slot
electrical      no buffer on 18 ports                           ``buffer_ports`` after the scan
                                                                stitch (tkmu_tile-route-2)
drc             rail vias without an M2 end-cap under the M5    M2 rails over the M1 rails
                straps                                          (tkmu_tile-route-2)
gatesim         the throughput case was read while its          none in the layout; run again
                ``stim.hex`` was being rewritten in the
                working tree
mutants         7 survivors of 30 in the slot and clock gate    for the testbench
record          no row yet                                      next run with ``--record``
==============  ==============================================  ===================================

Slack, clocks, SDC, constraints, exceptions, equivalence, the RTL
comparison, LVS, routing, grid, IR drop, power, coverage and the bench
passed. The rebuilt check passed on the committed views.

3. Not checked
==============

ASAP7 has no antenna rules, so ``antenna`` was not applicable. The RTL
comparison rested on 20,000 random cycles for 219 of 5,458 compare
points in the curvature products.
