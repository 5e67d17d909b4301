==========================================================
scan-sim-1 : scan shift of the final netlists
==========================================================

1. Run
======

Every scan chain of tkmu_tile and tkmu was shifted in the simulator, on
netlists written from each level's final database, with the kit's cell
models and no specify blocks (``make scan-sim``, commit 76a8cef). The top
links the tile's final netlist for all sixteen copies. The chain lengths
and the inversions along each chain were traced in the DEF that the final
stage writes beside its database, so the expected result does not come
from the netlist under test.

The testbench holds scan_en at 1 and rst_n at 0, and clocks at the shift
mode's period of 10 ns. Every scan_in is driven at once with a walking
one between zeros, 32 alternating bits and a pseudo-random sequence seeded
by the chain's index, 1,030 bits on the tile and 1,404 on the top. Each
scan_out must give every bit after exactly the chain's length in cycles,
inverted when the chain has an odd count of inversions (each flop's QN
and each inverter). Unknown values count as wrong.

Both levels passed. The tile's run is shown below, with the top's
verdict::

    chain   0  scan_in[0]   -> scan_out[0]    flops   901  inversions   949  inverting  walking one   901  bits  1030  wrong     0  pass
    chain   1  scan_in[1]   -> scan_out[1]    flops   902  inversions   918  true       walking one   902  bits  1030  wrong     0  pass
    tkmu_tile: SCAN PASS: 2 chains, 0.492 s
    tkmu: SCAN PASS: 40 chains, 10.446 s

2. Chains
=========

The chains of both levels are listed in the table below. A top chain
through a tile counts the tile chain's flops and inverters.

==========  ========  =======================  =====  =========  ========
Level       Ports     Path                     Flops  Inverters  Output
==========  ========  =======================  =====  =========  ========
tkmu_tile   0         tile chain 0             901    48         inverted
tkmu_tile   1         tile chain 1             902    16         true
tkmu        0 to 30,  tile chain 0, 4 flops    905    48         inverted
            even
tkmu        1 to 31,  tile chain 1, 4 flops    906    16         true
            odd
tkmu        32        top                      1,143  0          inverted
tkmu        33, 34    top                      1,144  0          true
tkmu        35, 36,   top                      1,275  0          inverted
            38
tkmu        37, 39    top                      1,276  0          true
==========  ========  =======================  =====  =========  ========

Every flop of both levels lies on a chain: 1,803 in the tile, and 9,936
in the top besides the tiles (128 of them in the tails at the west end).
In every chain the walking one left after exactly the chain's length.

3. Figures
==========

The figures of the run are given in the table below. The times were
taken on a loaded machine with two simulator threads.

===========================  ===========  ===========
Figure                       tkmu_tile    tkmu
===========================  ===========  ===========
Chains                       2            40
Longest chain (flops)        902          1,276
Shift cycles                 1,933        2,681
Simulator run                0.5 s        10.4 s
Whole target                 1.4 s        24 s
===========================  ===========  ===========

The whole target includes writing the netlist, tracing the DEF (135 MB on
the top) and writing the testbench.

4. Bad inputs
=============

``make scan-sim-test`` and ``scan-sim-test-top`` damage copies of a
level's netlist and pass only when the run fails on exactly the damaged
chains. An intact copy, run the same way, must pass. The results are
shown in the table below.

=======  ===============================================  =============  =============
Level    Damage                                           Failed chains  Result
=======  ===============================================  =============  =============
tile     none                                             none           pass
tile     SI of flop 452 of chain 1 left open              1              caught
tile     SI of a chain 1 flop and a chain 0 flop swapped  0, 1           caught
top      none                                             none           pass
top      SI of flop 639 of chain 39 left open             39             caught
top      SI of a chain 39 flop and a chain 0 tail flop    0, 39          caught
         swapped
=======  ===============================================  =============  =============

With the links swapped in the tile, the walking one left chain 0 after
1,052 cycles and chain 1 after 751, both with the wrong polarity, which
matches the lengths that the swap makes.

5. Open
=======

The top's database in the build folder came from the route and final
stages before shift-mode hold repair was added (97a92a0). The layout that
repair gives was run as well, from a copy of its database. It has the
same 40 chains, with no inverter added on the top's chain paths, and
passed with the same bad-input results. Once the top is rebuilt,
``scan-sim-top`` must be run again on it.

Only the shift itself is checked. Capture (scan_en at 0 for one cycle),
the timing of the shift, and the clock gates' test enables outside shift
mode were not simulated.
