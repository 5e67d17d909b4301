==========================
SORACTE-TKMU design review
==========================

1. Architecture review
======================

The plan was reviewed against the requirements by working concrete cases
through it. The faults they showed, and the
fix now in the SORACTE-TKMU specification, are given below. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``adv`` low whenever no group was ready, the last match groups
       stayed in the pipeline after the reads ended. Isolation then used a
       matched track that was not final, and the last isolation groups
       waited for the next event.
     - high
     - ``adv`` stays high through both passes and the drain, which sends
       invalid groups until the results are registered.
     - ``+test=nogap`` (best match in the last group, cone tracks at
       positions 61 to 63)
   * - R2
     - After an event with 32 muons, one with 3 replayed 29 stale muons, and
       an event with no muon sent eight.
     - high
     - Each ``next`` register has a valid bit, set by a load and cleared by
       the swap.
     - ``+test=muon_counts`` (16, 3 and 0 muons)
   * - R3
     - A muon frame starting right after the last track beat overwrote
       ``next`` before the previous event's swap.
     - high
     - New frames wait in the muon FIFO until ``next`` is free.
     - ``+test=nogap``
   * - R4
     - At power-up the ``adv`` registers were 0, so gated tile registers
       never saw the reset, and a marker left by a reset late in an
       isolation pass gave a spurious result.
     - high
     - ``adv`` registers reset to 1, the load, swap and configuration gates
       open during reset, and reset lasts at least 16 cycles.
     - four-state simulation after reset, ``+test=reset_idle``,
       ``+test=reset_isolation``
   * - R5
     - A reset in mid-traffic left the lanes out of step, and counting
       frames paired the tracks of one event with the muons of the next.
     - high
     - Every word carries a 4-bit event tag, and frames are paired by tag.
     - ``+test=reset_traffic``
   * - R6
     - A pT ratio test accepted a 40 GeV muon against a 100 GeV track and
       rejected 4 against 10 GeV at the same ratio, and failed a charge
       test inside the window.
     - high
     - The exact curvature test with S = 256 and W x pt_mu formed once.
     - ``+test=edges`` (both sides at equal ratio, opposite charges inside)
   * - R7
     - A full event whose muon frame started after its last track beat gave
       its first output beat after 321 cycles.
     - high
     - Rule L1 ends the muon frame at most 8 cycles after the last track
       beat.
     - ``+test=workload`` (latency with the muon frame at the L1 limit)
   * - R8
     - A merge tree of 64-bit words put over 768 wires across a cut of the
       north band, against 714 to 880 usable tracks.
     - high
     - Only sort keys travel, in two insertion chains, and winners are read
       over one result bus, about 340 wires at any cut at ``SLOTS`` = 1.
     - global routing of the top with no overflow in the north band
   * - R9
     - Isolation S2 squared and compared in one stage, about 465 to 595 ps
       of cells against about 520 ps.
     - medium
     - One more stage. The squares end S2, and the full cost or the cone
       compare ends S3 (specification, section 5.6).
     - placed timing of the tile at SS
   * - R10
     - M5 and M7 are both vertical, so M5 straps over an SRAM never met the
       M7 grid.
     - medium
     - M6 straps across the bands and over each SRAM join M5 to M7.
     - grid and IR checks of the top's sign-off run

2. Second review
================

