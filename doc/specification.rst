==========================
SORACTE-TKMU specification
==========================

1. Design
=========

SORACTE-TKMU is the track-isolated muon sorter of a Level-1 trigger
correlator ASIC. For each bunch crossing it matches up to 16 muons,
propagated to the tracker, against the tracks of eight sectors. It sums the
pT of the tracks in a cone around each matched track and sends the best
eight muons, with two isolation bits each, to the global trigger. The block
runs on one clock, ``clk``, at 1.443 GHz (693 ps, 36 times the 40.08 MHz
bunch clock) in ASAP7. Eighteen correlator ASICs take the crossings in turn,
so the block receives one event every 648 cycles.

Tracks arrive on eight sector lanes on the south edge and are written into
eight two-port SRAMs, one per sector, each holding two events. A replay
controller reads a stored event twice, four tracks a cycle, and broadcasts
the groups to a row of sixteen identical tiles. Each tile holds ``SLOTS``
muon slots, one in this design. In the match pass every slot keeps its best
matching track, and in the isolation pass it sums the pT of the other tracks
around that track. Sort keys leave the tiles on their north edge, two
insertion chains select the best eight, and the winners' words leave on the
north edge as eight output beats.

The scheme follows the reference documents with tracks in place of
calorimeter sums. The absolute and relative isolation bits are those of
The Upgraded Global Muon Trigger of CMS, section III.D, and the rank by pT
and quality follows its section III.B. The cone around the muon corresponds
to the isolation window of Isolated Muon Level 1 Trigger study, section 2.

1.1 Levels
----------

The design is built at two levels. The tile is hardened once and placed
sixteen times as a macro in the top.

=============  ====================================  ===========================================
Module         Instances                             Contents
=============  ====================================  ===========================================
``tkmu_tile``  16 (``u_tile_0`` to ``u_tile_15``)    ``SLOTS`` slots, group register R3,
                                                     configuration copy, result words
``tkmu``       1                                     sector lanes, eight SRAMs, event collection,
                                                     replay controller, broadcast, muon FIFO and
                                                     loader, insertion chains, output, status
=============  ====================================  ===========================================

The modes are ``func`` (693 ps) and ``shift`` (scan shift at 10 ns on the
same ``clk`` port, with ``scan_en`` a timed input). The locked limits of both
levels stand in ``signoff/tkmu.limits.toml`` and
``signoff/tkmu_tile.limits.toml``.

1.2 Parameters
--------------

The constants below are defined once in ``tkmu_pkg``. ``SLOTS`` is also a
parameter of ``tkmu_tile``, and the top derives the muon count from it.

=======================  =====  ============================================================
Constant                 Value  Meaning
=======================  =====  ============================================================
``SLOTS``                1      muon slots per tile (accepted 1 to 3)
``TILES``                16     tiles in the row
``TILE_CHAINS``          2      scan chains per tile (3 if a tile has more than 2,900 flops)
``TOP_CHAINS``           8      scan chains of the top's own flops
``RESET_ACCEPT_CYCLE``   8      first cycle after reset in which a lane accepts a beat
``TILE_R3_TO_LOOP``      6      cycles from R3 to the loop registers
``TILE_LOOP_TO_RESULT``  2      cycles from the last loop update to the result word
=======================  =====  ============================================================

The muon count per event is 16 x ``SLOTS``, which is 16. The muon FIFO holds
two words more, 16 x ``SLOTS`` + 2 = 18 words (section 5.2, rule C6).

1.3 Size
--------

The estimate for the block is 318,000 placed cells, from 18,000 cells a
tile at ``SLOTS`` = 2 and 30,000 cells for the top's own logic beside its
eight SRAMs. ``SLOTS`` was planned at 2 and may be 1 to 3. It is set to the
value whose placed total, sixteen tiles and the top, comes nearest the
estimate. A tile must stay under 2,900 flops so that two scan chains of
under 1,500 flops serve it, and the top's flops must stay under 8 x 1,450.

The first synthesis and placement of both levels gave the counts below.
Placed counts leave out the tap cells.

==================================  ==================  ==================
Figure                              ``SLOTS`` = 2       ``SLOTS`` = 1
==================================  ==================  ==================
tile, synthesized cells             23,189              12,744
tile, placed cells                  23,819              13,113
tile flops                          2,644               1,803
tile die (um)                       50.76 x 97.2        28.836 x 97.2
tile utilization                    67.7%               67.9%
top, synthesized cells              38,654              28,558
top, placed cells                   55,604              38,369
top flops                           11,426              9,931
sixteen tiles and top, placed       436,708             248,177
runs                                tkmu_tile-place-1,  tkmu_tile-place-2,
                                    tkmu-place-2        tkmu-place-3
==================================  ==================  ==================

``SLOTS`` = 1 lies 69,800 cells below the estimate and ``SLOTS`` = 2 lies
118,700 above it, so ``SLOTS`` is 1 from RTL commit 434c255. ``SLOTS`` = 3
would lie further above. The block is therefore 22% under the estimate, and
it is neither padded nor cut to meet it. Both levels were synthesized and
placed at full size on the floorplan of section 9, the tile and the top
together in under a minute.

1.4 RTL freeze
--------------

The RTL was frozen at commit c73d7ea, and release 1.4 changes it once. Its last changes each answered a
finding: the abandoned muon frame of the protocol model (9c37cf9), the
insertion chain's key compare on the top's worst placed path (17177ad),
the deadlock of out-of-order muon frames found by the protocol model
(b962005), and frame starts that meet on one bank in one cycle (91f54c0,
section 5.2), whose bench cases ``restart_back``, ``restart_overtaken`` and
``restart_overtaken_owner`` failed on b962005. The last commit (c73d7ea)
holds the FIFO's simulation checks until a reset has been seen, and
synthesis does not read them. These changes touch only the top's
collection, FIFO and loader, so the tile's layout stands. A change asked for after the freeze is made
as an ECO: the frozen RTL and scripts stay as they are, and the change is
a patch in ``eco/`` that make applies to a copy. The flow scripts changed
once after release 1.0, for a failing check of the hand-off views. The
top's Liberty read up to 6.6 ps more input hold than the sign-off on long
input port nets (views-3), so the top's ECO stage now moves the first
buffer of every input port net over 25 um back to its pin (271c642,
views-4). The change moves 61 buffers of the routed top and leaves the
RTL, the tile and the clock tree as they were, and release 1.1 is built
with it. Release 1.2 changes the clock structure, flow and constraints,
and leaves the RTL, the floorplans, the pins and the LEF of both levels as
they were. The tile's clock stage builds a shorter tree (tkmu_tile-clock-1,
section 8.1.1). The top's trunk runs on M6 and M7 without its
repeater, its leaves are balanced again after routing, hold is repaired
once on the routed layout, and its chains are ordered by clock tap after
the tree (tkmu-route-16, sections 8.1 and 8.2). Both levels extract with
wire factors fitted to the sign-off's extraction (extraction-1), and the
functional constraints cut the lockup latches' data pins (latch-cut-1,
section 10.6). Release 1.3 adds the spare groups of section 9.6 to both
levels, puts a repeater on the trunk's root wire again, removes the top's
last row along the north edge (section 9.2) and reads one corner a
session in the routed repair and the ECO stage (input-hold-1), lets no
repair move a cell after the top's tree (spare-reach-1), and leaves the
RTL, the outlines, the pins and the tile's LEF as they were. Release 1.4
changes the top's muon lane, loader and collection (af4387d), so that the
muon FIFO keeps the bound of rule C6 and the late bit of section 6 ignores
a restarted bank (muon-fifo-1), and times ``scan_en`` in the shift mode of
both levels, with its arcs in the tile's views (db3e8ca). The change needs
new flops, so both levels are laid out again rather than changed by an
ECO, and the tile's RTL, outlines, pins and LEF stay as they were. Release
1.5 keeps the RTL, the tile's layout and the spare plan, and gives the
top's clock trunk a rule that the router keeps (clock-rule-1), so the top
is laid out again. The frozen
floorplans are the tile at 28.836 x 97.2 um (2,802.9 um2, 68% by the
synthesized area) and the top at 639.36 x 159.84 um (102,195 um2), a 4:1
strip.

2. Data formats
===============

Bit 0 is the least significant bit. Fields are unsigned unless stated.

2.1 Units
---------

The fields use the units below. Eta and phi share one LSB so that the cone
test of section 4.2 is round.

==========  =====================  ====================================  ==========================
Quantity    Format                 LSB                                   Range
==========  =====================  ====================================  ==========================
pT          14 bits                0.25 GeV                              0 to 4095.75 GeV
phi         13 bits                2 pi / 8192 (0.767 mrad)              one turn, wraps
eta         12 bits, signed        2 pi / 8192                           -1.571 to 1.570
z0          10 bits, signed        0.3 mm                                -153.6 to 153.3 mm
charge      1 bit                  0 is q = +1, 1 is q = -1
quality     4 bits                                                       0 to 15, larger is better
``curv_w``  4 bits                 1/64 per GeV on q/pT                  0 to 0.234 per GeV
==========  =====================  ====================================  ==========================

A sender must saturate an eta or z0 value beyond its range to the end of the
range.

2.2 Track word
--------------

Each beat of a sector lane carries one track in ``secS_data[63:0]``.

=========  ===========  ==================================================
Bits       Field        Description
=========  ===========  ==================================================
[13:0]     ``pt``       transverse momentum
[14]       ``charge``   charge
[27:15]    ``phi``      azimuth
[39:28]    ``eta``      pseudorapidity, two's complement
[49:40]    ``z0``       longitudinal impact parameter, two's complement
[53:50]    ``quality``  track quality
[57:54]    ``tag``      event tag (section 2.6)
[58]       ``first``    1 on the first beat of a frame
[59]       ``empty``    1 on the single beat of an empty frame
[62:60]                 reserved, 0
[63]       ``config``   0 on every sector lane
=========  ===========  ==================================================

2.3 Muon word
-------------

