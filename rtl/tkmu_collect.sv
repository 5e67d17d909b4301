// ---------------------------------------------------------------------------
// tkmu_collect.sv : event collection over two banks
// ---------------------------------------------------------------------------

module tkmu_collect
  import tkmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Lanes 0 to 7 are the sectors, lane 8 the muon lane
  input  logic [8:0]                          event_start,
  input  logic [8:0]                          event_end,
  input  logic [8:0][TAG_WIDTH-1:0]           event_tag,
  input  logic [8:0][6:0]                     event_count,
  output logic [8:0]                          write_ok,

  input  logic [1:0]                          replay_start,
  input  logic [1:0]                          replay_free,

  // Owner of the next muon registers
  input  logic                                owner_valid,
  input  logic [TAG_WIDTH-1:0]                owner_tag,

  output logic [1:0]                          bank_ready,
  output logic [1:0][TAG_WIDTH-1:0]           bank_tag,
  output logic [1:0][7:0][6:0]                sector_count,

  // Tags dropped or abandoned in the previous cycle, and the banks whose
  // event was overtaken at its end
  output logic [2**TAG_WIDTH-1:0]             drop_mask,
  output logic [1:0]                          overtake,

  // Tags that a bank collects, holds ready or replays
  output logic [2**TAG_WIDTH-1:0]             open_tags,

  output logic                                error_dropped,
  output logic                                error_early,
  output logic                                error_late,
  output logic                                error_frame
);

  localparam int LANES_IN = 9;
  localparam int MUON     = 8;

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] REPLAY  = 2'd3;

  logic [1:0][1:0]               state;
  logic [1:0][LANES_IN-1:0]      done;
  logic [1:0][MUON-1:0][6:0]     count;
  logic [1:0]                    tracks_seen;
  logic [1:0][3:0]               wait_count;
  logic [LANES_IN-1:0]           active;
  logic [LANES_IN-1:0]           active_bank;
  logic [1:0]                    dropping;

  // ------------------------------------------------------------------------
  // Frame starts per bank
  // ------------------------------------------------------------------------

  // Starts of one cycle act as if taken in lane order. Every tag other
  // than the one in force restarts the bank, so the highest lane sets the
  // final tag, and only frames after the last change of tag survive.
  logic [1:0]                   free;
  logic [1:0]                   collecting;
  logic [1:0]                   closed;
  logic [1:0][LANES_IN-1:0]     request;
  logic [1:0][TAG_WIDTH-1:0]    winner_tag;
  logic [1:0][LANES_IN-1:0]     other_tag;
  logic [1:0][LANES_IN-1:0]     repeat_frame;
  logic [1:0][LANES_IN-1:0]     grant;
  logic [1:0][LANES_IN-1:0]     lost;
  logic [1:0]                   restart;

  // An event overtaken in one cycle is dropped in the next, in which its
  // bank acts as FREE with its done bits clear
  logic [1:0][LANES_IN-1:0] done_live;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      done_live[bank]  = dropping[bank] ? '0 : done[bank];
      free[bank]       = state[bank] == FREE || dropping[bank];
      collecting[bank] = state[bank] == COLLECT && !dropping[bank];
      closed[bank]     = state[bank] == READY || state[bank] == REPLAY;
      winner_tag[bank] = bank_tag[bank];
      for (int lane = 0; lane < LANES_IN; lane++) begin
        request[bank][lane] = event_start[lane] & (event_tag[lane][0] == bank[0]) & ~closed[bank];
        if (request[bank][lane]) begin
          winner_tag[bank] = event_tag[lane];
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic changed_before;
      changed_before = 1'b0;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        other_tag[bank][lane]    = request[bank][lane] & (event_tag[lane] != bank_tag[bank]);
        repeat_frame[bank][lane] = request[bank][lane] & collecting[bank] & ~changed_before &
                                   ~other_tag[bank][lane] & done_live[bank][lane];
        changed_before           = changed_before | other_tag[bank][lane];
      end
      restart[bank] = (free[bank] & (|request[bank])) | (collecting[bank] & (|other_tag[bank]));
      for (int lane = 0; lane < LANES_IN; lane++) begin
        logic changed_after;
        changed_after = 1'b0;
        for (int later = lane + 1; later < LANES_IN; later++) begin
          if (request[bank][later] && event_tag[later] != event_tag[lane]) begin
            changed_after = 1'b1;
          end
        end
        grant[bank][lane] = request[bank][lane] & ~repeat_frame[bank][lane] & ~changed_after;
        lost[bank][lane]  = request[bank][lane] & ~repeat_frame[bank][lane] & changed_after;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame ends and completion
  // ------------------------------------------------------------------------

  logic [LANES_IN-1:0]          continuing;
  logic [LANES_IN-1:0]          live_beat;
  logic [1:0][LANES_IN-1:0]     end_ok;
  logic [1:0][LANES_IN-1:0]     done_kept;
  logic [1:0][LANES_IN-1:0]     done_new;
  logic [1:0][LANES_IN-1:0]     done_next;
  logic [1:0]                   complete;
  logic [1:0]                   overtaken;

  // Frames open before this cycle and frames that start in it are kept
  // apart, so that completion does not wait for the restart decision
  always_comb begin
    for (int lane = 0; lane < LANES_IN; lane++) begin
      continuing[lane] = ~event_start[lane] & active[lane] & ~dropping[active_bank[lane]];
      live_beat[lane]  = event_start[lane] ? grant[event_tag[lane][0]][lane] : continuing[lane] & ~restart[active_bank[lane]];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < LANES_IN; lane++) begin
        done_kept[bank][lane] = done_live[bank][lane] | (event_end[lane] & continuing[lane] & (active_bank[lane] == bank[0]));
        done_new[bank][lane]  = event_end[lane] & event_start[lane] & grant[bank][lane];
        end_ok[bank][lane]    = done_new[bank][lane] | (~restart[bank] & event_end[lane] & continuing[lane] & (active_bank[lane] == bank[0]));
        done_next[bank][lane] = restart[bank] ? done_new[bank][lane] : done_kept[bank][lane] | done_new[bank][lane];
      end
      complete[bank] = restart[bank] ? &done_new[bank] : collecting[bank] & (&(done_kept[bank] | done_new[bank]));
    end
  end

  // An event left collecting while a newer one completes on the other bank
  // has lost a frame, so it is dropped
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [TAG_WIDTH-1:0] distance;
      distance        = (restart[1 - bank] ? winner_tag[1 - bank] : bank_tag[1 - bank]) -
                        (restart[bank] ? winner_tag[bank] : bank_tag[bank]);
      overtaken[bank] = (collecting[bank] | restart[bank]) & ~complete[bank] & complete[1 - bank] &
                        (distance >= 4'd1) & (distance <= 4'd7);
    end
  end

  // ------------------------------------------------------------------------
  // Ready events behind a newer owner
  // ------------------------------------------------------------------------

  // A ready event whose tag is older than the owner of next can never
  // replay, because its muons wait behind the owner's frame, and it keeps
  // the owner from replaying. It is dropped without ld_clr.
  logic [1:0] stale;
  logic [1:0] dropped;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [TAG_WIDTH-1:0] distance;
      distance      = owner_tag - bank_tag[bank];
      stale[bank]   = state[bank] == READY & owner_valid & (distance >= 4'd1) & (distance <= 4'd7);
      dropped[bank] = overtaken[bank] | (restart[bank] & collecting[bank]) | stale[bank];
    end
  end

  // ------------------------------------------------------------------------
  // Bank registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= {FREE, FREE};
      dropping    <= '0;
      done        <= '0;
      tracks_seen <= '0;
      wait_count  <= '0;
    end else begin
      dropping <= overtaken;
      for (int bank = 0; bank < 2; bank++) begin
        if (replay_free[bank] || stale[bank]) begin
          state[bank]       <= FREE;
          done[bank]        <= '0;
          tracks_seen[bank] <= 1'b0;
        end else if (replay_start[bank]) begin
          state[bank] <= REPLAY;
        end else begin
          if (complete[bank]) begin
            state[bank] <= READY;
          end else if (restart[bank]) begin
            state[bank] <= COLLECT;
          end else if (dropping[bank]) begin
            state[bank] <= FREE;
          end
          done[bank]        <= done_next[bank];
          tracks_seen[bank] <= &done_next[bank][MUON-1:0];
        end

        if (!tracks_seen[bank] || done[bank][MUON] || restart[bank]) begin
          wait_count[bank] <= '0;
        end else if (wait_count[bank] != '1) begin
          wait_count[bank] <= wait_count[bank] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (restart[bank]) begin
        bank_tag[bank] <= winner_tag[bank];
      end
      for (int sector = 0; sector < MUON; sector++) begin
        if (end_ok[bank][sector]) begin
          count[bank][sector] <= event_count[sector];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lane frames
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= '0;
      write_ok <= '0;
    end else begin
      for (int lane = 0; lane < LANES_IN; lane++) begin
        write_ok[lane] <= live_beat[lane];
        if (event_start[lane]) begin
          active[lane] <= live_beat[lane] & ~event_end[lane];
        end else if (!live_beat[lane] || event_end[lane]) begin
          active[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES_IN; lane++) begin
      if (event_start[lane]) begin
        active_bank[lane] <= event_tag[lane][0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  logic [1:0] early;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      early[bank] = 1'b0;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        if (event_start[lane] && event_tag[lane][0] == bank[0] && closed[bank]) begin
          early[bank] = 1'b1;
        end
      end
    end
  end

  // The track count and the wait belong to the event held when the cycle
  // began, so a muon frame that ends in the cycle of a restart is never late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_dropped <= 1'b0;
      error_early   <= 1'b0;
      error_late    <= 1'b0;
      error_frame   <= 1'b0;
    end else begin
      error_dropped <= |dropped | (|lost);
      error_early   <= |early;
      error_late    <= |({end_ok[1][MUON], end_ok[0][MUON]} & ~restart & tracks_seen & {wait_count[1] >= 4'd8, wait_count[0] >= 4'd8});
      error_frame   <= |repeat_frame;
    end
  end

  // ------------------------------------------------------------------------
  // Drop mask
  // ------------------------------------------------------------------------

  // Starts of one cycle can drop the tag in force and then the tag that
  // replaced it, when the new event is overtaken at the end of the cycle,
  // so every dropped tag gets its own bit. Tags opened and dropped again
  // within the cycle are left out, because they have no FIFO word yet and
  // cannot own next.
  //
  // A first beat on the muon lane while its frame is open abandons that
  // frame. Its words are killed and next is cleared if it owns them,
  // because a resent frame of the same tag would otherwise complete with
  // the cut frame's muons. The bank keeps collecting.
  logic                         abandon;
  logic [TAG_WIDTH-1:0]         abandon_tag;
  logic [2**TAG_WIDTH-1:0]      drop_decided;
  logic [2**TAG_WIDTH-1:0]      held_drop;

  assign abandon     = event_start[MUON] & active[MUON] & ~dropping[active_bank[MUON]];
  assign abandon_tag = bank_tag[active_bank[MUON]];

  always_comb begin
    for (int tag = 0; tag < 2**TAG_WIDTH; tag++) begin
      logic bank;
      bank              = tag[0];
      drop_decided[tag] = (((restart[bank] & collecting[bank]) | stale[bank]) & (bank_tag[bank] == TAG_WIDTH'(tag))) |
                          (abandon & (abandon_tag == TAG_WIDTH'(tag)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_drop <= '0;
    end else begin
      held_drop <= drop_decided;
    end
  end

  // The overtake is added after the register, from dropping and the bank's
  // new tag, to keep the completion logic off the mask's input
  always_comb begin
    for (int tag = 0; tag < 2**TAG_WIDTH; tag++) begin
      logic bank;
      bank           = tag[0];
      drop_mask[tag] = held_drop[tag] | (dropping[bank] & (bank_tag[bank] == TAG_WIDTH'(tag)));
    end
  end

  assign overtake = dropping;

  // ------------------------------------------------------------------------
  // Drop checks
  // ------------------------------------------------------------------------

  // A stale drop needs a READY bank and never clears next. The checks wait
  // for a known high reset, because the reset pipe holds X until it has
  // filled.
  for (genvar bank = 0; bank < 2; bank++) begin : g_drop_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !(dropped[bank] && state[bank] == REPLAY));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     stale[bank] |-> !(overtaken[bank] || restart[bank]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     stale[bank] |=> drop_mask[$past(bank_tag[bank])] && !(owner_valid && owner_tag == $past(bank_tag[bank])));
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_ready[bank]   = state[bank] == READY;
      sector_count[bank] = count[bank];
    end
    for (int tag = 0; tag < 2**TAG_WIDTH; tag++) begin
      logic bank;
      bank           = tag[0];
      open_tags[tag] = (collecting[bank] | closed[bank]) & (bank_tag[bank] == TAG_WIDTH'(tag));
    end
  end

endmodule