A second reading of the plan found the six cases below, each of which held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Sector 3 lost its frame of event 5. Every later frame failed to
       match tag 5, so events 6 to 20 were lost, and event 21 completed
       event 5 with tracks of two events.
     - high
     - Both banks collect at once, and a newer complete event drops an older
       incomplete one (rules C1 and C3). The protocol model confirmed the
       fix and showed that one bank alone also drops a legal frame when a
       lane runs an event ahead (specification, section 5.8, P3).
     - ``+test=lost_frame`` (sector 0 one event ahead, then the lost frame)
   * - C2
     - A new window W applied to event 6 while event 5 replayed, but W x
       pt_mu was formed at load from the old configuration copy.
     - high
     - Each slot forms W x pt_mu after the swap from the updated
       configuration copy.
     - ``+test=config``
   * - C3
     - A dropped event's 32 muons stayed in ``next``, so the next event's
       frame waited for a swap that never came, or met 22 stale muons in
       the slots.
     - high
     - A drop of the event that owns ``next`` sends ``ld_clr`` before
       ``next`` is free, and the event's FIFO words are marked dead wherever
       they stand (rule C4). The protocol model found the same fault (P5).
     - ``+test=lost_frame``, ``+test=fifo_drops``
   * - C4
     - A muon frame sent while the previous event's tracks still arrived
       overflowed the 8-word FIFO, with no back pressure.
     - high
     - The FIFO holds one whole frame and two words, 16 x ``SLOTS`` + 2 (18
       words), and configuration words bypass it (rule C6). The two words
       were added for case P2 of section 4.
     - ``+test=nogap`` (the next muon frame straight after a full one)
   * - C5
     - The balanced clock tree took most of the 322 ps that the output
       budget leaves after the clock edge at the port.
     - high
     - Output registers take an early tap with at most 190 ps of insertion
       at SS, behind a transfer register.
     - timing check of the output registers' clock insertion at sign-off
   * - C6
     - After a reset in mid-frame, the rest of each frame looked like a
       whole frame and was replayed with tracks missing.
     - high
     - A ``first`` bit marks the first beat. Each lane input starts idle
       after reset, drops beats until it sees one and sets ``sts_err[7]``
       (rule C2).
     - ``+test=reset_traffic``

3. Specification review
=======================

Working the plan's rules through while the specification was written found
the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Event 5 was dropped when event 6 completed in an idle array, and the
       replay of event 6 could start with only a few of its muons loaded.
     - high
     - A replay waits until its tag owns ``next`` and the frame's last word
       or marker has been loaded (rules C7 and C8).
     - ``+test=lost_frame``
   * - S2
     - A bank restarted for event 7 while sector 3 was still sending event
       5, and that frame's last beat marked sector 3 done for event 7.
     - high
     - A dropped event's open frames are discarded, and only frames the
       bank took set done bits (rules C2 and C4).
     - ``+test=lost_frame``
   * - S3
     - After a reset in mid-traffic, a lagging sector starting event 6 in
       bank 0 replaced event 8, which could then never complete.
     - medium
     - Withdrawn. A frame older than the collecting tag was to be dropped
       as stale, but the protocol model cannot check that rule with four
       tags. Any other tag now replaces the collecting event (rule C1), so
       this case drops event 8 with ``sts_err[2]``. The case breaks rule L2,
       which the model's lanes keep.
     - not covered by a bench case
   * - S4
     - An early muon frame for a READY bank copied a new configuration into
       that bank's snapshot, and the waiting event replayed with it.
     - medium
     - Only frames that their bank takes copy the shadow (specification,
       section 5.3).
     - ``+test=errors``
   * - S5
     - Muon frames of three events sent back to back while the sector lanes
       lagged put two whole frames in the FIFO.
     - medium
     - The bank rules bound the FIFO. The third frame either drops the
       first event, whose words are marked dead, or meets a READY or REPLAY
       bank and is dropped as early (rules C1 and C4). A frame takes at
       most 16 x ``SLOTS`` words and the loader discards dead words in
       every cycle, so the FIFO holds at most a whole frame and one word
       of its 16 x ``SLOTS`` + 2 (rule C6).
     - ``+test=fifo_drops``, ``+test=errors``, ``+test=fifo_overlong``,
       ``+test=fifo_redrop``, ``make stress``
   * - S6
     - A tile chain ending in tile 15 drove ``scan_out`` across 600 um
       against the 350 ps output delay in ``func``.
     - medium
     - Every chain ends in top flops near the west edge.
     - ``func`` timing of ``scan_out`` in the top's sign-off run
   * - S7
     - The latency plan left out the three configuration writes and the
       load bus depth, so 290 cycles became 294, and 302 with a late muon
       frame.
     - low
     - Budget rederived from the RTL's pipeline depths. The testbench
       measures 297 cycles, and 308 with the muon frame at the L1 limit,
       within 320.
     - ``+test=workload``
   * - S8
     - At ``SLOTS`` = 3 a muon index reaches 47 and does not fit the 5-bit
       output field.
     - low
     - The field widens to 6 bits if ``SLOTS`` is set to 3.
     - applies only at ``SLOTS`` = 3