A muon word on ``mu_data[63:0]`` has ``config`` = 0 and the same field
positions as a track word for ``pt``, ``charge``, ``phi``, ``eta``,
``quality``, ``tag``, ``first`` and ``empty``. Bits [49:40] and [62:60] are
reserved and 0.

2.4 Configuration word and registers
------------------------------------

A configuration word on the muon lane has ``config`` = 1. Bits [53:52] hold
the register address, bits [31:0] the value and bit [58] ``first``. Its
other bits are 0. Each word writes one whole register. The registers are
given below.

=======  =============  ===========  ============  =============================================
Address  Register       Bits         Field         Meaning
=======  =============  ===========  ============  =============================================
0        ``CFG_MATCH``  [8:0]        ``eta_win``   match window on abs(dEta)
                        [17:9]       ``phi_win``   match window on abs(dPhi)
                        [21:18]      ``w_eta``     cost weight of dEta squared
                        [25:22]      ``w_phi``     cost weight of dPhi squared
                        [29:26]      ``curv_w``    curvature window W
1        ``CFG_ISO``    [18:0]       ``cone_r2``   cone radius squared, in LSB squared
                        [28:19]      ``z0_win``    window on abs(dz0)
2        ``CFG_THR``    [15:0]       ``iso_thr``   absolute isolation threshold, pT LSB
                        [21:16]      ``iso_r``     relative isolation factor r, in 1/64
3        reserved                                  written value ignored, no error
=======  =============  ===========  ============  =============================================

Value bits above a register's fields are ignored. Every register resets to
0, so a block that has not been configured since reset matches only tracks
with zero differences and equal q/pT.

2.5 Output word
---------------

Each output beat carries one muon in ``out_data[63:0]``. The pT, charge,
phi, eta and quality are the muon's own, not those of its matched track.

=========  =============  =====================================================
Bits       Field          Description
=========  =============  =====================================================
[13:0]     ``pt``         muon pT
[14]       ``charge``     muon charge
[27:15]    ``phi``        muon phi
[39:28]    ``eta``        muon eta
[44:40]    ``index``      position of the muon in its frame, 0 to 15
[45]       ``matched``    1 when a track matched
[46]       ``iso_abs``    absolute isolation bit
[47]       ``iso_rel``    relative isolation bit
[48]       ``present``    1 for a muon, 0 on an empty beat
[49]                      0
[53:50]    ``quality``    muon quality
[57:54]    ``tag``        tag of the event
[63:58]                   0
=========  =============  =====================================================

An empty beat has every field 0 except ``tag``. At ``SLOTS`` = 1 the index
is at most 15, so bit 44 is 0. The layout holds for ``SLOTS`` of 1 or 2. At
``SLOTS`` = 3 a muon index reaches 47, so ``index`` widens to [45:40] and
``matched``, ``iso_abs``, ``iso_rel`` and ``present`` move to bits 46 to 49.

2.6 Event tag
-------------

The event tag is the event number modulo 16, and ``tag[0]`` selects the SRAM
bank of the event. Every beat of a frame carries the tag of its event. The
block takes a frame's tag from its first beat and ignores the tag field of
its later beats. Tag ``a`` is older than tag ``b`` when (b - a) mod 16 lies
in 1 to 7. Tags are compared only between the two banks, whose tags differ
by an odd number, so one of the two is always the older.

3. Framing
==========

3.1 Frames
----------

Each lane has ``valid`` and ``last`` beside its data. A beat is a cycle with
``valid`` at 1. A frame is a run of beats from one with ``first`` set to the
next one with ``last`` set. Cycles with ``valid`` low may stand inside a
frame, and the data of such a cycle has no meaning.

A sector frame holds 1 to 64 track beats. Its beats take positions 0 to 63
in order of arrival, and a track's index is 64 x sector + position (9 bits).
A muon frame holds 1 to 16 x ``SLOTS`` muon beats (16). Muon ``j`` of the
frame has index ``j`` and goes to tile ``j / SLOTS``, slot ``j mod SLOTS``,
which is tile ``j`` at ``SLOTS`` = 1. A configuration packet is a frame of
one to three configuration words on the muon lane. A longer packet is
applied word by word, with no status.

A sector with no track, and an event with no muon, send an empty frame. That
is one beat with ``first``, ``empty`` and ``last`` set and the event's tag.
The block takes any beat with ``empty`` set as a whole frame of its tag and
ignores its other fields.

3.2 Lane rules
--------------

The senders keep the three rules below. The block checks each of them and
reports a breach on ``sts_err`` (section 6).

====  ======================================================================
Rule  Statement
====  ======================================================================
L1    The muon frame of an event ends at most 8 cycles after the last beat
      of the event's last sector frame.
L2    A lane starts event k + 2 only after the first output beat of event k
      has left the block.
L3    Configuration packets stand between muon frames, never inside one.
====  ======================================================================

Rule L2 leaves more than 300 cycles of margin at the nominal rate. A sender
that does not watch the output keeps it by sending events at least 648
cycles apart. The block frees a bank earlier than L2 needs, in the cycle
after the bank's last isolation read (section 5.5), and at once when the
bank's event is dropped.

4. Function
===========

All arithmetic is exact integer arithmetic on the fields of section 2. The
differences below are taken from the reference (the muon in the match pass,
the matched track in the isolation pass) to the track.

- dEta = eta(track) - eta(reference), signed.
- dPhi = (phi(track) - phi(reference)) mod 8192, read as a 13-bit two's
  complement value (-4096 to 4095).
- dz0 = z0(track) - z0(reference), signed.

The eta and phi windows are at most 511, so a dEta or dPhi whose magnitude
exceeds 511 never passes them. ``z0_win`` reaches 1023, the largest
magnitude of dz0.

4.1 Match pass
--------------

A valid track is a candidate for a muon when abs(dEta) <= ``eta_win``,
abs(dPhi) <= ``phi_win`` and the curvature test holds. With q = +1 or -1 from
the charge bit and W = ``curv_w``, the curvature test is::

    abs(q_mu * pt_track - q_track * pt_mu) * 256  <=  W * pt_mu * pt_track

The scale S = 256 and the pT LSB of 0.25 GeV give the test
abs(q_mu / pT_mu - q_track / pT_track) <= W / 64 per GeV. The test is the
same at every pT ratio, and it rejects a track of the wrong charge unless
both pT values are large. For example, with W = 4 a 40 GeV muon and a 100
GeV track of the same charge (``pt`` 160 and 400) pass with 61,440 <=
256,000, a 4 GeV muon and a 10 GeV track (16 and 40) fail with 6,144 >
2,560, and a 50 GeV muon and a 60 GeV track of opposite charge (200 and 240)
pass with 112,640 <= 192,000.

The cost of a candidate is ``w_eta`` x dEta\ :sup:`2` + ``w_phi`` x
dPhi\ :sup:`2` (23 bits). The muon keeps the candidate with the smallest
(cost, track index) pair, so equal costs go to the lower track index. A
muon with no candidate is unmatched.

4.2 Isolation pass
------------------

The isolation pass runs for a matched muon only. Its reference is the
matched track. A valid track adds its ``pt`` to the muon's sum when all of
the following hold:

- its index differs from the matched track's index
- abs(dEta) <= 511 and abs(dPhi) <= 511
- dEta\ :sup:`2` + dPhi\ :sup:`2` <= ``cone_r2``
- abs(dz0) <= ``z0_win``

The sum saturates. After each group of four tracks the accumulator becomes
min(acc + group sum, 65535).

4.3 Isolation bits
------------------

For a matched muon with sum ``iso``:

- ``iso_abs`` = 1 when ``iso`` <= ``iso_thr``
- ``iso_rel`` = 1 when 64 x ``iso`` < ``iso_r`` x pt_mu, with the muon's
  own pT

An unmatched muon has ``matched``, ``iso_abs`` and ``iso_rel`` at 0 and
still takes part in the rank with its own fields.

4.4 Rank and output framing
---------------------------

Each muon has the key {``present``, pt_mu, quality}, and a larger key ranks
higher. Equal keys go to the lower muon index. A slot with no muon of this
event has ``present`` = 0 and ranks below every muon.

Each event leaves as exactly eight beats on consecutive cycles, best first,
with ``out_last`` on the eighth. An event with fewer than eight muons fills
the remaining beats with empty beats, and an event with no muon sends eight
empty beats. Every beat carries the event's tag. Events leave in the order
of their replays. ``out_data`` has no meaning while ``out_valid`` is 0, and
``out_last`` is then 0.

5. Event flow
=============

5.1 Input and storage
---------------------

Each sector lane is registered at its pins. Its track words go into its own
``fakeregfile_128x64`` (128 x 64, one read and one write port) through the
wrapper ``tkmu_sram_2p``. An event with tag ``t`` uses bank ``t[0]``, and
position ``p`` of its frame is written at address 64 x ``t[0]`` + ``p``. The
bank records the number of tracks of each sector, and positions at or beyond
that count are replayed as invalid tracks. Stale words beyond the count are
therefore harmless.

5.2 Event collection
--------------------

Each bank has the states FREE, COLLECT(t), READY(t) and REPLAY(t), and one
done bit for each of the nine lanes. Each lane input is IDLE between frames,
TAKE(t) while it stores a frame of tag ``t`` and DROP while it discards
beats. After a reset both banks are FREE and every lane input is IDLE. Every
lane delivers its frames in event order. The rules below are the ones
checked by the protocol model of section 5.8.

Beats that arrive in the same cycle are taken one after another in lane
order, sector lanes 0 to 7 first and the muon lane last, each by rules C1
and C2. A beat therefore finds the bank and the FIFO as the earlier beats of
its cycle left them. The completion of rule C3 is decided once, at the end
of the cycle.

