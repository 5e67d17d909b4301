======================
SORACTE-TKMU interface
======================

1. Ports of tkmu
================

Every port is synchronous to the rising edge of ``clk``, and no lane has back
pressure. The value of a port in cycle ``n`` is the one sampled at rising edge
``n``, for outputs as for inputs. The ports of the top are given below. Word
formats are those of the SORACTE-TKMU specification, section 2.

==========================  ======  =====  =====  ===================================================
Port                        Dir     Width  Edge   Description
==========================  ======  =====  =====  ===================================================
``clk``                     in      1      west   clock, 693 ps in ``func``, 10 ns in ``shift``
``rst_n``                   in      1      west   synchronous reset, active low
``scan_en``                 in      1      west   scan shift enable, 0 in ``func``
``scan_in``                 in      40     west   scan chain inputs
``scan_out``                out     40     west   scan chain outputs
``secS_valid``              in      1      south  beat qualifier of sector lane S
``secS_last``               in      1      south  last beat of a sector frame
``secS_data``               in      64     south  track word
``mu_valid``                in      1      north  beat qualifier of the muon lane
``mu_last``                 in      1      north  last beat of a muon frame or configuration packet
``mu_data``                 in      64     north  muon word or configuration word
``out_valid``               out     1      north  output beat qualifier
``out_last``                out     1      north  eighth beat of an event
``out_data``                out     64     north  output word
``sts_ready``               out     1      north  lanes accept beats
``sts_err``                 out     8      north  sticky error bits
==========================  ======  =====  =====  ===================================================

The sector ports of sector S are ``secS_valid``, ``secS_last`` and
``secS_data[63:0]``, for S from 0 to 7, placed west to east.

2. Ports of tkmu_tile
=====================

The tile's inputs all come straight from top registers, and its outputs go
straight to top registers. Its ports are given below, with ``SLOTS`` = 1.

==========================  ===  ===========  =====  ===========================================
Port                        Dir  Width        Edge   Description
==========================  ===  ===========  =====  ===========================================
``clk``                     in   1            south  clock, at the centre of the edge
``rst_n``                   in   1            south  pipelined reset, active low
``scan_en``                 in   1            south  scan shift enable
``scan_in``                 in   2            south  chain inputs
``scan_out``                out  2            south  chain outputs
``adv``                     in   1            south  advance enable, used in the same cycle
``grp_data``                in   256          south  four broadcast lanes
``grp_pass``                in   1            south  0 in the match pass, 1 in the isolation
                                                     pass, free in a group with no valid lane
``grp_last``                in   1            south  1 with the last isolation group
``ld_data``                 in   64           north  muon word or configuration word
``ld_we``                   in   ``SLOTS``    north  load ``ld_data`` into slot s's ``next``
``ld_cfg``                  in   1            north  write ``ld_data`` into the configuration copy
``ld_swap``                 in   1            north  move ``next`` into the active muons
``ld_clr``                  in   1            north  clear every ``next`` valid bit
``res_word``                out  48 x SLOTS   north  result word of each slot
``res_done``                out  1            north  1 for one cycle when new results are held
==========================  ===  ===========  =====  ===========================================

Broadcast lane ``l`` is ``grp_data[64*l +: 64]`` = {valid, index[8:0],
track word [53:0]}. The result word of slot ``s`` is
``res_word[48*s +: 48]`` = {present, iso_rel, iso_abs, matched,
quality[3:0], eta[11:0], phi[12:0], charge, pt[13:0]}, with pt at the least
significant bit. A slot with no muon gives an all-zero word. The
configuration word on ``ld_data`` carries the address in [53:52] and the
value in [29:0].

3. Lanes
========

A lane's port values are sampled at each rising edge. A beat is a cycle with
``valid`` at 1, and ``last`` and ``data`` count only in beats. Between beats
the data may change freely. Beats of one frame may be separated by any
number of idle cycles.

Sector lanes. Each beat of a frame is written into the bank of the frame's
tag at the next free position. A beat beyond position 63 is dropped and sets
``sts_err[0]``. The frame counts as done at its ``last`` beat.

