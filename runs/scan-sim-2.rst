==========================================================
scan-sim-2 : scan shift through the lockup latches
==========================================================

1. Run
======

``make scan-sim-top scan-sim-test-top`` shifted every chain of the top's
final netlist of tkmu-route-4, with the tile's final netlist for all
sixteen copies, as in scan-sim-1. The chain tracer now passes through the
lockup latches, which add no shift cycle, and lists them with the flops.

2. Results
==========

All 40 chains passed, with 905 and 906 flops on the tile chains and 1,143
to 1,276 on the top chains, and 714 lockup latches. The damaged copies fail
on exactly the chains that they touch, now including a latch whose clock
is tied high::

    tkmu: SCAN PASS: 40 chains, 2.317 s
    pass  intact  unchanged copy: chains failed none, expected none, exit 0, 2.2 s
    pass  cut     SI of g_chain[15].u_stage.list_out[1]$_DFF_P_ (chain 39, flop 639) left open: chains failed [39], expected [39], exit 1, 1.7 s
    pass  swap    SI of g_chain[15].u_stage.list_out[1]$_DFF_P_ (chain 39) and g_sector[0].u_lane.pin_data[6]$_DFF_P_ (chain 0) exchanged: chains failed [0, 39], expected [0, 39], exit 1, 1.8 s
    pass  closed  lockup latch lockup_259 (chain 0, after flop 901) held closed: chains failed [0], expected [0], exit 1, 1.7 s
    SCAN TEST PASS: 4 cases

The shift runs with zero cell delay, so it shows the chain order and the
latches' phase as connected, not their hold margins, which the sign-off
times in the ``shift`` mode.