C1. The first beat of a sector or muon frame with tag ``t`` selects bank
    ``b`` = ``t[0]``, in every state of the lane input. Configuration
    packets select no bank. The bank responds as given in the table below. A
    frame that the bank takes puts the lane input in TAKE(t), and a dropped
    frame puts it in DROP.

    ===============  ======================  ==============================  =====
    Bank ``b``       Condition               Outcome                         Sets
    ===============  ======================  ==============================  =====
    FREE                                     becomes COLLECT(t) with its
                                             done bits clear, takes the
                                             frame
    COLLECT(t)       lane's done bit clear   takes the frame
    COLLECT(t)       lane's done bit set     drops the frame as a second     bit 7
                                             frame
    COLLECT(u)       ``u`` differs from      drops event ``u`` (rule C4),    bit 2
                     ``t``                   becomes COLLECT(t), takes the
                                             frame
    READY or REPLAY                          drops the frame as early        bit 3
    ===============  ======================  ==============================  =====

    The ages of ``t`` and ``u`` are not compared, so a lane that resends an
    old tag also drops the event being collected (section 5.8).

C2. A lane input in TAKE(t) stores each beat without ``first`` under tag
    ``t``. The frame's ``last`` beat sets the lane's done bit and returns
    the input to IDLE. A beat with ``first`` that arrives in TAKE abandons
    the open frame, whose done bit stays clear, sets ``sts_err[7]`` and
    starts a frame by rule C1. In IDLE a beat without ``first`` is dropped
    and sets ``sts_err[7]``, and the input stays in IDLE. In DROP the rest of
    the frame is discarded up to its ``last`` beat, which returns the input to
    IDLE. This sets no further status except ``sts_err[0]`` or
    ``sts_err[1]`` for an overlong frame. A beat with ``first`` before that
    ``last`` beat sets ``sts_err[7]`` and starts a frame by rule C1, as in
    TAKE. A configuration word before it is ignored and sets
    ``sts_err[5]``.

    An abandoned muon frame is also removed from the muon path. Its FIFO
    words are marked dead, and if its tag owns ``next``, the loader sends
    ``ld_clr`` once, as for a drop (rule C4). The bank keeps collecting, and
    the word of the new first beat is live even when its tag is the same.
    Otherwise a cut muon frame sent again with the same tag would complete
    the owner of ``next`` with the cut frame's muons (section 5.8, P7).

C3. A bank whose ninth done bit is set becomes READY(t) at the end of the
    cycle, after every beat of the cycle has been taken. If the other bank
    is then COLLECT(u) with ``u`` older than ``t``, event ``u`` is dropped
    (rule C4). A collecting event with a newer tag is kept. Because the
    lanes deliver in order, an overtaken event has lost a frame. A start on
    the completing bank later in the same cycle still finds it COLLECT, so
    a second frame of its tag is dropped by rule C1 and another tag drops
    the event.

    A READY(t) bank is dropped (rule C4) when a tag newer than ``t`` owns
    ``next``. The muon words of ``t`` then wait in the FIFO behind the
    owner's frame, so ``t`` can never replay, and the owner may not replay
    before the older ``t`` (rule C8). Without this drop both banks would stay
    READY and every later frame would be dropped as early until a reset.
    Muon frames in tag order never give ``next`` to a tag newer than a READY
    event, so the drop never takes place on legal traffic. It ends the
    deadlock that follows when the muon lane sends the frame of event k + 1
    before that of event k (section 5.8, P8).

C4. An event is dropped only by rules C1 and C3, and a REPLAY bank is
    never dropped. A drop of tag ``t`` does the following in the cycle in
    which it is decided:

    - the bank becomes FREE, or COLLECT of the new tag
    - every lane input in TAKE(t) moves to DROP, so the rest of its frame
      is discarded with no further status except ``sts_err[0]`` or
      ``sts_err[1]`` for an overlong frame
    - every muon FIFO word with tag ``t`` taken before the drop is marked
      dead wherever it stands, and the loader discards dead words without
      loading them
    - if ``t`` owns ``next``, the loader sends ``ld_clr`` once, in the
      cycle after the drop, and ``next`` is free from the cycle after that
    - ``sts_err[2]`` is set

    Dead words can stand behind the frame of a live event, because an early
    muon frame can wait behind it. Marking by tag is exact, because at the
    time of a drop every live word with tag ``t`` belongs to the dropped
    event. A muon word taken later in the same cycle, by a start that opens
    tag ``t`` again, is not marked. A cycle can drop several events, and
    each drop has all the effects above. A READY bank dropped by rule C3
    never owns ``next``, so its drop sends no ``ld_clr``.

C5. A bank becomes REPLAY(t) when its replay starts (rule C8) and FREE in
    the cycle after the last SRAM read of its isolation pass. Early frames
    are dropped until then, so the bank must not be freed before that read.
    A REPLAY bank leaves that state only at the end of its replay or by
    reset. A READY bank leaves it only by its replay, by the drop of rule C3
    or by reset.

C6. The muon FIFO holds 16 x ``SLOTS`` + 2 words. The muon words of a frame
    enter it as the bank takes them, and an empty muon frame enters as one
    marker word. Configuration words never enter it. Each word carries its
    tag, a marker flag, a last flag and a dead flag. A frame takes at most
    16 x ``SLOTS`` words, because the muon that fills the last slot waits
    at the lane until the frame ends, and an overlong frame then pushes it
    with its last flag set. The loader discards a dead word in every cycle,
    also while it sends ``ld_clr``, ``ld_cfg`` or ``ld_swap``, and pops a
    live word only for the owner of ``next``.

    One whole frame can wait in the FIFO while ``next`` belongs to a
    complete earlier event. Any later frame either drops the waiting event
    or that owner, or is dropped by its bank (rules C1 and C4), so no other
    live words stand in the FIFO. When the owner is dropped, the loader
    sends ``ld_clr`` and takes the waiting frame in the next cycle, and one
    word of the new frame arrives in between. The FIFO therefore holds at
    most 16 x ``SLOTS`` + 1 words for any traffic, and the last word is
    margin. Each further cycle of loader latency would need one more word.
    The RTL asserts that the FIFO never overflows, and the stress runs of
    the testbench (``make stress``), with random traffic that breaks the
    lane rules, hold it to 16 x ``SLOTS`` + 1 words.

C7. The ``next`` registers belong to one tag at a time. They are free after
    reset and in the cycle after ``ld_swap`` or ``ld_clr``. When ``next`` is
    free and the FIFO head is live, the head's tag becomes the owner. The
    loader then loads the owner's muon words as in section 5.4, and a
    marker word loads nothing. The owner's frame is complete when its last
    word, or its marker, has been loaded. Until then the loader takes only
    words of the owner's tag, and words of any other tag wait. The marker
    is needed because an event without muons must own ``next`` until its
    swap, or the next event's muons would load early and replay with it.

C8. A replay of bank ``b`` starts only when all of the following hold:

    - bank ``b`` is READY(t)
    - the other bank is not READY with a tag older than ``t``
    - the previous event's results are registered and the array is empty
    - ``t`` owns ``next`` and its frame is complete

    The bank becomes REPLAY(t) at once, and the configuration writes and
    ``ld_swap`` follow with ``adv`` at 0. Replays therefore run in tag
    order, and no event is replayed twice. Neither the READY bank nor the
    owner of ``next`` can change between the start and ``ld_swap``, because
    a READY bank is dropped only while another tag owns ``next`` and the
    loader does not replace an owner whose frame is complete. The decision
    therefore needs no second check.

5.2.1 Frame starts in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collection logic decides the beats of a cycle in parallel and gives
the same outcome as the lane order of section 5.2 in every cycle. The
dropped tags of a cycle, including a tag whose muon frame is abandoned
(rule C2), are registered as a mask of 16 bits. In the next cycle the FIFO
marks every queued word whose tag is in the mask, and the loader sends
``ld_clr`` if the owner of ``next`` is in it. The muon word taken in the
drop cycle enters the FIFO in that next cycle and stays live, unless its
own event is overtaken at the end of the drop cycle. The RTL asserts that
every live FIFO word, queued or at the head, has the tag of an event that
a bank collects or holds READY or REPLAY.

The cycles in the table below break the lane rules, and the outcome is the
one that the lane order gives. They were listed as weaknesses of the
collection RTL before commit 91f54c0.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - ID
     - Cycle
     - Outcome
   * - K1
     - Bank ``b`` is COLLECT(A). A sector lane starts a frame of tag B and
       the muon lane a frame of tag A, both of bank ``b``.
     - Events A and B are dropped and bank ``b`` becomes COLLECT(A) with
       the muon frame alone. Every earlier FIFO word of A is dead, and the
       first muon word of the new frame is live. If A owned ``next``,
       ``ld_clr`` is sent.
   * - K2
     - Bank ``b`` is COLLECT(u) and a frame of tag ``t`` restarts it, while
       the other bank completes an event newer than ``t``.
     - Events ``u`` and ``t`` are both dropped. The FIFO words of both are
       dead, and ``ld_clr`` is sent if either owns ``next``. Bank ``b`` is
       FREE in the next cycle.
   * - K3
     - Starts of one cycle meet on one bank with different tags.
     - Each start is taken by rule C1 in lane order. The tag of the last
       start holds the bank, and only the starts from the last change of
       tag on are kept. Every tag in force before a start of another tag is
       dropped.

5.3 Configuration
-----------------

Configuration words update a shadow copy of the three registers at the muon
lane input as they arrive. A muon frame that its bank takes copies the
shadow into that bank's snapshot at its first beat. A frame that rule C1
drops takes no snapshot, so it cannot change the configuration of an event
that is waiting for its replay. A packet therefore applies to every
event whose muon frame starts after the packet's last word.

At the start of a replay the controller writes the bank's snapshot into the
configuration copy of every tile (``ld_cfg``), while ``adv`` is 0 and the
array is empty. After the swap each slot forms W x pt_mu from its active
muon and the tile's configuration copy, before the first match group
reaches S1.

5.4 Muon loading
----------------

The loader moves one muon word a cycle from the FIFO onto the north load
bus. Word ``j`` of a frame is written into the ``next`` register of tile
``j / SLOTS``, slot ``j mod SLOTS``, with ``ld_we``, which also sets that
register's valid bit. ``ld_swap`` copies every ``next`` register and its
valid bit into the active register, clears the ``next`` valid bits and
clears the loops. A slot whose ``next`` register was not loaded therefore
holds no muon for the event and gives an empty result.

