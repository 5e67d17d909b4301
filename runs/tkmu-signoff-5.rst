=====================================================
tkmu-signoff-5 : timing, drop and layout checks
=====================================================

1. Run
======

The layout of tkmu-route-4 was judged by ``signoff run signoff/tkmu.toml
--only timing,ir,structure,placement,routing -j 6`` with the flow of commit
9bbf378, before the pending list was brought up to date. The run took 19
minutes.

2. Results
==========

Every item that the four open rows of tkmu-signoff-4 named now passes, so
the run failed only on those rows, which asked to be removed::

    pass  setup/func/SS          0.001538 ns (at least 0), sec7_data[59] to g_sector[7].u_lane.pin_data[59]$_DFF_P_/D
    pass  port_skew/func/SS/clk  0.01911 ns (at most 0.03465), u_output.out_data[19]$_DFF_P_/CLK at 0.6499, mean 0.669
    pass  slew/func/TT           33.551 ps (at most 60), lockup_254/CLK; 0 of 10650 pins over
    pass  drop/VSS               1.0241 % (at most 2), 7.17 mV at clock_sram_0 (21.06, 31.86)
    pass  drop/VDD               1.0784 % (at most 2), 7.55 mV at clock_sram_0 (21.06, 32.13)
    fail  pending/setup/func/SS: nothing fails under the pending row tkmu:slack:setup/func/SS: remove the row

The figures beside those of tkmu-signoff-4 are given below.

========================  ==================  ==================
Figure                    tkmu-signoff-4      tkmu-signoff-5
========================  ==================  ==================
Setup slack, SS           -34.6 ps            +1.5 ps
Hold slack                +4.1 ps             +7.5 ps
Output port skew, SS      41.3 ps             19.1 ps
Clock slew at TT          85.8 ps             33.6 ps
IR drop, VSS              2.13%               1.02%
IR drop, VDD              under 2%            1.08%
Latches (listed)          0                   714
========================  ==================  ==================

The structure, placement, routing, electrical, corners, parasitics, sdc,
constrained and exceptions checks passed. The rows were removed at commit
9c94224, and the whole run followed as tkmu-signoff-6.