Muon lane. The lane carries muon frames and configuration packets in any
order that keeps rule L3. A muon word of a frame that its bank takes goes to
the FIFO, and an empty muon frame puts one marker word there. A configuration
word goes to the configuration shadow in the cycle after it is sampled. A
muon beyond 16 x ``SLOTS`` in a frame is dropped and sets ``sts_err[1]``. A
configuration word inside an open muon frame is ignored and sets
``sts_err[5]``, and the muon frame continues.

The examples below show the lanes of one event as the block expects them.

=========  ==========================================================  ===============
Cycle      Beats                                                       Note
=========  ==========================================================  ===============
0 to 63    64 track beats on every sector lane, ``first`` in cycle 0   full event
0 to 2     three configuration words, ``first`` in 0, ``last`` in 2    a packet
3 to 18    16 muon beats, ``first`` in 3, ``last`` in 18               applies the packet
63         ``last`` on every sector lane                               latency counts
                                                                       from here
=========  ==========================================================  ===============

4. Output
=========

Every replayed event leaves as eight beats framed as in the specification,
section 4.4. A dropped event gives no beats. Events leave in the order of
their replays, which is tag order.

5. Status
=========

``sts_ready`` is 0 while the block is in reset and in cycles 0 to 7 after
it, and 1 from cycle 8. Each ``sts_err`` bit is set within 16 cycles of the
beat that decides its condition and stays set until the next reset. Several
bits may be set in one cycle. The conditions are those of the
specification, section 6.

6. Reset
========

The behaviour around a reset is given below. Edge ``r`` is the first rising
edge at which ``rst_n`` is sampled low, and cycle 0 is the first edge at
which it is sampled high again after at least 16 cycles.

=================  ===================================================================
Cycle              Behaviour
=================  ===================================================================
r to r + 6         the reset travels down its pipeline, outputs may still change
r + 7 and later    ``out_valid``, ``out_last``, ``sts_ready`` and ``sts_err`` are 0
0 to 7             every lane ignores beats, ``sts_ready`` is 0
8                  ``sts_ready`` is 1, and a beat with ``first`` starts a frame
after 8            each lane drops beats until its first beat with ``first``, and the
                   first dropped beat sets ``sts_err[7]``
=================  ===================================================================

No beat is taken while any logic behind a lane is in reset. The
configuration registers are 0 after reset.

7. Tile protocol
================

The tile sees the commands below from the top. The top never drives two of
``ld_we``, ``ld_cfg``, ``ld_swap`` and ``ld_clr`` in one cycle.

==================  ==========================================================================
Input               Effect at the end of the cycle
==================  ==========================================================================
``adv`` = 1         R3 captures ``grp_*``, and every pipeline, loop and result register moves
``adv`` = 0         the array holds all its state
``ld_we[s]``        slot s's ``next`` register takes ``ld_data`` and its valid bit is set
``ld_cfg``          the configuration register addressed by ``ld_data[53:52]`` is written
``ld_swap``         active muons and valid bits take ``next``, ``next`` valid bits clear,
                    loops clear
``ld_clr``          every ``next`` valid bit clears
==================  ==========================================================================

The top drives ``ld_cfg`` and ``ld_swap`` only while ``adv`` is 0 and the
array is empty, and the three ``ld_cfg`` writes of a replay come before its
``ld_swap``. R3 captures the first match group at least two cycles after
``ld_swap``. A group captured by R3 at the end of cycle ``c`` reaches the
loop registers at the end of ``c + 6``. The result words change two cycles
after the last isolation group's loop update, and ``res_done`` is 1 in the
first cycle in which the new words are seen. The result words then hold
until the next event's results replace them.

8. Registers
============

The registers below decide what is seen at the ports.

====================  =======================  =======  ===========================================
Register              Place                    Reset    Written by
====================  =======================  =======  ===========================================
configuration shadow  muon lane input          0        configuration words
bank snapshot         one per bank             0        first beat of a muon frame its bank takes
configuration copy    every tile               0        ``ld_cfg`` at replay start
lane input state      one per lane             IDLE     beats and event drops
bank state            one per bank             FREE     collection rules
frame done bits       nine per bank            0        last beats of frames the bank took
``next`` owner        loader                   free     loader takes, ``ld_swap`` and ``ld_clr``
                                                        free