The load bus has one register at the loader and one stage beside each pair
of tiles in the north band. A command therefore reaches every tile in the
same cycle, two registers after the loader issues it, and in the order
issued. The bus carries one command a cycle, and ``ld_we``, ``ld_cfg``, ``ld_swap`` and ``ld_clr`` never
reach a tile in the same cycle.

5.5 Replay and advance enable
-----------------------------

One enable, ``adv``, moves the whole tile array. The controller computes it
one cycle ahead into sixteen registers, one beside each tile's south edge,
which reset to 1. ``adv(n)`` is the value at the tile pins in cycle ``n``,
and every gated tile register updates at the end of cycle ``n`` only when
``adv(n)`` is 1.

A replay runs in the order below.

1. The controller sends three ``ld_cfg`` writes (``CFG_MATCH``,
   ``CFG_ISO``, ``CFG_THR``) and then ``ld_swap`` on consecutive load bus
   cycles, with ``adv`` at 0.
2. R3 captures the first match group two cycles after ``ld_swap`` is at the
   tile pins. ``adv`` rises in the cycle of that capture.
3. The match pass reads 128 groups. Cycle 2p of the pass reads address p of
   sectors 0 to 3 and cycle 2p + 1 reads address p of sectors 4 to 7, on
   broadcast lanes 0 to 3.
4. Five cycles of invalid groups follow, so that the first isolation group
   reaches S1 in the cycle after the last match group has updated the loop.
5. The isolation pass reads the same 128 groups with ``grp_pass`` = 1 and
   ``grp_last`` = 1 on its last group.
6. The drain follows, with invalid groups and ``grp_last`` = 0, until the
   result words are registered. ``adv`` then falls and stays 0 until the
   next replay's first match group.

``adv`` is 1 from step 2 to the end of step 6 in every cycle, and 0 on
bubbles, during configuration writes and during the swap. A held array keeps
all its state, so the loops need no other stall logic. Each broadcast lane
carries {valid, index[8:0], track word [53:0]}, and an invalid lane has its
valid bit at 0. Every tile sees a group exactly three registers after the
SRAM read (R1 beside the SRAM, R2 at the centre of the south band, R3 in the
tile).

The timeline below counts from cycle ``m``, in which the first match read
takes place.

==============  ============================================================
Cycle           Event
==============  ============================================================
m               first match read, address 0 of sectors 0 to 3
m + 3           R3 captures the first match group
m + 127         last match read
m + 133         first isolation read
m + 136         last match group updates the loop, first isolation group in R3
m + 260         last isolation read
m + 261         bank freed (rule C5)
m + 263         R3 captures the last isolation group (``grp_last`` = 1)
m + 271         result words registered, ``res_done`` is 1 in m + 272
m + 273         sort keys held, both insertion chains start
m + 283         merged list of eight winners held
m + 288         first output beat
==============  ============================================================

When an event's muons are loaded before its bank becomes READY, ``m`` is
L + 9, where L is the cycle of the event's last track beat at the pins. The
bank is then freed at L + 270, and the first output beat leaves at L + 297.

5.6 Slot pipeline
-----------------

One set of subtractors and squarers serves both passes. The differences are
compared with their windows in S1, so the squarers cover 9-bit magnitudes
only. W x pt_mu (18 bits) is registered once after the swap. The curvature
product is split at bit 7 of the track's pT into two 18 by 7 bit products in
S1, and the low product is kept without its seven low bits. The split test
is exact, because the left side of the test (section 4.1) is a multiple of
128. S2 adds the two parts and ends the curvature test. The stages are
given below.

=======  =============================================  ============================================
Stage    Match pass                                     Isolation pass
=======  =============================================  ============================================
R3       group register, four lanes                     group register, four lanes
S1       dEta and dPhi, match windows, curvature        differences to the matched track, range
         products                                       windows, z0 window, self exclusion by index
S2       squares, curvature compare                     squares
S3       full cost, ``w_eta`` x dEta\ :sup:`2` +        cone sum and cone compare
         ``w_phi`` x dPhi\ :sup:`2`
S4       best of four by (cost, index)                  masked pT sum of four
S5       register only                                  register only
loop     keep the smaller (cost, index) and the         acc = min(acc + sum, 65535)
         track's eta, phi, z0 and index
T1                                                      absolute and relative compares
result                                                  result word and ``res_done``
=======  =============================================  ============================================

Each loop is one register and one cycle of logic, gated by ``adv``, and
updates only for valid groups. A group captured by R3 at the end of cycle
``c`` reaches the loop register at the end of ``c + 6``. The result word is
registered two cycles after the last isolation group's loop update.

5.7 Merge and output
--------------------

A slot's result word stays in its tile, and only its sort key travels. The
key is {``present``, pt, quality, muon index}, 23 bits with the 4-bit index
of ``SLOTS`` = 1. Two insertion chains run along the north band, one from
each end towards the centre, with one stage beside each tile. A stage
inserts its tile's ``SLOTS`` keys into the passing sorted list of eight. A
final stage at the centre merges the two lists in two cycles. The eight
winners' 48-bit result words are then read by index over a pipelined result
bus and leave through a format register and the output register. No
cross-section of the band carries more than one list of keys with its
marks, the next stage's key, the result bus and the load bus, about 340
wires.

5.8 Protocol model
------------------

Rules C1 to C8 are checked by the Murphi model ``formal/collect.m``, which
``make model`` runs. The model holds the lane inputs, the banks, every muon
FIFO word and the owner and valid bits of ``next``. It takes one cycle of
lane beats, one load, one replay start or one bank release at a time. A
cycle holds a beat of any set of lanes, taken in lane order with the muon
lane last, and ends with the completion of rule C3. The muon lane acts in
a cycle only if the loader had nothing to do at its start. The model is
checked at the smallest size at which requests collide, as given below.

==========================  ===============================  ============================
Parameter                   Model                            Chip
==========================  ===============================  ============================
sector lanes                2                                8
tags                        4, bank = ``tag[0]``             16
beats in a frame            1 or 2                           1 to 64 (16 muons)
beats in a cycle            1 to 3, one a lane               1 to 9, one a lane
``next`` slots              2                                16 x ``SLOTS``
muon FIFO                   3 words (a frame and one word)   16 x ``SLOTS`` + 2 words
rule breaks in a run        one lost, cut, late, early or    any
                            swapped frame (two for P7)
resets in a run             one, at any step                 any
==========================  ===============================  ============================

The lanes of the model keep rule L2 as follows. A lane starts event k + 2
only when no lane is still at event k or earlier and the bank of
event k has left READY and REPLAY. A late frame repeats the lane's previous
frame. A swapped frame is a one-beat frame of event k + 1 sent where the
frame of event k is due, after which the lane sends event k and skips
k + 1. After a reset the order check starts two events behind the next
whole frame of the lane that is furthest ahead, because every earlier event
may be lost. Each run starts from four states, with no rule break or one
and with no reset or one allowed, so that a state reached under the lower
limits is checked without the breaks or the reset that the higher limits
would still allow. The model checks the properties below.

==========  ====================================================================
Property    Check
==========  ====================================================================
data        A replayed event holds only complete frames of its own event, and
            ``next`` holds exactly its muons, with as many valid bits as its
            muon count.
ownership   Every valid ``next`` slot belongs to the owner of ``next``, and the
            owner's bank is COLLECT or READY with the owner's tag.
order       Each replay is of a later event than the one before, so no event
            is replayed twice.
progress    No state deadlocks.
recovery    After a rule break or a reset, no event whose frames were all sent
            afterwards is dropped, and no event at all once the first of them
            has been replayed. From every state an event sent after the last
            rule break or reset can still be replayed, with no further break
            and no reset.
status      ``sts_err`` bits 2, 3 and 7 stay clear on legal traffic, and the
            FIFO never overflows.
delivery    A beat is stored only into a bank that is collecting its tag.
FIFO        Every live FIFO word has the tag of its bank, and that bank is
            not FREE.
==========  ====================================================================

The model found the counterexamples below, each of which a bench case
replays. ``make model`` checks every earlier rule again in place of its fix,
and passes only when the counterexample is found. P1 and P2 were found in
the rules as first modelled. P3 to P6 were found in rules of the first plan,
which the design review had already changed. P7 was found once two rule
breaks were allowed in a run, and P8 once the swapped frame was added to the
rule breaks. P9 and P10 are the drop channel of the collection RTL before
commit 91f54c0 (K1 and K2 of section 5.2.1), which was found by reading the
RTL. The model reproduces them since a cycle can hold several beats. P9
needs two rule breaks and runs at eight tags.

===  ========================  =====================================  ================  ===================
ID   Earlier rule              Counterexample                         Fix               Bench case
===  ========================  =====================================  ================  ===================
P1   a drop kills FIFO words   the words of a dropped event stood     C4, dead words    ``fifo_drops``
     at the head only          behind a live frame and later owned    by tag anywhere
                               ``next``
P2   a FIFO of one frame       the first beat of a muon frame         C6, two extra     ``fifo_drops``
                               dropped the owner of ``next`` while    words
                               a whole frame waited, and the FIFO
                               overflowed
P3   one event collected at    a legal frame was dropped as soon as   C1, both banks    ``lost_frame``
     a time                    one lane ran an event ahead            collect at once
P4   a FIFO smaller than a     the next event's muon frame filled     C6, a whole       ``nogap``
     frame                     the FIFO while ``next`` waited for     frame and more
                               the swap of an event whose tracks
                               were still arriving
P5   a drop frees ``next``     the next owner found the dropped       C4, ``ld_clr``    ``fifo_drops``,
     without clearing it       event's muons valid                    before ``next``   ``lost_frame``
                                                                      is free
P6   any beat after reset      the rest of a frame cut by the reset   C2, frames start  ``reset_traffic``
     starts a frame            was taken as a whole frame, and the    only at
                               event replayed with tracks missing     ``first``
