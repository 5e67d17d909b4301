=====================================================================
scan-enable-1 : scan_en timed in the shift mode
=====================================================================

1. Fault
========

Both levels held ``scan_en`` by case analysis in both modes (0 in
``func``, 1 in ``shift``), so its paths to the SE pin of every scan flop,
to the test enable of every clock gate and to the tiles' ``scan_en`` pins
were timed in neither. The tile's Liberty views were written from the
functional constraints, so they gave ``scan_en`` a capacitance and no arc,
and the integration notes left the enable's timing to the chip.

2. Fix
======

- The shift constraints of both levels drop the case analysis, so
  ``scan_en`` is a timed input with the shift budget of every port
  (3,000 ps maximum and 0 minimum from the mean clock arrival). ``func``
  keeps it at 0 (db3e8ca).
- The tile's timing models are written without the case analysis on
  ``scan_en``, so each view has setup and hold arcs on it against ``clk``
  (at SS, hold 31 to 112 ps and setup 178 to 251 ps over the slew table).
  Every other arc is unchanged, and the tile's layout is the one of
  release 1.3 (final.def c17ecf782692).
- The top's placement lifts the case analysis before the port buffers,
  so ``scan_en`` gets one (2e1e7d2).
- The top's ECO stage repairs hold to 8 ps, and input paths to 12 ps as
  before (0b36293).

3. Runs
=======

The first layout with the new constraints and the RTL of muon-fifo-1 left
``u_tile_0/scan_en`` on the port net itself, since an input under case
analysis gets no port buffer at placement. The routed repair added no cell
there and the flow read shift hold at -33.9 ps at SS and -29.7 ps at FF on
that pin, where the tile's hold arc asks 78.6 ps at its slew::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_tile_0 (rising edge-triggered flip-flop clocked by clk)
                           78.6  556.3   library hold time
                                 -31.9   slack (VIOLATED)

A diagnostic session on that layout's routed database inserted the port
buffer and ran the hold repair, which then gave the pin +34.8 ps at FF and
+101.2 ps at SS. With the placement fix the routed layout reads shift hold
equal to ``func`` hold at both corners.

A build with the new constraints on the release 1.3 RTL, repaired to the
old 3 ps, gave the sign-off's hold at FF -0.18 ps on
``g_sector[4].u_lane.sram_waddr[0]`` into its SRAM, a path on which the
sign-off read up to 6.6 ps below the flow, where launch and capture hang
on different trunk branches. With the 8 ps margin that build's sign-off
timing passed, with hold at FF +3.9 ps.

4. Figures
==========

The flow's figures of the release layout before and after the ECO stage,
from ``reports/eco.rpt``, are given below in ps.

==========  ============  ===========  ===========  ==========
Scene       Setup before  Setup after  Hold before  Hold after
==========  ============  ===========  ===========  ==========
ss          20.86         7.98         25.74        9.09
ff          179.97        171.34       4.98         8.14
shift_ss    3810.10       3810.12      25.74        9.09
shift_ff    4377.34       4377.35      4.98         8.14
==========  ============  ===========  ===========  ==========

``make scan-enable-timing`` reads the paths from ``scan_en`` flat across
both levels. Its figures are in the integration notes, section 7. The
top's own Liberty views still give ``scan_en`` no arc, and the integration
notes give the chip the port budget instead.
