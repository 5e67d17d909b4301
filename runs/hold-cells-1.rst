================================================
hold-cells-1 : hold cell census of release 1.1
================================================

1. Run
======

``make hold-cells`` and ``make hold-cells-test`` ran with the census of
commit 396b3b7 on the routed layouts of release 1.1 (271c642). The
``final.odb`` and ``final.spef`` of both levels were copied from the
release build and compared byte for byte with it. Each level was loaded
with the flow's SPEF and both modes at SS and FF, as its final stage
times it, in about 10 s on four threads.

Every chain of ``hold*`` cells is traced from its driver to its loads, and
each hold cell is shared evenly among the loads behind it. The driver's
source is found back through plain buffers and inverters, so an input
buffer stands for its port. A logic driver takes the hierarchy that holds
at least half of the startpoints of its fan-in cone in the function mode.
A load is followed through buffers, so an output buffer stands for its
port. In each scene the chain's early delay (the early arrival at the load
less that at the driver) is taken from the hold slack at the load. The
scene with the lowest result below 0 calls for the chain, and a chain with
none below 0 counts as padding.

2. Results
==========

The totals of each level are given below.

==================  ========  ========
Count               tkmu      tkmu_tile
==================  ========  ========
hold cells          9,179     688
clock delay cells   413       0
flops               9,937     1,803
latches             934       0
clock gates         77        10
placed cells        54,124    14,395
==================  ========  ========

The top's hold cells by class and by the scene that calls for them are
given below, from ``build/tkmu/reports/hold_cells.txt``.

==================  =====  =======  =======  ========  ========  =======
Class               Cells  func SS  func FF  shift SS  shift FF  padding
==================  =====  =======  =======  ========  ========  =======
sector inputs       2,748  2,532    124      0         0         92
sector lanes        2,033  0        1,951    0         0         82
sort chain          1,368  0        882      0         0         486
FIFO scan           707    0        0        0         33        674
muon inputs         336    104      229      0         0         3
merge and output    831    47       10       0         0         774
other scan          340    0        0        5         42        293
other               816    0        98       0         0         718
total               9,179  2,683    3,294    5         75        3,122
==================  =====  =======  =======  ========  ========  =======

The sector inputs are called for at SS and the sector lanes at FF. The
breakdowns below come from the list of loads that the census writes beside
its report (``hold_cells.loads.tsv``). The sector lanes are nearly all ``g_sector`` registers into the SRAM pins (1,970),
held at FF. Of the sort chain, 1,329 cells hang behind logic fed from
another stage and 39 behind logic of the same stage. The largest
remainders in other are ``u_broadcast`` logic into its own registers
(284), ``u_muon_lane`` into ``u_fifo`` (117), ``g_sector`` logic into
``u_collect`` (76) and ``u_loader`` into ``g_load`` (70).

The tile's classes follow its own inputs. Track inputs run from the
``grp_*`` and ``adv`` ports to the R3 registers, load inputs from the
``ld_*`` ports to the configuration and next muon registers.

==================  =====  =======  =======  ========  ========  =======  =========
Class               Cells  func SS  func FF  shift SS  shift FF  padding  unchecked
==================  =====  =======  =======  ========  ========  =======  =========
track inputs        398    253      141      0         0         4        0
load inputs         127    4        81       0         0         42       0
scan                154    4        0        0         0         150      0
other               9      0        0        0         0         1        8
total               688    261      222      0         0         197      8
==================  =====  =======  =======  ========  ========  =======  =========

The eight unchecked cells lie between ``scan_en`` and SE pins, which no
hold check bounds because both modes hold ``scan_en`` constant.

A third of the top's hold cells (3,122) and 197 of the tile's are padding
by this measure. Nearly all of the FIFO scan (674 of 707) and of merge
and output (774 of 831) are padding. The hold repair of the tree and
routing stages pads ends that already meet its 5 ps margin, as the tools
notes on the ECO stage record for the tile. Note that the chain's early
delay includes every wire from driver to load, so a load without its
chain would read somewhat better than the census takes it, and the
padding count is, if anything, low.

3. Against the hand count
=========================

The hand count of release 1.1 is set against the census below.

==================  ==========  ======  ==========
Class               Hand count  Census  Difference
==================  ==========  ======  ==========
sector inputs       2,567       2,748   +7.1%
sector lanes        1,902       2,033   +6.9%
sort chain          1,211       1,368   +13.0%
FIFO scan           676         707     +4.6%
muon inputs         323         336     +4.0%
merge and output    about 710   831     +17%
other scan          about 200   340     +70%
==================  ==========  ======  ==========

The census reads the inputs through their buffers. Of the sector inputs,
2,569 cells hang behind the input buffers, as in the hand count. The
census adds 77 between a port and its input buffer, 82 behind the repair
buffers that follow an input buffer and 20 behind logic fed mostly by the
sector ports (the valid inputs). The muon inputs likewise hold 323 behind
the input buffers and 13 before them or behind logic.

The sector lanes hold 1,954 cells on ``g_sector`` register outputs and 79
behind a buffer or inverter that such a register drives. The FIFO scan
holds 676 cells from ``u_fifo`` to its own SI pins, as in the hand count,
and 31 from the last FIFO words into ``g_chain`` SI pins.

Merge and output includes 219 cells between ``u_output`` and the
``out_*`` ports and 98 from the tile outputs into the ``u_result_bus``
registers. Other scan takes every Q to SI hop outside ``u_fifo``:
``g_chain`` 131, ``g_sector`` 63, ``g_load`` 50, ``u_result_bus`` 33,
the ``scan_in`` ports 32 and ``u_broadcast`` 20. The hand count's rule for
these three classes is not recorded, so which of these parts it left out
is not known. No reason was found for the sort chain's 157 extra cells.

4. Bad inputs
=============

The census fails, with no report written, on copies of the tile in which
the first hold cell has its output or its input cut off::

    pass  intact tile passes
    pass  open_output of hold2239 fails: HOLD CELLS FAIL: hold2239 reaches no load
    pass  undriven_input of hold2239 fails: HOLD CELLS FAIL: hold2239 has no driver
    HOLD CELLS TEST PASS

5. Not checked
==============

- The scene that calls for a chain is an estimate from the flow's SPEF,
  not the sign-off's extraction, and no chain was removed and the layout
  retimed to confirm it.
- The tile's hold cells are charged by the tile's own constraints, not by
  flat timing of the top.
- The check that the classes add up to the number of hold cells was not
  seen to fail, since no input can make it.
- ``make signoff`` was not run with the new own check.
- One run of ``make hold-cells`` ended while the tile's constraints were
  read, by a termination signal from outside the run. The run failed as it
  should, and the next run passed.