P7   an abandoned muon frame   a muon frame cut short without         C2, words of an   a case of
     stays in the FIFO and     ``last`` and sent again with the same  abandoned muon    ``fifo_drops`` or
     ``next``                  tag completed the owner of ``next``    frame dead,       ``errors``, added
                               with the cut frame's muons, so the     ``ld_clr`` if it  with the rule
                               event replayed with more muons than    owns ``next``
                               its frame
P8   a READY bank is kept      the muon lane sent the frame of event  C3, a READY bank  a case of
     while a newer tag owns    k + 1 before that of event k, so       behind a newer    ``fifo_drops``,
     ``next``                  k + 1 took ``next``, READY(k) could    owner of          added with the
                               not replay, READY(k + 1) could not     ``next`` is       rule
                               pass it, and no replay followed        dropped
                               until a reset
P9   a drop also kills the     a late sector frame restarted a bank,  C4, a word        the K1 case
     muon word that a later    the muon frame of the replaced event   taken after the
     start of its cycle        reopened it in the same cycle and its  drop stays live
     takes                     first muon died, and once the lost
                               sector frame was sent again the event
                               replayed with fewer muons than its
                               frame
P10  one drop a bank and       a restart and the overtake of the new  C4, every tag     the K2 case
     cycle, naming the tag in  tag in one cycle left the words of     dropped in a
     force or the overtaken    the first tag live with no bank        cycle is killed
     tag                       collecting them
===  ========================  =====================================  ================  ===================

The runs of ``make model`` on the model of commit ffc3380 and two larger
runs are given below. The state counts of the failing runs are those of a
single-thread search, which stops at the first error.

============================================================  ==========  ==============================================
Run                                                           States      Result
============================================================  ==========  ==============================================
rules C1 to C8                                                4,416,176   no error
rules C1 to C8, frames of 1 to 3 beats, 3 slots, 4-word FIFO  9,106,088   no error
rules C1 to C8, 8 tags, two rule breaks and a reset           14,440,384  no error
P1, dead words at the FIFO head only                          100,553     ``next`` owned by a dropped event
P2, FIFO of one frame                                         4,438       FIFO overflow
P3, one bank collecting                                       51          status error on legal traffic
P4, FIFO smaller than a frame                                 290         FIFO overflow
P5, drop without ``ld_clr``                                   581         ``next`` holds muons of two events
P6, frames start without ``first``                            7,149       event replayed with a partial frame
P7, abandoned muon frame left in place, two rule breaks       110,235     ``next`` valid bits differ from the muon count
P8, READY bank kept behind a newer owner of ``next``          22,368      deadlock
P9, drop kills a later word of its cycle, 8 tags, two breaks  1,621,173   ``next`` valid bits differ from the muon count
P10, one drop a bank and cycle                                292         live FIFO words of a dropped event
============================================================  ==========  ==============================================

The main run took 177 s on four threads. The two larger runs were made
before the swapped frame, the drop of READY banks in rule C3 and the cycles
of several beats were added, and they have not been repeated since.

The run with three-beat frames shows that a partial frame and a whole frame
never wait in the FIFO together, so the margin of one frame and the drop
latency does not grow with the length of a frame. With four tags, two rule
breaks can put one lane four events ahead, where its tag aliases an older
event, so the run with two breaks uses eight tags. The chip would need
sixteen events of skew for the same alias.

Four decisions were taken in writing the model. First, the FIFO margin of
rule C6 depends on the drop and pop latencies, which the model does not
hold. Its FIFO therefore has one word beyond a frame, and the chip's second
word follows from the latency assumed in rule C6. Second, a lane that
resends an old tag drops the event being collected (rule C1). Comparing
tag ages at the start of a frame would save that event, but such a rule
cannot be checked with four tags, so it is left out. Third, the replay
pipeline has no model of its own, because rules C8 and C7 cover the only
state that it reads and writes cycles apart. Fourth, P8 is fixed by the
drop of rule C3 rather than in the loader. A loader that gave ``next`` only
to the oldest collecting or ready event was also checked, and it fails,
because the frame of event k waits in the FIFO behind the frame of k + 1
and the muon lane then overflows the FIFO.

The model leaves out the items below:

- cycle timing, with rule L1 (``sts_err[4]``) and the exact drop and load
  latencies
- configuration words and the bank snapshot (section 5.3)
- overlong frames (``sts_err[0]`` and ``sts_err[1]``)
- the SRAM contents and the tiles

The testbench cases and its stress runs cover these items.

6. Status
=========

``sts_ready`` is 1 when the lanes accept beats, from cycle 8 after reset.
``sts_err[7:0]`` is sticky and is cleared only by reset. Its bits are given
below.

===  =========================  ================================================================
Bit  Condition                  Outcome
===  =========================  ================================================================
0    overlong sector frame      beats past 64 dropped, frame kept, also set for a discarded
                                frame of more than 64 beats
1    overlong muon frame        muons past 16 x ``SLOTS`` dropped, frame kept, also set for a
                                discarded frame of more than 16 x ``SLOTS`` muons
2    dropped event              an incomplete event replaced or overtaken, or a complete event
                                dropped behind a newer owner of ``next`` (rules C1, C3, C4),
                                no output for it
3    early frame                frame dropped, its bank READY or REPLAY (rule C1)
4    late muon frame            muon frame ended more than 8 cycles after the event's last
                                track beat, event kept
5    configuration word inside  word ignored whatever its ``first`` and ``last``, muon frame
     a muon frame               continues
6    reserved                   always 0
7    frame error                see below
===  =========================  ================================================================

Bit 7 is set in three cases:

- A beat without ``first`` arrives where a frame must start (rule C2). This
  includes the rest of a frame that was open when a reset ended. Beats are
  dropped until the next ``first``.
- A second frame of one lane arrives for the tag that its bank is
  collecting (rule C1). The frame is dropped.
- A beat with ``first`` arrives while the lane's frame is open (rule C2).
  The open frame is abandoned and its done bit stays clear, and the new
  beat starts a frame. An abandoned muon frame is also cleared from the
  FIFO and from ``next``.

Beats in cycles 0 to 7 after a reset are ignored and set no bit.

7. Reset
========

``rst_n`` is synchronous and active low, and must be held low for at least
16 cycles. It is registered at the west end and pipelined through at most
seven top registers to every unit and to the ``rst_n`` pin of each tile.
Control registers reset (valid bits, pass markers, bank states, counters,
``adv`` registers, status). Datapath registers have no reset. The lane valid
bits and markers of R1, R2 and R3 are control bits and reset to 0. The array
keeps moving during reset with ``adv`` at 1, so it fills with invalid groups
and holds no marker when the reset ends. The clock gates of the load, swap
and configuration registers also open while the tile's ``rst_n`` is low, so
every gated register sees the reset.

Cycle 0 is the first rising edge at which ``rst_n`` is sampled high. Every
lane ignores beats in cycles 0 to 7 and accepts beats from cycle 8, and
``sts_ready`` rises in cycle 8. Every lane input starts in IDLE, so a lane
that was mid-frame when the reset ended has the rest of that frame dropped,
sets ``sts_err[7]`` and waits for its next ``first`` (rule C2).

A reset empties both banks, the FIFO, the ``next`` and active registers and
the tiles, and sets every configuration register to 0. Events not yet sent
give no output, and an event in the middle of its eight beats stops. The
sender must send the configuration again after every reset. The block has
one clock domain, so no reset of part of it exists.

8. Clocks and scan
==================

8.1 Clock structure
-------------------

The clock enters at the west end. A designed trunk runs along the south band
with balanced taps for the sixteen tile clock pins (centre of each tile's
south edge) and for the top's register groups in both bands. In each band
of each column the plain registers, the registers of the sector and muon
lanes, and the clock gates take a tap each, and the output registers take
one tap of their own from the centre of the trunk. Each SRAM has a clock
buffer beside its clock pins, fed where the nearest leaf of the lanes is
fed, so that it is clocked with the registers that write it. All clock
gates are ``tkmu_clock_gate`` on the ASAP7 integrated clock gate, with
``scan_en`` on their test enable.

The trunk is an H-tree of ``BUFx24`` cells: the root at the port, a
repeater halfway to the centre, the centre node, two half-strip nodes and
eight column nodes. Its nets reach no register, and are held to M6 and M7
at the default width and three times the spacing, so that a neighbour on
M6 or M7 lies at least one free track away.
Each column node drives the clock
pins of its two tiles and the taps of its column. A register or lane tap
(``BUFx16f``) drives a tree from the tree builder. A gate tap (``BUFx24``)
drives the clock gates of its column and band, each moved to the centre of
its registers, and each gate drives one level of ``BUFx16f`` buffers on at
most 16 registers within 20 um, through a ``BUFx24`` beside the gate where
it needs more than one. The spare flops then join the leaves of their
nearest registers (section 9.6). Where a band has few registers, such a
leaf can reach far along the strip, so a leaf whose sinks run more than
50 um along it is cut there, and each further part gets a copy of the
leaf's driver at its centre, fed from the same net.

The leaves are balanced twice. After the tree is built, delay cells bring
them towards the tiles on placed estimates. After routing, they are
balanced again on the extracted wires, because the placed estimate puts
routed leaves up to 120 ps apart at SS. The target is the arrival that
three quarters of the register leaves reach, so that a few late leaves do
not set the whole tree later. A tile is aimed with its earliest register,
as a top leaf is, because its own tree spreads its registers over 54 ps at
SS. Every earlier leaf, tile pin and SRAM buffer
gets delay cells beside its loads in two rounds, and a cell that pushes its
leaf more than 20 ps past the target is taken out again. Only then is hold
repaired, on the extracted layout, at the ends that miss a margin of 5 ps
(8 ps in the ECO stage). The margin covers the 0.8 ps by which the flow's
hold and the sign-off's differed on release 1.1 once the flow's extraction
was calibrated (extraction-1). The ECO stage's wider margin covers the
sign-off's extraction, which reads hold at FF up to 6.6 ps below the
flow's where launch and capture hang on different trunk branches. Hold
repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT),
which give an ``HB4xp67`` about 35 ps at FF for the area of a ``BUFx4``,
which gives 18. The ECO stage still gives a
delay cell to any port register that leads the mean clock arrival by over
20 ps at SS.

