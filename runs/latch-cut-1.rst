=================================================
latch-cut-1 : lockup latches cut in ``func``
=================================================

1. Run
======

The layout is the routed top of release 1.1 (commit 271c642), copied from
its build with the tile's build beside it: ``final.odb``, ``final.def``,
``final.v``, ``final.spef`` and ``final.gds`` of the top, and the tile's
final views. Only the functional constraints differ from that release.
The runs below were made on this copy, each at SS and FF.

- ``make lockup-check`` and ``make lockup-check-test`` on the top's
  ``final.v``
- ``make register-setup`` with the flow's SPEF, one corner a session, with
  the constraints of 271c642 (``SETUP_SDC`` on a copy) and with the new ones
- ``make flat-timing`` with the new constraints
- the sign-off's timing groups alone (``signoff run signoff/tkmu.toml
  --only timing``), twice with the same inputs, the second time with
  ``--record``
- the sign-off's early run on the top's ``place.def``, as CI runs it

2. Cause
========

The top's setup slack at SS read 0.0 ps in the flow and in the sign-off.
The worst path ended on a lockup latch, which borrows from the next half
cycle, as the flow's final report of release 1.1 shows.

::

    Endpoint: lockup_324 (negative level-sensitive latch clocked by clk)
                17.2    0.1  752.8 ^ lockup_324/D (DLLx3_ASAP7_75t_R)
                       31.5  752.8   time borrowed from endpoint
                              0.0   slack (MET)

The latches carry only scan data. Their outputs reach only scan inputs,
whose paths the functional constraints already cut, so the borrowed time
hid the real margin of the mode.

3. Fix
======

The functional constraints now cut the paths to ``lockup_*/D``. The
latches are added with the clock tree, so the stages before it, and the
early sign-off on ``place.def``, find none. A plain ``get_pins`` there
failed the early run's sdc and exceptions checks (the name matched
nothing), and so the cut is made only where ``get_pins -quiet`` finds the
latches. The early run with the guarded cut gives SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passing, and 4 exceptions
as before.

The proof of the cut is ``make lockup-check``. It reads the routed netlist
with the cells' and macros' LEF for pin directions, and traces every
instance named ``lockup_*``. The instance must be a latch. Its D must be
driven, through buffers alone, from ``Q`` or ``QN`` of a scan flop or from
a tile's ``scan_out`` pin, and its Q must reach, through buffers alone,
only ``SI`` pins of scan flops and ``scan_in`` pins of tiles, at least one
of them. A net with more than one driver, a port on the way, an unparsed
statement or a missing LEF fails the check. Its output on the layout is
given below.

::

    latches             934
    from scan flops     902
    from tile scan_out  32
    scan inputs reached 934
    buffered D          25
    buffered Q          35
    LOCKUP CHECK PASS: 934 latches, 0 problems

``make lockup-check-test`` moves one flop's D onto ``lockup_1``'s output
in a copy of the netlist, and in another copy moves ``lockup_1``'s D onto
a NAND gate's output. The check fails on both, and names the pin.

::

    pass  Q reaches a flop's D: lockup_1/Q reaches \g_chain[0].u_stage.g_end.start$_DFF_P_/D
    pass  D driven from a NAND gate: lockup_1/D is driven from _35632_/Y
    LOCKUP TEST PASS: 2 of 2 damaged netlists fail

4. Results
==========

The worst setup slack of ``func`` with the flow's extraction, before and
after the cut, is given below in ps. The cut removes exactly the 934 latch
endpoints (15,858 to 14,924 timed endpoints), and every other class of
path keeps its figure.

======================  ===============  ===============
Paths                   Before, SS/FF    After, SS/FF
======================  ===============  ===============
all paths               0.0 / +132.0     +11.8 / +180.9
into lockup latches     0.0 / +132.0     cut
flop to tile pin        +11.8 / +291.5   +11.8 / +291.5
flop to flop, top       +12.1 / +288.9   +12.1 / +288.9
flop to output port     +35.4 / +180.9   +35.4 / +180.9
input port to flop      +21.3 / +187.9   +21.3 / +187.9
tile pin to flop        +141.1 / +416.5  +141.1 / +416.5
flat timing, all paths  0.0 / +131.5     +11.3 / +181.2
sign-off, all paths     0.0 / +142.4     +5.3 / +184.1
======================  ===============  ===============

The worst paths after the cut are given below.

===========================  ======  ==========================================================================
Timing                       Corner  Worst path
===========================  ======  ==========================================================================
flow's SPEF                  SS      ``u_broadcast.g_r2[0].r2_word[171]`` to ``u_tile_0/grp_data[173]``, +11.8
flow's SPEF                  FF      ``g_sector[0].u_lane.sram_wdata[27]`` to ``scan_out[23]``, +180.9
flow's SPEF, top flops       SS      ``u_loader.bus_data[54]`` to ``g_load[6].u_stage.ld_data[54]``, +12.1
flow's SPEF, top flops       FF      ``g_chain[7].u_stage.list_out[51]`` to ``u_merge.east_wins[23]``, +288.9
flat timing                  SS      ``u_tile_5/...u_lane.s2_eta_square[16]`` to ``...s3_cost[22]``, +11.3
flat timing                  FF      ``g_sector[0].u_lane.sram_wdata[27]`` to ``scan_out[23]``, +181.2
sign-off                     SS      ``u_loader.bus_data[54]`` to ``g_load[6].u_stage.ld_data[54]``, +5.3
sign-off                     FF      ``mu_data[0]`` to ``u_muon_lane.pin_data[0]``, +184.1
===========================  ======  ==========================================================================

The "before" sign-off and flat figures are those of tkmu-signoff-15 and
release-1.1 on the same layout. The sign-off's timing groups pass with the
cut (slack, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics). Its figures move from 4 to 5 exceptions, from 9,969 to
10,903 excepted endpoints and from 41,685 to 40,751 timed endpoints. The
second run, with the same figures, renewed them in ``runs/signoff.csv``,
with the setup slack (0 to 0.005314 ns) and the hold slack (0.003326 to
0.003336 ns, the shift hold of release 1.1, which the file had not taken). The exceptions check
lists the new cut with the scan cut as false paths inside one clock that
need the project's proof. Hold in ``func`` at SS rises from +37.4 to +38.5
ps with the flow's SPEF, since a latch input was the worst hold endpoint,
and hold at FF is unchanged.

5. Open
=======

The items below were not run or not checked.

- The top was not rebuilt. The constraints are an input of every stage of
  the top, so the next build runs again from synthesis, and its clock tree
  and repair stages no longer see the latch paths in ``func``. Whether it
  gives the layout of release 1.1 again is not known.
- No whole sign-off or ``make signoff`` was run with the new constraints,
  and CI (``make ci``) was not run as a whole.
- The lockup check is structural. It does not show that a scan flop's
  ``SI`` selects nothing while ``scan_en`` is 0, which the sign-off's
  equiv and rtl checks cover for the scan cut.
- Hold at FF in ``func`` reads +4.7 ps in these one-corner sessions
  (``sec6_data[5]``) and +7.7 ps in the flow's final stage, which times
  both corners in one session and takes another port reference pin. The
  cut does not touch that path.