4. Protocol model
=================

The protocol model ``formal/collect.m`` (``make model``) found the faults
below in the collection rules, named as in the SORACTE-TKMU specification,
section 5.8. Its other findings repeat cases of section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Event 0 was dropped by the first beat of an early tag 2 muon frame,
       whose words stood behind event 1's frame in the FIFO. A late sector
       frame of tag 0 then dropped event 2, and marking only the FIFO head
       left event 2's words live, so they later took ``next``.
     - high
     - A drop marks every FIFO word of its tag dead wherever it stands, and
       the loader discards dead words (rule C4).
     - ``+test=fifo_drops`` (event 1 replayed with its own 16 muons,
       ``sts_err`` 0x04)
   * - P2
     - With a FIFO of exactly one frame, an early muon frame of tag 2 dropped
       event 0, the owner of ``next``, while event 1's whole frame waited.
       Words of the new frame arrived before the loader's first pop and
       overflowed the FIFO.
     - high
     - The FIFO holds 16 x ``SLOTS`` + 2 words, with the loader popping in
       the second cycle after the drop (rule C6).
     - ``+test=fifo_drops`` (events 1 and 2 replayed with 16 muons each)
   * - P5
     - Event 5 lost a sector frame after its 32 muons were in ``next``. When
       event 6 completed and dropped it, ``next`` was freed with the valid
       bits still set, so event 6 found stale muons.
     - high
     - A drop of the owner sends ``ld_clr`` once, and ``next`` is free only
       from the following cycle (rule C4).
     - ``+test=fifo_drops`` (event 6 replayed with exactly its 10 muons),
       ``+test=lost_frame``
   * - P7
     - With two rule breaks in a run, a muon frame was cut short without
       ``last`` and sent again with the same tag. The cut frame's words
       stayed live in the FIFO and in ``next`` and completed the owner of
       ``next``, so the event replayed with more muons than its frame.
     - medium
     - The beat with ``first`` that abandons a muon frame marks its FIFO
       words dead, and the loader sends ``ld_clr`` once if its tag owns
       ``next`` (rule C2).
     - a case of ``+test=fifo_drops`` or ``+test=errors``, added with the
       rule (event replayed with exactly the muons of the resent frame,
       ``sts_err`` 0x80)
   * - P8
     - The muon lane sent the frame of event 1 before that of event 0, so
       tag 1 took ``next``. Bank 0 then became READY(0) but could not
       replay without ``next``, and READY(1) could not replay before the
       older READY(0). Every later frame was dropped as early, and the
       block gave no output until a reset (``sts_err`` 0x08).
     - high
     - A READY bank whose tag is older than the owner of ``next`` is
       dropped. It becomes FREE, its FIFO words are marked dead and
       ``sts_err[2]`` is set, with no ``ld_clr`` (rule C3).
     - a case of ``+test=fifo_drops``, added with the rule (events 1 and 2
       replayed with their own muon, ``sts_err`` 0x04)

5. Reading of the RTL
=====================

Reading the collection RTL found the weaknesses below, described in the
SORACTE-TKMU specification, section 5.2.1. Each needs a rule break that
meets other frame starts or a completion in the same cycle, so none can
occur on traffic that keeps the lane rules. They are not fixed, and no
testbench case covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - In one cycle a sector frame of tag B and a muon frame of tag A start
       on a bank collecting A, which restarts it from A to B and back to A.
       The drop of A also kills the new frame's first muon word.
     - low
     - not fixed
     - no test
   * - K2
     - A collecting bank is restarted by another tag, and the new tag is
       overtaken in the same cycle. The drop names the new tag only, so the
       older tag's FIFO words are not killed and no ``ld_clr`` is sent for
       it. That tag can stay the owner of ``next`` until a reset, and no
       event replays meanwhile.
     - medium
     - not fixed
     - no test
   * - K3
     - The protocol model takes the frame starts of one cycle one after
       another, while the RTL decides them together in parallel logic. A
       cycle in which starts of different tags meet on one bank is not
       checked by the model.
     - low
     - not fixed
     - no test