The port budgets count from the register nearest the mean clock arrival
at every corner that is timed when the constraints are read, and the
sign-off reads one corner at a time. The routed repair and the ECO stage
therefore read the constraints with one corner alone in each session.
Hold is repaired at FF, with the SS scenes added after the constraints so
that setup at SS stays in view, and then setup and hold are repaired at SS
alone, with the hold cells and delay cells kept as they are. On the layout
of release 1.2 the choice of reference register moved the flow's input
hold at FF by under 1 ps. The gap to the sign-off comes from the clock
instead: the sign-off's extraction puts the registers and tiles of the west
half of the strip up to 10 ps later at FF than the flow's, and those of
``u_merge`` and ``u_output`` up to 7 ps earlier, while the reference lies at
the mean. It read input hold at FF up to 11.6 ps worse than the flow, on
the sector inputs of columns 0 to 3 and on ``scan_in[0]``. The ECO stage
therefore repairs the paths from input ports to 12 ps of hold at FF, 9 ps
more than its margin (input-hold-1).

The insertion is set by the strip. Every sink lies about 640 um of trunk
from the port at the west end, 320 um to the centre and up to 320 um more
to its column. The stages at SS in the flow's final timing of
tkmu-route-26, the layout of release 1.5, are given below (``make
top-clock-paths``, to ``u_tile_0``).

======================  ======================  =======  ========  ==========
Stage                   Drives                  Wire     Cell      Arrival at
                                                                   next input
======================  ======================  =======  ========  ==========
port to root            root                    3 um               6 ps
root                    repeater                164 um   30 ps     65 ps
repeater                centre node             167 um   46 ps     142 ps
centre node             two half-strip nodes    449 um   52 ps     231 ps
half-strip node         four column nodes       248 um   53 ps     311 ps
column node             2 tiles, 6 taps         217 um   49 ps     369 ps
======================  ======================  =======  ========  ==========

In release 1.2 the root drove the 326 um of M6 and M7 to the centre node
itself, whose 106 ps of wire made it the longest stage, and the slew at the
centre node was 315 ps at SS in the sign-off against the cells' 320 ps.
The spare groups of release 1.3 (section 9.6) brought neighbours whose
coupling made that wire 12% heavier, and the sign-off read 333 ps there,
so the wire is cut in two by a repeater.

Up to release 1.4 the trunk's rule also asked for twice the width. The
kit's width table on M6 and M7 has no width of 0.064 um, so the router
tapered every segment of the trunk to the default rule, its spacing
included, and signal wires ran on the next track beside it. Coupling was
then two thirds of the root wire's capacitance, and the trunk read 10 to
60 ps apart between layouts that differed only in the wires beside it
(clock-rule-1). The rule now keeps the default width, the route check
fails on a tapered run of the trunk, and coupling is 5.7 of the root
wire's 24.5 fF. The column nodes' loads are reached 82 ps earlier than in
release 1.4 and 23 ps earlier than in release 1.3.

A top register leaf lies three or four cells and 130 to 200 ps behind its
column node, and the tile's own tree adds 116 ps behind its pin (section
8.1.1), so the top's leaves, not the tiles, set the target of the
balance. Three quarters of them arrive by 519 ps in release 1.5 (536 ps
in release 1.3), and the budget below allows that. The target of 480 ps
for the tiles' registers is not met. A wider trunk wire on M6 and
M7 (0.16 um) read a third of the resistance in the flow's extraction, and
the flow then put the tiles' registers at 473 ps, but the sign-off's
extraction reads that wire as thin, and its timing failed hold by 26 ps at
FF (tkmu-signoff-16). A repeater halfway on the root's wire, tried on
tkmu-route-16, put the centre node 23 ps later and the tiles' registers at
558.0 ps. The flow's extraction is calibrated to the sign-off's
(extraction-1), so the flow's figures and the sign-off's agree to about 1%
on this trunk.

With the kit's extraction rules the flow read the clock tree about 7%
faster than the sign-off's extraction of the same layout. The kit's rules
put less capacitance on M6, where the trunk runs, and the sign-off lumps
each straight shape's capacitance at its far end, which adds Elmore delay
on long wires. Every extraction and wire estimate of the flow therefore
scales the kit's resistance and capacitance per layer (extraction-1). On
the layout of release 1.1 at SS this brings the mean tile clock arrival
from 7.1% to 1.1% below that of the sign-off's extraction, the mean of
the top's registers from 5.4% to 0.2%, setup between flip-flops from
6.8 ps to 1.9 ps apart and hold from 3.5 ps to 0.8 ps.

The clock budgets at SS are given below.

============================================  =========
Quantity                                      Limit
============================================  =========
balanced insertion, mean of the registers     550 ps
top registers, earliest to latest             60 ps
output registers, from the registers' mean    30 ps
skew across the hierarchy, SS and FF          80 ps
registers of one port group, from their mean  30 ps
============================================  =========

The layout of release 1.5 (tkmu-route-26) meets all but the spread of the
top's registers, as the flow's final timing gives them below (SS, midway
between early and late arrival). The latest top registers are those of
the merge's compare gate (``u_merge.west_held``), 55.9 ps behind the mean.
That gate's 170 registers spread over 322 um behind one gate, and its
enable had 38 ps of setup slack in the first build of release 1.5, so it
cannot take an earlier clock (clock-rule-1).

============================================  =====================
Figure                                        ps
============================================  =====================
tile registers, mean                          530.5
top registers, mean                           520.5
top registers, earliest to latest             504.8 to 576.4, missed
output registers, from the top's mean         +1.4
skew across the hierarchy, SS and FF          77.6, 73.6
============================================  =====================

8.1.1 Tile clock tree
~~~~~~~~~~~~~~~~~~~~~

Every register of the tile sits behind one of its ten clock gates, and the
two pipeline gates hold 1,499 of the 1,803 registers. The tile's flow
builds the tree itself. A root buffer and a feed buffer take the clock pin
at mid-height. The root drives the two pipeline gates beside it, and each
of these drives four gate drivers, placed halfway to the leaves that they
serve. The feed drives the eight small gates (1 to 84 registers), each
placed at the centre of its own leaves. A leaf buffer drives at most 40
registers, in groups of even size cut across the longer side of their
box. The cells are given below, counted from the pin.

=====  ===================================  ===========================================
Depth  Cells                                Drives
=====  ===================================  ===========================================
1      ``BUFx12f`` root, ``BUFx16f`` feed   pipeline gates; small gates
2      2 ``ICGx8DC``, 8 ``ICGx5``           8 gate drivers; 13 leaves
3      21 ``BUFx12f``                       38 leaves; 304 registers of the small gates
4      38 ``BUFx12f``                       1,499 registers of the pipeline gates
=====  ===================================  ===========================================

A vertical wire of M5 across half the tile has about 1 kohm, so long wires
end on a single buffer input where they can. With the root at the pin,
the 48 um to the gates cost 13.5 ps at SS, against about 8 ps on the
pin's own net with the root at mid-height (trials of tkmu_tile-clock-1).
Behind the root, the small gates' registers ended 5 to 15 ps after those
of the pipeline gates. With the feed the pin loads 11.2 fF at SS, against
8.8 fF in release 1.1 and 9.1 to 9.5 fF with the root alone.

The insertion is given below for run tkmu_tile-clock-1. The Liberty view
gives it from the pin at the top's slew there (mean of the sixteen tile
pins in tkmu-signoff-15), midway between its earliest and latest
registers. The flow's final timing gives the mean of all registers behind
the SDC's driver of the pin, midway between early and late arrival.

======================================  ===================  ===================
Figure                                  SS                   FF
======================================  ===================  ===================
Liberty, at 55 ps (SS) and 37 ps (FF)   116.1 ps             74.2 ps
Liberty, earliest and latest register   96.4 to 135.8 ps     64.2 to 84.2 ps
flow, mean of the registers             139.5 ps             81.4 ps
clock pin capacitance                   11.2 fF              12.1 fF
======================================  ===================  ===================

The small gates' registers end up to 22 ps ahead of the mean at SS. The
earliest, ``res_done``, the one register of its gate, is a port register
and lies 21.4 ps from the mean in the sign-off's timing, against the 34.65
ps allowed.

8.2 Scan
--------

All flops are scan flops. Each tile has ``TILE_CHAINS`` chains and the top
has ``TOP_CHAINS`` chains of its own, each under 1,500 flops and on its own
``scan_in`` and ``scan_out`` port. Chains are stitched by location after
placement. Once the clock tree is built, each top chain is stitched again
in the same set of flops, with the flops of one tap, and within it those
of one leaf, next to each other. The taps keep the order in which the
chain last leaves them, so each chain still ends where it did. ``scan_in[c]`` for ``c`` < 16 x ``TILE_CHAINS`` enters tile
``c / TILE_CHAINS``, chain ``c mod TILE_CHAINS``. The ports are given below.

==============================  =====  ================================================
Port                            Width  Use
==============================  =====  ================================================
``scan_en``                     1      shift enable, also the clock gates' test enable
``scan_in[NSCAN-1:0]``          40     chain inputs, NSCAN = 16 x ``TILE_CHAINS`` + 8
``scan_out[NSCAN-1:0]``         40     chain outputs
==============================  =====  ================================================

Where a chain passes from the flops of one clock tap to those of another,
or from a tile to its tail, a lockup latch (``DLLx1``, open while its clock
is low) stands beside the launching flop and takes that flop's clock. It
holds each shifted bit for half a cycle, so shift hold does not depend on
the skew between the taps' trees. Registers behind a clock gate belong to
the gate's tap. The lockup latches carry no function and add no shift cycle.

Every chain ends in top flops near the west edge, which drive ``scan_out``.
A tile chain therefore continues from the tile's ``scan_out`` pin through a
tail of four top flops at the west end. This is needed because ``scan_out``
is timed as an output in ``func``, and a flop in tile 15 is about 530 um
from the west edge. The RTL ties ``scan_out`` to 0, and the flow stitches
the chains.

The placed chains are given below.

