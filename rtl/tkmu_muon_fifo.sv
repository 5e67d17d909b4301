// ---------------------------------------------------------------------------
// tkmu_muon_fifo.sv : muon word queue of one whole frame
// ---------------------------------------------------------------------------

module tkmu_muon_fifo
  import tkmu_pkg::*;
#(
  parameter int QUEUE_WIDTH = 50
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [QUEUE_WIDTH-1:0] push_entry,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [QUEUE_WIDTH-1:0] head_entry,

  // Frames whose first word is still queued
  output logic [1:0]             unstarted
);

  localparam int DEPTH = TILES * SLOTS;
  localparam int WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] write_pointer;
  logic [WIDTH-1:0] read_pointer;
  logic [WIDTH:0]   fill;
  logic             accepted;

  // A word that finds the queue full is lost. Frames of dropped events
  // leave at one word a cycle, so lane traffic cannot reach that point.
  assign accepted = push & ((fill != (WIDTH+1)'(DEPTH)) | pop);

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  logic push_first;
  logic pop_first;

  assign push_first = accepted & push_entry[QUEUE_WIDTH-2];
  assign pop_first  = pop & head_entry[QUEUE_WIDTH-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      unstarted     <= '0;
    end else begin
      unstarted <= unstarted + 2'(push_first) - 2'(pop_first);
      if (accepted) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (WIDTH+1)'(accepted) - (WIDTH+1)'(pop);
    end
  end

  // ------------------------------------------------------------------------
  // Words
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0][QUEUE_WIDTH-1:0] entry;

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic                   word_clk;
    logic [QUEUE_WIDTH-1:0] held;

    tkmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted & (write_pointer == WIDTH'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= push_entry;
    end

    assign entry[word] = held;
  end

  assign head_valid = fill != '0;
  assign head_entry = entry[read_pointer];

endmodule