6. Clock structure review
=========================

The clock structure of release 1.2 (specification 8.1 and 8.2) changes the
top's tree below the trunk, the trunk's layers and repeaters, the scan order
and where hold is repaired. It was reviewed like the plan, by working cases
through it. The faults found, and their fixes, are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CK1
     - Without the repeater, the root drives 330 um of trunk to the centre
       node. On the mixed M2 to M7 routing of release 1.1 that wire had
       given 328 ps of slew at SS, over the cells' 320 ps limit.
     - high
     - The trunk nets, which reach no register, are held to M6 and M7. The
       slew at the centre node is 310 ps at SS in the flow's timing
       (tkmu-route-16), under the limit by 10 ps.
     - sign-off ``electrical`` and ``clocks`` (slew), ``make top-clock-paths``
   * - CK2
     - The leaves were balanced on placed estimates, whose routed arrivals
       spread by 120 ps (10% of leaves by 422 ps, the latest at 540 ps at
       SS), and timing repair then padded hold against that clock.
     - high
     - The routed stage balances the leaves on extracted wires in two rounds
       to the arrival that three quarters of the leaves reach, takes back
       delay cells that overshoot by 20 ps, and only then repairs hold.
     - ``make top-final`` report ``final.clock``, flat timing ``skew``
   * - CK3
     - A delay cell put in front of a gated leaf at the far end of a long
       clock wire added 70 to 90 ps instead of 26, and its leaf became the
       latest of the top.
     - medium
     - Each delay cell stands beside its loads, and the trim of C2 removes
       any that still overshoots.
     - ``final.clock``, ``make hold-cells``
   * - CK4
     - The ECO stage moved 115 input buffers to their pins after the routed
       repair. That shortened the input paths, and hold at SS failed by
       12.4 ps on ``sec6_data[57]``.
     - high
     - The routed stage moves the input buffers before its repair, and the
       ECO stage only catches those that repair adds later.
     - sign-off ``slack`` (hold, SS and FF)
   * - CK5
     - Hold repair that also pads ends which already meet hold put 3,122
       of the 9,179 hold cells of release 1.1 on such ends.
     - medium
     - Hold is repaired once, on the routed and extracted layout, on ends
       that miss a 5 ps margin only, with the kit's delay cells allowed.
     - ``make hold-cells`` (padding column)
   * - CK6
     - Chains stitched by place before the tree existed crossed between
       taps 934 times, and every crossing took a lockup latch on a leaf.
     - low
     - The top chains are stitched again after the tree, by tap and then
       by leaf. Each chain keeps its first and last flop, so the buffered
       nets from ``scan_in`` and to ``scan_out`` stay (a first version that
       moved the last flop left ``scan_out`` on a bare flop output).
     - ``make scan-sim``, ``make lockup-check``
   * - CK7
     - A clock gate left at one end of its 185 um group fed its far leaves
       through 130 um of clock wire, 40 ps after the others.
     - medium
     - Each clock gate moves to the centre of its registers before the
       taps are placed.
     - ``final.clock``
   * - CK8
     - The trunk on 0.16 um M6 and M7 wire read a third of the thin
       wire's resistance in the flow's extraction and not in the
       sign-off's, so the tree balanced on the flow's figures missed hold
       by 26 ps at FF on 123 endpoints (tkmu-signoff-16).
     - high
     - The trunk's wires keep the default width, which both extractions
       read alike. Its rule asks three times the spacing only, because the
       kit has no width of twice the default on M6 and M7, and the router
       tapered a rule with it to the default rule (clock-rule-1).
     - sign-off ``slack`` (hold), ``make route-check`` (trunk rule)
   * - CK9
     - A lockup latch launched by a tile stayed on the column node's net
       when delay cells went in front of the tile pin, and its clock slew
       reached 64.8 ps at TT against 60 (tkmu-signoff-16).
     - medium
     - The latches that a tile launches share the delay cells of its pin.
     - sign-off ``clocks`` (slew)