==========================  ======  ==========================================
Chains                      Count   Flops
==========================  ======  ==========================================
tile chains                 32      902 and 901 in each tile, then 4 top flops
top chains                  8       1,147 to 1,274 top flops each
==========================  ======  ==========================================

The tile's 1,803 flops leave room under the 2,900 at which a third chain
would be needed. The rest of the top's 9,931 flops are cut into sixteen
strips of equal count for the eight top chains, and one chain crosses the
tile row at the east end. The tile's figures are those of tkmu_tile-place-2,
the top's those of tkmu-route-16. Ordered by tap and leaf, the top chains
pass 13 to 17 taps and 79 to 282 leaves each, and the top has 141 lockup
latches, against 934 in tkmu-route-14, whose chains changed tap wherever
their place did. The chain order is that of the final netlist, which the
scan simulation (``make scan-sim``) and the views take.

9. Floorplan
============

9.1 Regions
-----------

The block is a strip of 639.36 x 159.84 um, 4:1. The tracker link layer
fixes its height on the south edge and the global-trigger interface on the
north. The regions are given below.

===================  ==============================  ================================================
Region               Size (um)                       Contents
===================  ==============================  ================================================
die                  639.36 x 159.84 (592 rows)      whole strip
south band           639.36 x 43.2 (160 rows)        sector pins and input registers, SRAMs, R1,
                                                     collection and replay control, R2, ``adv``
                                                     registers, broadcast spine
tile row             97.2 high (360 rows)            16 tiles of 28.836 x 97.2 at a pitch of
                                                     39.312, 10.476 um channels with no rows
north band           639.36 x 19.44 (72 rows)        muon lane, FIFO, configuration shadow, load
                                                     bus, insertion chains, result bus, output
west and east ends   10.368 and 10.476 wide          clock, reset and scan entry in the west
===================  ==============================  ================================================

The rows are 0.27 um high, and the 592 rows of the bands and the tile row
set the height. The length is four times the height, 639.36 um. The
one-slot tile's width of 28.836 um follows from 1,837 um\ :sup:`2` of scan
netlist, 2% of growth in placement, the tap cells and 68% utilization in
360 rows (tkmu_tile-place-2). The sixteen tiles are spread evenly over the
strip at the widest pitch on the 0.144 um step (on which the tile's M3 and
M5 pins stay on their tracks) that leaves at least 10 um at each end. The
pitch is therefore 39.312 um, each channel 10.476 um, within the 12 um
allowed, and the ends 10.368 and 10.476 um.

The channels hold no rows. Every tile pin is on a tile's north or south
edge, and every top unit is guided into the band of its data, so a cell
in a channel would sit away from all of its pins. The channels
carry the few nets that cross the tile row, on M5 and M7, beside the power
straps. The ends of the tile row keep their rows.

9.2 Macro places
----------------

Tile ``k`` has its lower left corner at x = 10.368 + 39.312 k um, y = 43.2
um, in R0. SRAM ``s`` (8.36 x 33.6 um) sits flush with the south edge at the
outer end of the span of tiles 2s and 2s + 1. SRAMs 0 to 3 are mirrored (MY)
at the west end of their span, with the lower left corner at x = 10.368 +
78.624 s um. SRAMs 4 to 7 are in R0 at the east end of their span, at x =
384.608 + 78.624 (s - 4) um. Every SRAM's pin edge (on M4) therefore faces
the centre, where R2 sits, and the sector's input registers and R1 lie
between the SRAM and the replay controller. The SRAM pins need about 50 ps
of hold at every corner, so that space also holds their hold buffers. Rows
stop 2 um beside every macro and four rows (1.08 um) above and below it.
The first row along the south edge is left out, because the sector pins
there keep the grid's vias off its ground rail beside each SRAM, and so is
the last row along the north edge, under the muon and output pins, where
cells of an early build of release 1.3 (f7ca204) dropped 2.4% on that
rail.

9.3 Pins
--------

The pins are placed by interface and edge as given below.

=====  ==================================================================  ======
Edge   Pins                                                                Layer
=====  ==================================================================  ======
south  ``sec0_*`` to ``sec7_*``, west to east, each sector's 66 pins over  M5
       36 um beside the pin edge of its SRAM
north  ``mu_*`` over 72 um north-west of the centre, ``out_*`` over 72 um  M5
       north-east of it, then ``sts_*``
west   ``clk`` and ``scan_en`` at the top of the south band (y = 39.2 and  M4
       37.2 um), ``rst_n`` just below the north band (y = 139.4 um),
       ``scan_in`` and ``scan_out`` in pairs along the tile row
=====  ==================================================================  ======

``clk`` enters where the clock trunk runs east along the top of the south
band. The reset pipeline starts at the west end of the tile row, so
``rst_n`` enters above the scan ports.

Each tile has ``clk`` at the centre of its south edge, with ``grp_*``,
``adv``, ``rst_n`` and its scan pins on the same edge. ``ld_*``,
``res_word`` and ``res_done`` are on its north edge. The tile's signal pins
are on M3 and M5.

9.4 Routing layers
------------------

Signals route on M2 to M6 in the tile and on M2 to M7 in the top, because
M1 holds only the cells' own pins and rails. Clocks route on M4 to M6 in the
tile and on M4 to M7 in the top. M5 and M7 are vertical, so the top crosses
a tile only on M7 and its east-west wires stay in the bands. The broadcast
spine runs on M6 over the SRAMs and on M4 and M6 in the rows above them.

9.5 Power grid
--------------

The grid is given below. The M6 straps over the south band are counted
against the spine's tracks.

=====  ===========  ==========  ============================================================
Level  Layer        Direction   Use
=====  ===========  ==========  ============================================================
tile   M1, M2       horizontal  rails on every row
tile   M5           vertical    straps at a 5.4 um pitch
tile   M6           horizontal  straps at a 5.4 um pitch, the tile's supply pins
top    M1, M2       horizontal  rails on every row of the bands
top    M5           vertical    straps at a 5.4 um pitch in the bands, and at 2.16 um over
                                each SRAM, reaching its M4 supply pins
top    M6           horizontal  straps at a 5.4 um pitch across both bands and over each SRAM
top    M7           vertical    straps at a 5.4 um pitch over the whole strip, joining the
                                tiles' M6 pins, with feed points where the chip's grid lands
=====  ===========  ==========  ============================================================

The static IR limit of 3% per rail is split between the levels, because
their drops add. The top takes 2.0% and the tile 1.0%, with each SRAM taken
as 1.5 mW.

9.6 Spare cells
---------------

A change after the base layers are fixed is made in the metal layers only
(integration notes, section 10), so it can use only cells that are already
placed. Both levels therefore carry groups of spare cells, placed among the
registers and tied off. Every spare is of a type that the design already
uses, in the flavour and size that a change of a few gates takes. A group
contains the cells below (``flow/lib/spares.tsv``).

=====  =======================  ===========================================
Kind   Cell                     Count in a group
=====  =======================  ===========================================
flop   ``SDFHx1_ASAP7_75t_R``   2
gate   ``ICGx2_ASAP7_75t_L``    1, in every fourth group (index 0, 4, 8 ...)
nand   ``NAND2x1_ASAP7_75t_R``  2
nor    ``NOR2x1_ASAP7_75t_R``   2
inv    ``INVx2_ASAP7_75t_R``    2
aoi    ``AOI21x1_ASAP7_75t_R``  1
oai    ``OAI21x1_ASAP7_75t_R``  1
xor    ``XOR2x1_ASAP7_75t_R``   1
xnor   ``XNOR2x1_ASAP7_75t_R``  1
buf    ``BUFx4_ASAP7_75t_R``    1
delay  ``HB2xp67_ASAP7_75t_R``  1
tie    ``TIELOx1_ASAP7_75t_R``  one for every 8 tied pins of the group
=====  =======================  ===========================================

The kit has no multiplexer cell. A 2:1 multiplexer is built from one group
as INV(AOI21(a, s, NOR2(s, INV(b)))). The inverter pair also serves as a
buffer or an inversion of a net, and the delay cell mends a hold miss.