``next`` valid bits   every slot               0        ``ld_we`` sets, ``ld_swap``, ``ld_clr``
                                                        clear
active valid bits     every slot               0        ``ld_swap``
``adv`` registers     beside every tile        1        replay controller
====================  =======================  =======  ===========================================

9. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - SRAM of a sector
     - bank write of event k + 1 and replay read of event k
     - Different banks by construction, since a bank in REPLAY takes no
       frame. The same address is never written and read in one cycle.
   * - one bank
     - a frame of tag t and an incomplete event u of the same parity
     - Event u is dropped (``sts_err[2]``) and the bank collects t, whichever
       tag is older (specification, rule C1).
   * - one bank
     - a frame and a READY or REPLAY event of the same parity
     - The frame is dropped as early (``sts_err[3]``), and the waiting event
       is kept.
   * - two banks
     - the ninth frame of event t and an incomplete older event u
     - Event u is dropped in the cycle in which t becomes READY. An
       incomplete newer event is kept.
   * - bank and ``next`` registers
     - a READY event t and a newer tag that owns ``next``
     - Event t is dropped (``sts_err[2]``), its bank becomes FREE and its
       FIFO words are marked dead, with no ``ld_clr``. The owner can then
       replay (specification, rule C3). This follows muon frames sent out
       of tag order.
   * - lane input
     - a beat with ``first`` and an open frame of the same lane
     - The open frame is abandoned and its done bit stays clear (``sts_err[7]``),
       and the beat starts a frame.
   * - muon FIFO and ``next`` registers
     - an abandoned muon frame and a new frame of the same tag
     - The abandoned frame's words are marked dead, and the loader sends
       ``ld_clr`` once if its tag owns ``next``. Only the new frame's muons
       are loaded (specification, rule C2).
   * - bank state
     - a drop of event u and a beat of event u in one cycle
     - The beat is discarded with the rest of its frame, with no further
       status.
   * - tile configuration copy
     - ``ld_cfg`` and a replay
     - Written only between events, with ``adv`` at 0 and the array empty, so
       a replay never sees it change.
   * - configuration shadow
     - a configuration word and the first beat of a muon frame
     - One lane carries both, so they never share a cycle. A word applies to
       every muon frame that starts after it.
   * - ``next`` registers
     - a waiting muon frame and the swap of the previous event
     - The frame waits in the FIFO until ``next`` is free, and its loads
       follow the swap in load bus order.
   * - ``next`` registers
     - a drop of the owner and a load
     - The loader sends ``ld_clr`` once, in the cycle after the drop, and
       ``next`` is free from the cycle after that. ``ld_clr`` and ``ld_we``
       are never driven in one cycle.
   * - ``next`` registers
     - an event without muons and the next event's muon frame
     - The empty frame's marker word takes ``next``, so the next frame
       waits for the empty event's swap.
   * - load bus
     - muon loads, and configuration writes with the swap
     - They never compete, because a replay starts only when its tag owns
       ``next`` with its frame complete, and the next frame waits for the
       swap. The order is free.
   * - muon FIFO
     - a new muon frame and a whole frame waiting
     - The new frame queues behind it. If its first beat drops the owner of
       ``next``, two of its words arrive before the loader's first pop, and
       the FIFO holds 16 x ``SLOTS`` + 2 words for them.
   * - muon FIFO
     - a drop of event u and words of u anywhere in the FIFO
     - Every word of u is marked dead in the cycle of the drop, also behind
       a live frame, and the loader discards it at the head.
   * - replay start
     - a waiting replay and a drop or a load
     - A READY bank is dropped only while another tag owns ``next``, and the
       loader does not write an owner whose frame is complete, so the
       replay decision holds until the swap.
   * - tile result words
     - new results of event k + 1 and winner reads of event k
     - More than 250 cycles apart, so they never meet.
   * - output
     - two events
     - Sent one after the other in replay order, never interleaved.