7. Spare cell review
====================

The spare plan of release 1.3 (specification, section 9.6) was reviewed by
working its failing cases through the flow of each level. The cases and
their fixes are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - A flow step removes, merges or resizes a spare. Synthesis sweeps
       cells without loads, repair sizes and removes buffers, and the tree
       builder takes free buffers and gates.
     - high
     - The spares are made in the layout after synthesis. Every spare but
       the flops, every tie cell and every tie net is held from insertion
       on. The flops stay free (SP7), and no setup path ends at their
       constant data input. The placer only legalizes the spares.
     - ``make spare-check`` (master of each kind, complete groups)
   * - SP2
     - One tie cell for a whole group would drive 24 to 27 pins over about
       5 um, and a tie shared by two groups would join them, so that a
       change in one moves the other's wiring.
     - low
     - A tie cell drives at most eight pins, all of its own group.
     - ``make spare-check`` (tie loads)
   * - SP3
     - A spare flop moves a leaf's balance or breaks a chain. A flop on a
       leaf of its own, or far from its leaf, would set a late leaf, and a
       flop outside the chains could not be scanned once a change takes
       it.
     - medium
     - A spare flop takes the clock of the register nearest to its group,
       so the tree puts it on that register's leaf. The chains are
       stitched after the spares are placed, and the top's chains are
       ordered by leaf after the tree, as before.
     - ``make spare-check`` (flop clock and chain), ``make scan-sim``,
       sign-off ``clocks``
   * - SP4
     - A group out of reach of the logic that it may serve. A fixed grid
       leaves groups in rows without logic and registers far from any
       group, and legalization moves a group's cells.
     - medium
     - Sites are registers' places, taken until every register is within
       the reach, which lies 2 um inside the level's target.
     - ``make spare-check`` (worst register distance)
   * - SP5
     - A spare in a channel between tiles would be out of reach of both
       bands and would take the channel's tracks.
     - low
     - The channels hold no rows (section 9.1), and every site is a
       register's place in a band.
     - ``make spare-check`` (band by place)
   * - SP6
     - A spare flop or clock gate with an open clock pin. The first
       insertion connected only pins of the signal type, and the first
       tile built with spares had every spare clock pin open.
     - high
     - Clock pins are connected as well: a flop's to its leaf, a gate's to
       its tie.
     - ``make spare-check`` (flop clock on a leaf, gate inputs tied)
   * - SP7
     - A held spare flop refuses every cell in front of its pins. With
       the spare flops held from the end of the tree stage, the routed
       leaf balance stopped when it put a delay cell ahead of a leaf that
       held one (RSZ-3006), and hold repair could not buffer their scan
       inputs.
     - high
     - The spare flops are not held.
     - the routed stage, ``make spare-check`` (flop masters)
   * - SP8
     - A tie net named as its tie cell. The sign-off's SPEF reader took the
       net's internal nodes for pins of the cell of that name, and left
       every spare tie net of the top without parasitics.
     - medium
     - A tie net takes its cell's name with ``_net`` added.
     - sign-off ``parasitics``
   * - SP9
     - Two spare flops of the tile on the leaf of the result gate, beside
       ``res_word``, left their next state undecided in the sign-off's
       equivalence check, which failed the tile. Their data input is tied
       and no output sees them with ``scan_en`` at 0, and the flops of the
       other 17 groups, on the pipeline gates' leaves, were decided.
     - high
     - The tile's spare flops take the clock of the nearest register of
       the two pipeline gates.
     - sign-off ``equiv``
   * - SP10
     - A repair after the tree moves registers and spares. At the top the
       layout tool's setup repair after the tree also moves cells along
       late paths and off sagging supply rails, held cells too: in the
       build of 7642af7 it moved 123 registers by over 3 um, up to 28 um,
       off the leaves that the tree had balanced, and two held spare flops
       by 13 and 15 um, and one register ended 22.54 um from a complete
       group (spare-reach-1).
     - medium
     - After the tree, setup repair sizes and buffers but moves no cell.
     - ``make spare-check`` (worst register distance);
       ``scripts/register_moves.py`` reports the moves between stages