Groups are placed after the first global placement, at sites chosen over
the level's registers. Each site is a register's place, and the sites are
taken one at a time, each covering the most registers that no earlier site
covers within a reach of 13 um in the tile and 18 um at the top
(``flow/lib/spare_sites.py``). The cells of a group are set in two rows at
the site and legalized with the rest. Every register must then lie within
15 um of a complete group in the tile and 20 um at the top (Manhattan
distance, cell centre to the mean of the group's cell centres), which leaves
about 2 um for legalization and the repair before the tree. After the tree
no repair moves a cell (review row SP10). The reach sets the number of
groups, and the area follows from it. Both levels must carry at least 1% of
their standard-cell area in spares, so that a change of a few gates finds
every cell type within reach of the registers that it touches.

The release 1.5 layouts carry the spares below (``make spare-check``,
release-1.5). The tile's are those of release 1.3, and the top, laid out
again, has as many groups as in release 1.4. The tile's placed utilization is 68.8% without its spares
and 70.2% with them, against the 68% that set its outline (``make
floorplan-check``). In the first build of release 1.3 (7642af7) one top
register lay 22.54 um from a complete group, because the setup repair after
the tree had moved it (spare-reach-1).

=====  ======  =====  ===========  ==================  =========================
Level  Groups  Cells  Area (um2)   Share of the cells  Worst register distance
=====  ======  =====  ===========  ==================  =========================
tile   18      316    39.1         1.93%               13.99 um (target 15 um)
top    82      1,436  177.4        2.30%               18.20 um (target 20 um)
=====  ======  =====  ===========  ==================  =========================

A group belongs to a band by its place. The tile has one band (``slot``),
along its slot pipeline. The top has three: ``west`` (west of the first
tile, clock, reset and scan entry), ``south`` (sector lanes, collection,
replay and the broadcast spine) and ``north`` (muon lane, FIFO,
configuration, load bus, insertion chains, result bus, merge and output).
The channels between tiles hold no rows (section 9.1), so no spare can
stand there. Spares are named ``spare_BAND_NNN_KINDk``, where ``NNN`` is
the group's index in its level.

Every spare input is tied low by a tie cell of its own group, which drives
at most eight pins, and no spare output has a load, with the exceptions
below for the flops. A spare flop has its data input tied low and its clock
pin on the clock net of a register near the group, so that the tree puts
it on a leaf beside that register. At the top that is the nearest register
without a clock gate. In the tile, where every register sits behind a
clock gate, it is the nearest register of the two pipeline gates, which
clock 1,499 of its 1,803 registers. A change can move a flop's clock to
another leaf in metal. Its scan enable is on ``scan_en``, and its scan
input and output are in the scan chains, which are stitched after the
spares are placed. A flop that a change takes therefore needs no new clock
cell and stays scanned. Chains stay under 1,500 flops with the spares. The
spare clock gate has every input tied, its clock pin too, and a change
connects its clock to a leaf.

The spares are kept as follows. Synthesis never sees them, because they are
made in the layout. Every spare but the flops, every tie cell and every tie
net is held (dont_touch) from insertion on, so that timing repair neither
sizes, buffers nor removes them and the tree builder does not use them. The
spare flops stay free, because the tree builder, the routed leaf balance
and hold repair in shift mode must put cells ahead of their clock and scan
pins, which a held flop refuses. Their data input is constant, so no setup
path ends there and repair has no cause to size them. The detailed placer
only legalizes the spares, and the ECO stage locks every cell that it does
not change. The layout tool's setup repair can also move cells, held ones
too, along late paths and off sagging supply rails; after the tree it runs
without those moves, so that registers keep their leaves and groups their
reach (spare-reach-1). The spare check (``make spare-check``) confirms all of
this on the final layout of each level.

10. Timing budgets
==================

Every register-to-register leg fits one 693 ps cycle at SS (0.63 V, 100 C),
and every leg of the broadcast, ``adv``, load bus, insertion chains and
result bus stays within 310 um of wire. The longest of them run from the
centre of the strip to an end tile, half of 639.36 um less the 10.4 um end,
about 309 um. Hold is met at SS and FF with 8 ps of uncertainty and the 5%
derate. A tile closes its own hold with 6 ps of margin, because hold inside
a block reads a few ps worse in flat timing than in the block alone. At most
25% of the cells are SLVT.

10.1 Stage budget
-----------------

The logic and wire of one stage are derived below for a scan flop at SS.

===================================================  ========
Item                                                 ps
===================================================  ========
period                                               693
setup uncertainty                                    -21
scan flop setup                                      -35
scan flop clock to output, 80 ps with 5% derate      -84
clock paths past their common point, 5% of 200 ps    -10
left for logic and wire, derated                     543
left for logic and wire, before the 5% derate        517
===================================================  ========

Each stage therefore holds about 520 ps of logic and wire.

10.2 Broadcast legs
-------------------

The broadcast legs are given below. The SRAM has only a typical view, so its
218 ps clock to output is taken as 240 ps with a 10% derate. The planned
figures are logic and wire after the launching register's clock to output,
at SS with the 5% derate. The placed slack is that of tkmu-place-3, with an
ideal clock.

==============  ============================================  =======  ======  ============
Leg             Path                                          Planned  Budget  Placed slack
==============  ============================================  =======  ======  ============
SRAM to R1      240 ps clock to output, 10 um of wire         250      627     +181.4
R1 to R2        lane select, at most 310 um of wire           230      543     +192.4
R2 to tile pin  at most 310 um of wire, 16-way fan-out        250      386     +22.5
==============  ============================================  =======  ======  ============

The SRAM leg has no flop clock to output, so its budget is the period less
uncertainty, R1's setup and the clock derate. The last leg's budget is the
tile's 500 ps port delay (10.5) less the clock to output of R2 and 30 ps of
skew. Its placed slack is measured to R3 inside the tile, through the tile's
timing model. All figures are in ps.

10.3 Advance enable
-------------------

The ``adv`` leg has two parts. The first runs from the controller at the
centre of the south band to the sixteen ``adv`` registers, at most 310 um
and a 16-way fan-out, within the stage budget. The second runs from each
``adv`` register through the tile's ``adv`` pin to the enables of every
clock gate in the tile, with no register between. The clock gates see an
earlier clock than the flops below them, so this part loses the leaf delay
of the tree as well as the gate's setup. The tile's port budget (10.5)
leaves it 522 ps.

10.4 Output leg
---------------

The global-trigger interface samples the outputs with the chip's clock as
the chip's tree delivers it to the block's registers. The port delays
therefore count from the clock at the mean arrival of the top's registers
(section 8.1), which is where the chip's tree balances the block. With 350
ps of output delay and 21 ps of uncertainty, data must reach the pin 322 ps
after that edge. The output registers are aimed at the same mean, and their
budget is derived below.

=========================================================  ========
Item                                                       ps
=========================================================  ========
period less output delay and uncertainty                   322
clock to output of the output register, derated            -84
output buffer and wire to the pin, derated                 -26
output registers' offset from the mean, at most            -30
margin                                                     182
=========================================================  ========

The output registers are aimed 5 ps behind the mean on the placed
estimate, because a delay cell is a 30 ps step, and the routed layout of
release 1.5 puts them 1.4 ps behind it at SS (clock-rule-1). A transfer register on the balanced tree feeds them,
and its leg to the output registers is short.

10.5 Tile port budgets
----------------------

Each leg between a top register and a tile register gets one cycle less the
setup uncertainty, 672 ps, counted from the mean clock arrival at the tile's
registers. The tile's SDC gives the top's share as the port delay, and the
tile keeps the rest. The top clocks every register that faces a tile pin
within 30 ps of the tile's mean arrival, so the minimum delays are 0. The
budgets are given below.

===================================  ===================================  ============  ==========
Pins                                 Top side of the leg                  Delay (ps)    Tile keeps
===================================  ===================================  ============  ==========
``grp_data``, ``grp_pass``,          R2, 310 um of wire, 16-way fan-out   input 500     172
``grp_last``
``adv``                              ``adv`` register beside the tile     input 150     522
``rst_n``                            reset pipeline register              input 300     372
``ld_*``                             load bus stage beside the tile       input 400     272
``res_word``, ``res_done``           insertion stage beside the tile      output 400    272
``scan_*``                           scan ports                           30% of the
                                                                          period
===================================  ===================================  ============  ==========

R3 sits at the tile's south edge, so the 172 ps of the ``grp_*`` leg cover a
buffer and the flop's setup. The top's side of that leg needs about 365 ps
with skew (10.2), which leaves about 135 ps of margin. The ``adv``
register's clock to output, its short wire and 30 ps of skew take about 130
ps of the 150.

10.6 Timing exceptions
----------------------

In ``func`` every path is timed at 693 ps except the scan data paths,
which change no register while ``scan_en`` is 0 and are timed in
``shift``. The settings of ``func`` that hold or cut paths are given below,
each with the check that proves it.

==============================  ==========================  =============================================
Setting                         Pins                        Proof
==============================  ==========================  =============================================
case analysis 0                 ``scan_en``                 defines the mode
false path to                   ``*/SI``                    the sign-off's equiv and rtl checks, which
                                                            find the final netlist equal to the RTL, with
                                                            no scan path, at ``scan_en`` = 0
false path to                   ``u_tile_*/scan_in*``       as above
false path to                   ``lockup_*/D``              ``make lockup-check`` on the routed netlist
==============================  ==========================  =============================================

The lockup latches of section 8.2 are added with the clock tree, so their
cut is made only where they exist. The lockup check traces every latch on
the routed netlist. Its input must come from a scan flop's output or a
tile's ``scan_out`` pin, and its output must reach only ``SI`` pins of scan
flops and ``scan_in`` pins of tiles, through buffers alone. Without the cut
a latch borrows, and the setup slack of ``func`` at SS reads 0. With it the
routed top of release 1.1 reads the figures below (latch-cut-1, flow's
extraction, one corner a session).

==========  =========  ==================================================================
Corner      Setup      Worst path
==========  =========  ==================================================================
SS          +11.8 ps   ``u_broadcast.g_r2[0].r2_word[171]`` to ``u_tile_0/grp_data[173]``
FF          +180.9 ps  ``g_sector[0].u_lane.sram_wdata[27]`` to ``scan_out[23]``
==========  =========  ==================================================================

The worst path between two of the top's own flops reads +12.1 ps at SS
(``u_loader.bus_data[54]`` to ``g_load[6].u_stage.ld_data[54]``) and
+288.9 ps at FF. The sign-off's timing of the same layout reads +5.3 ps at
SS on that flop path and +184.1 ps at FF on ``mu_data[0]``, and its
timing groups all pass (latch-cut-1).

11. Latency and throughput
==========================

The latency limit is 320 cycles from the last track beat of an event (L) to
its first output beat, with no stall. The budget below follows the pipeline
depths of the RTL and adds up to the figure that the testbench measures.

=======================================================================  ======
Step                                                                     Cycles
=======================================================================  ======
lane registers, SRAM write and done bit, to bank READY                   3
replay start, configuration writes and swap, to the first match read     6
match pass and gap, to the first isolation read                          133
isolation pass and drain, to ``res_done``                                139
key capture, eight insertion stages and the two-cycle merge              11
winner request, result bus, format and output registers                  5
total                                                                    297
=======================================================================  ======

A muon frame that ends 8 cycles after the last track beat, as rule L1
allows, makes its bank READY 8 cycles later. Its last word reaches ``next``
3 cycles after that, and the replay waits for it (rule C8), so the worst
legal case is 297 + 8 + 3 = 308 cycles.

The array is busy from the first configuration write to the registered
results, 276 cycles per event, against the 648 cycles between events. Two
events can be held at once, one collecting while the other replays.

The testbench measures the figures below in its ``workload`` and
``throughput`` runs, with all sixteen cases passing.

=======================================================  ======  ========
Figure                                                   Limit   Measured
=======================================================  ======  ========
latency, muon frame ending before the last track beat    320     297
latency, muon frame ending 8 cycles after it             320     308
cycles per event, events offered 330 cycles apart        648     330
=======================================================  ======  ========
