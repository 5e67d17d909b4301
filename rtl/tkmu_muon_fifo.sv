// ---------------------------------------------------------------------------
// tkmu_muon_fifo.sv : muon word queue with drop by tag
// ---------------------------------------------------------------------------

module tkmu_muon_fifo
  import tkmu_pkg::*;
#(
  parameter int QUEUE_WIDTH = 51
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      push,
  input  logic [QUEUE_WIDTH-1:0]    push_entry,

  // Events dropped in the previous cycle, one channel per bank
  input  logic [1:0]                drop,
  input  logic [1:0][TAG_WIDTH-1:0] drop_tag,

  // Muon frame abandoned in the previous cycle
  input  logic                      abandon,
  input  logic [TAG_WIDTH-1:0]      abandon_tag,

  input  logic                      pop,
  output logic                      head_valid,
  output logic                      head_dead,
  output logic [QUEUE_WIDTH-1:0]    head_entry
);

  // One whole frame waits here while the next registers belong to the
  // previous event. Two more words cover a new frame that arrives while a
  // drop frees the next registers and before the loader's first pop. The
  // head register counts as one of the words.
  localparam int DEPTH  = TILES * SLOTS + 2 - 1;
  localparam int WIDTH  = $clog2(DEPTH);
  localparam int TAG_AT = ETA_LSB + ETA_WIDTH + QUALITY_WIDTH;

  function automatic logic killed(input logic [TAG_WIDTH-1:0] tag, input logic [1:0] drops,
                                  input logic [1:0][TAG_WIDTH-1:0] tags);
    return (drops[0] && tag == tags[0]) || (drops[1] && tag == tags[1]);
  endfunction

  // An abandon kills the words already queued but never the word pushed in
  // its cycle. That word is the first beat of the new frame, which is live
  // even when it carries the abandoned frame's tag.
  function automatic logic stale(input logic [TAG_WIDTH-1:0] tag, input logic [1:0] drops,
                                 input logic [1:0][TAG_WIDTH-1:0] tags, input logic cut,
                                 input logic [TAG_WIDTH-1:0] cut_tag);
    return killed(tag, drops, tags) || (cut && tag == cut_tag);
  endfunction

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  logic [WIDTH-1:0] write_pointer;
  logic [WIDTH-1:0] read_pointer;
  logic [WIDTH:0]   fill;
  logic             full;
  logic             accepted;
  logic             refill;
  logic             move;
  logic             bypass;

  // The clock gate enables look at registers and the push alone, never at
  // the loader's pop. A word that finds the array full is lost.
  assign full     = fill == (WIDTH+1)'(DEPTH);
  assign bypass   = push & ~head_valid & (fill == '0);
  assign accepted = push & ~full & ~bypass;
  assign refill   = ~head_valid | pop;
  assign move     = refill & (fill != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer == WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (move) begin
        read_pointer <= read_pointer == WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + (WIDTH+1)'(accepted) - (WIDTH+1)'(move);
    end
  end

  // Lane traffic, legal or not, cannot fill the queue past its depth
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
    end
  end

  // ------------------------------------------------------------------------
  // Words and their dead bits
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0][QUEUE_WIDTH-1:0] entry;
  logic [DEPTH-1:0]                  dead;

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic                   word_clk;
    logic                   write;
    logic [QUEUE_WIDTH-1:0] held;
    logic                   held_dead;
    logic                   doomed;

    assign write = accepted & (write_pointer == WIDTH'(word));

    tkmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= push_entry;
    end

    // The head reads the dead bit with this cycle's kills, so that the tag
    // compare lies before the read multiplexer. A word that arrives in the
    // cycle after its event's drop dies at once.
    assign doomed = held_dead | stale(held[TAG_AT +: TAG_WIDTH], drop, drop_tag, abandon, abandon_tag);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_dead <= 1'b0;
      end else if (write) begin
        held_dead <= killed(push_entry[TAG_AT +: TAG_WIDTH], drop, drop_tag);
      end else begin
        held_dead <= doomed;
      end
    end

    assign entry[word] = held;
    assign dead[word]  = doomed;
  end

  // ------------------------------------------------------------------------
  // Head register
  // ------------------------------------------------------------------------

  // The loader decides from a register. The head takes the oldest word of
  // the array, or a pushed word directly when the queue is empty.
  logic [QUEUE_WIDTH-1:0] next_entry;
  logic                   next_dead;
  logic                   held_dead;

  always_comb begin
    if (fill != '0) begin
      next_entry = entry[read_pointer];
      next_dead  = dead[read_pointer];
    end else begin
      next_entry = push_entry;
      next_dead  = killed(push_entry[TAG_AT +: TAG_WIDTH], drop, drop_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      held_dead  <= 1'b0;
    end else if (refill) begin
      head_valid <= (fill != '0) | bypass;
      held_dead  <= next_dead;
    end else if (stale(head_entry[TAG_AT +: TAG_WIDTH], drop, drop_tag, abandon, abandon_tag)) begin
      held_dead  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_entry <= next_entry;
    end
  end

  assign head_dead = held_dead | stale(head_entry[TAG_AT +: TAG_WIDTH], drop, drop_tag, abandon, abandon_tag);

endmodule
