// ---------------------------------------------------------------------------
// tkmu_collect.sv : event collection over two banks
// ---------------------------------------------------------------------------

module tkmu_collect
  import tkmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Lanes 0 to 7 are the sectors, lane 8 the muon lane
  input  logic [8:0]                          event_close,
  input  logic [8:0][6:0]                     close_count,
  input  logic [8:0]                          event_start,
  input  logic [8:0]                          event_end,
  input  logic [8:0][TAG_WIDTH-1:0]           event_tag,
  input  logic [8:0][6:0]                     event_count,
  output logic [8:0]                          write_ok,

  // Muon frames queued ahead of the next registers
  input  logic [1:0]                          fifo_unstarted,
  input  logic                                owner_valid,

  input  logic [1:0]                          replay_start,
  input  logic [1:0]                          replay_free,

  output logic [1:0]                          bank_ready,
  output logic [1:0]                          bank_live,
  output logic [1:0][TAG_WIDTH-1:0]           bank_tag,
  output logic [1:0][7:0][6:0]                sector_count,
  output logic [1:0][5:0]                     muon_count,
  output logic [1:0]                          bank_dropped,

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
  logic [1:0][LANES_IN-1:0][6:0] count;
  logic [1:0]                    tracks_seen;
  logic [1:0][3:0]               wait_count;
  logic [LANES_IN-1:0]           active;
  logic [LANES_IN-1:0]           active_bank;
  logic                          muon_granted;

  // ------------------------------------------------------------------------
  // Tag order
  // ------------------------------------------------------------------------

  // Tag a is newer than tag b when (a - b) mod 16 lies in 1 to 8
  function automatic logic newer(input logic [TAG_WIDTH-1:0] a, input logic [TAG_WIDTH-1:0] b);
    logic [TAG_WIDTH-1:0] distance;
    distance = a - b;
    return (distance != '0) && (distance <= 4'd8);
  endfunction

  logic [LANES_IN-1:0][LANES_IN-1:0] lane_newer;
  logic [1:0][LANES_IN-1:0]          above_bank;
  logic [1:0][LANES_IN-1:0]          below_bank;

  always_comb begin
    for (int lane = 0; lane < LANES_IN; lane++) begin
      for (int other = 0; other < LANES_IN; other++) begin
        lane_newer[lane][other] = newer(event_tag[lane], event_tag[other]);
      end
      for (int bank = 0; bank < 2; bank++) begin
        above_bank[bank][lane] = newer(event_tag[lane], bank_tag[bank]);
        below_bank[bank][lane] = newer(bank_tag[bank], event_tag[lane]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame starts per bank
  // ------------------------------------------------------------------------

  // Starts of one cycle act as if taken in lane order. A frame older than
  // the tag in force is stale, a newer one restarts the bank, and a frame
  // whose event a later lane replaces is lost with that event.
  logic [1:0]                   free;
  logic [1:0]                   collecting;
  logic [1:0]                   closed;
  logic [1:0][LANES_IN-1:0]     request;
  logic [1:0][LANES_IN-1:0]     stale;
  logic [1:0][LANES_IN-1:0]     opener;
  logic [1:0][LANES_IN-1:0]     repeat_frame;
  logic [1:0][LANES_IN-1:0]     taken;
  logic [1:0][LANES_IN-1:0]     final_tag;
  logic [1:0][TAG_WIDTH-1:0]    winner_tag;
  logic [1:0]                   restart;
  logic [1:0][LANES_IN-1:0]     grant;
  logic [1:0][LANES_IN-1:0]     replaced;
  logic [1:0]                   blocked;
  logic                         muon_waiting;
  logic [LANES_IN-1:0]          close_ok;

  // A muon frame must wait when the queue already holds a frame that the
  // free next registers cannot take
  logic [2:0] unstarted;

  assign unstarted    = 3'(fifo_unstarted) + 3'(muon_granted);
  assign muon_waiting = (unstarted >= 3'd2) | ((unstarted == 3'd1) & owner_valid);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      free[bank]       = state[bank] == FREE;
      collecting[bank] = state[bank] == COLLECT;
      closed[bank]     = state[bank] == READY || state[bank] == REPLAY;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        request[bank][lane] = event_start[lane] & (event_tag[lane][0] == bank[0]) & ~closed[bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic earlier_opener;
      earlier_opener = 1'b0;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        stale[bank][lane] = request[bank][lane] & collecting[bank] & below_bank[bank][lane];
        for (int other = 0; other < lane; other++) begin
          if (request[bank][other] && lane_newer[other][lane]) begin
            stale[bank][lane] = request[bank][lane];
          end
        end
        repeat_frame[bank][lane] = request[bank][lane] & collecting[bank] & ~earlier_opener &
                                   (event_tag[lane] == bank_tag[bank]) &
                                   (done[bank][lane] | (event_close[lane] & active[lane] & (active_bank[lane] == bank[0])));
        opener[bank][lane]       = request[bank][lane] & ~stale[bank][lane] & (free[bank] | above_bank[bank][lane]);
        earlier_opener           = earlier_opener | opener[bank][lane];
      end
      blocked[bank] = request[bank][MUON] & ~stale[bank][MUON] & ~repeat_frame[bank][MUON] & muon_waiting;
      for (int lane = 0; lane < LANES_IN; lane++) begin
        taken[bank][lane] = request[bank][lane] & ~stale[bank][lane] & ~repeat_frame[bank][lane] &
                            ~(lane == MUON && blocked[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      winner_tag[bank] = bank_tag[bank];
      for (int lane = 0; lane < LANES_IN; lane++) begin
        final_tag[bank][lane] = taken[bank][lane];
        for (int other = lane + 1; other < LANES_IN; other++) begin
          if (taken[bank][other] && lane_newer[other][lane]) begin
            final_tag[bank][lane] = 1'b0;
          end
        end
        if (final_tag[bank][lane]) begin
          winner_tag[bank] = event_tag[lane];
        end
      end
      restart[bank] = |(opener[bank] & taken[bank]);
      for (int lane = 0; lane < LANES_IN; lane++) begin
        grant[bank][lane]    = taken[bank][lane] & (event_tag[lane] == winner_tag[bank]);
        replaced[bank][lane] = taken[bank][lane] & (event_tag[lane] != winner_tag[bank]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame ends and completion
  // ------------------------------------------------------------------------

  logic [LANES_IN-1:0]          live_beat;
  logic [1:0][LANES_IN-1:0]     end_ok;
  logic [1:0][LANES_IN-1:0]     closed_ok;
  logic [1:0][LANES_IN-1:0]     done_next;
  logic [1:0]                   complete;
  logic [1:0]                   overtaken;

  always_comb begin
    for (int lane = 0; lane < LANES_IN; lane++) begin
      close_ok[lane]  = event_close[lane] & active[lane] & ~restart[active_bank[lane]];
      live_beat[lane] = event_start[lane] ? grant[event_tag[lane][0]][lane] : active[lane] & ~restart[active_bank[lane]];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < LANES_IN; lane++) begin
        end_ok[bank][lane]    = event_end[lane] & live_beat[lane] &
                                (event_start[lane] ? event_tag[lane][0] == bank[0] : active_bank[lane] == bank[0]);
        closed_ok[bank][lane] = close_ok[lane] & (active_bank[lane] == bank[0]);
        done_next[bank][lane] = (done[bank][lane] & ~restart[bank]) | end_ok[bank][lane] | closed_ok[bank][lane];
      end
      complete[bank] = (collecting[bank] | restart[bank]) & (&done_next[bank]);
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
  // Bank registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= {FREE, FREE};
      done        <= '0;
      tracks_seen <= '0;
      wait_count  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (overtaken[bank] || replay_free[bank]) begin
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
          end
          done[bank]        <= done_next[bank];
          tracks_seen[bank] <= &done_next[bank][MUON-1:0];
        end

        if (!tracks_seen[bank] || done[bank][MUON]) begin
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
      for (int lane = 0; lane < LANES_IN; lane++) begin
        if (end_ok[bank][lane]) begin
          count[bank][lane] <= event_count[lane];
        end else if (closed_ok[bank][lane]) begin
          count[bank][lane] <= close_count[lane];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lane frames
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= '0;
      write_ok     <= '0;
      muon_granted <= 1'b0;
    end else begin
      muon_granted <= event_start[MUON] & live_beat[MUON];
      for (int lane = 0; lane < LANES_IN; lane++) begin
        write_ok[lane] <= live_beat[lane];
        if (event_start[lane]) begin
          active[lane] <= live_beat[lane] & ~event_end[lane] & ~overtaken[event_tag[lane][0]];
        end else if (event_end[lane] || restart[active_bank[lane]] || overtaken[active_bank[lane]]) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_dropped  <= '0;
      error_dropped <= 1'b0;
      error_early   <= 1'b0;
      error_late    <= 1'b0;
      error_frame   <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_dropped[bank] <= overtaken[bank] | (restart[bank] & collecting[bank]);
      end
      error_dropped <= |(overtaken | (restart & collecting)) | (|replaced);
      error_early   <= |early | (|stale) | (|blocked);
      error_late    <= |({end_ok[1][MUON], end_ok[0][MUON]} & tracks_seen & {wait_count[1] >= 4'd8, wait_count[0] >= 4'd8});
      error_frame   <= |repeat_frame;
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_ready[bank] = state[bank] == READY;
      bank_live[bank]  = state[bank] != FREE;
      muon_count[bank] = count[bank][MUON][5:0];
      for (int sector = 0; sector < 8; sector++) begin
        sector_count[bank][sector] = count[bank][sector];
      end
    end
  end

endmodule
