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

  input  logic                      pop,
  output logic                      head_valid,
  output logic                      head_dead,
  output logic [QUEUE_WIDTH-1:0]    head_entry
);

  // One whole frame waits here while the next registers belong to the
  // previous event. Two more words cover a new frame that arrives while a
  // drop frees the next registers and before the loader's first pop.
  localparam int DEPTH  = TILES * SLOTS + 2;
  localparam int WIDTH  = $clog2(DEPTH);
  localparam int TAG_AT = ETA_LSB + ETA_WIDTH + QUALITY_WIDTH;

  logic [WIDTH-1:0] write_pointer;
  logic [WIDTH-1:0] read_pointer;
  logic [WIDTH:0]   fill;
  logic             full;
  logic             accepted;

  // A full queue refuses a word even in a cycle with a pop, which keeps the
  // loader's decision off the clock gate enables
  assign full     = fill == (WIDTH+1)'(DEPTH);
  assign accepted = push & ~full;

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer == WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + (WIDTH+1)'(accepted) - (WIDTH+1)'(pop);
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

  function automatic logic killed(input logic [TAG_WIDTH-1:0] tag, input logic [1:0] drops,
                                  input logic [1:0][TAG_WIDTH-1:0] tags);
    return (drops[0] && tag == tags[0]) || (drops[1] && tag == tags[1]);
  endfunction

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic                   word_clk;
    logic                   write;
    logic [QUEUE_WIDTH-1:0] held;
    logic                   held_dead;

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

    // A word that arrives in the cycle after its event's drop dies at once
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_dead <= 1'b0;
      end else if (write) begin
        held_dead <= killed(push_entry[TAG_AT +: TAG_WIDTH], drop, drop_tag);
      end else if (killed(held[TAG_AT +: TAG_WIDTH], drop, drop_tag)) begin
        held_dead <= 1'b1;
      end
    end

    assign entry[word] = held;
    assign dead[word]  = held_dead;
  end

  assign head_valid = fill != '0;
  assign head_entry = entry[read_pointer];
  assign head_dead  = dead[read_pointer] | killed(head_entry[TAG_AT +: TAG_WIDTH], drop, drop_tag);

endmodule
