=====================================================================
tkmu-signoff-16 : sign-off of tkmu-route-15, wide trunk read as thin
=====================================================================

1. Run
======

``signoff run signoff/tkmu.toml --record -j 8`` on the layout of
tkmu-route-15 (commit 1a777a0, the lockup check of 5c4ce83), with the tile
of tkmu_tile-signoff-9. The run was stopped during its DRC, after every
other group had given its verdict, because the layout had already failed,
so nothing was recorded.

2. Findings
===========

Two groups failed, as given below::

    FAIL  slack   32 of 36 items passed
      fail hold/func/FF: -0.025962 ns (at least 0), g_chain[7].u_stage.list_out[47]$_DFF_P_/QN
           to u_merge.west_held[47]$_DFF_P_/D; 123 of 14809 endpoints miss, by 0.8394 ns in all
      fail hold/func/TT: -0.01704 ns; 12 of 14809 endpoints miss
      (the same in shift)
    FAIL  clocks  8 of 10 items passed
      fail slew/func/TT: 64.799 ps (at most 60), lockup_36/CLK; 2 of 10078 pins over

The flow's final timing had put that hold path at +6.6 ps at FF. The two
clock arrivals differ by 78 ps at FF between the two timings, and the
sign-off clocks the launching register at 372.8 ps, the flow at 294.7 ps.
The cause is the trunk's 0.16 um wire on M6 and M7. The flow's extraction
gives ``clock_trunk_0`` 1,338 ohm and 78.5 fF, and the sign-off's 4,278
ohm and 51.9 fF, so the sign-off reads the wide wire with the resistance
of a thin one. The factors of extraction-1 were fitted on thin trunk
wires and do not cover it. The gate driver of ``u_merge.u_compare_gate``
(322 um, 4,301 against 2,144 ohm) then clocks its far leaves 75 ps after
the launching leaf of ``g_chain[7]``, which the flow never saw.

``lockup_36`` takes the clock of tile 4's pin from the column node's net.
The routed balance had put delay cells ahead of the tile pin alone, so the
latch stayed at the far end of the column net.

3. Fix
======

The trunk keeps the double width and spacing of release 1.1, which both
extractions read alike, and stays on M6 and M7 without its repeater. The
lockup latches that a tile's chains launch now share the delay cells of
the tile's pin (tkmu-route-16).
