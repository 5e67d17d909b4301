// ---------------------------------------------------------------------------
// tkmu_merge.sv : final merge of the west and east lists
// ---------------------------------------------------------------------------

module tkmu_merge
  import tkmu_pkg::*;
#(
  parameter int ENTRY_WIDTH = 24,
  parameter int LIST        = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             mark_in,
  input  logic [LIST-1:0][ENTRY_WIDTH-1:0] west_list,
  input  logic [LIST-1:0][ENTRY_WIDTH-1:0] east_list,

  output logic                             mark_out,
  output logic [LIST-1:0][ENTRY_WIDTH-1:0] best
);

  localparam int INDEX_BITS = ENTRY_WIDTH - 1 - PT_WIDTH - QUALITY_WIDTH;
  localparam int KEY_WIDTH  = ENTRY_WIDTH - INDEX_BITS;

  // ------------------------------------------------------------------------
  // Comparisons
  // ------------------------------------------------------------------------

  // Every west muon has a lower index than every east muon, so the west
  // entry wins equal keys. The comparisons take a cycle of their own.
  logic [LIST-1:0][LIST-1:0]        east_wins;
  logic [LIST-1:0][ENTRY_WIDTH-1:0] west_held;
  logic [LIST-1:0][ENTRY_WIDTH-1:0] east_held;
  logic                             held_mark;
  logic                             compare_clk;

  tkmu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (mark_in),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int west = 0; west < LIST; west++) begin
      for (int east = 0; east < LIST; east++) begin
        east_wins[west][east] <= east_list[east][ENTRY_WIDTH-1 -: KEY_WIDTH] > west_list[west][ENTRY_WIDTH-1 -: KEY_WIDTH];
      end
    end
    west_held <= west_list;
    east_held <= east_list;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_mark <= 1'b0;
      mark_out  <= 1'b0;
    end else begin
      held_mark <= mark_in;
      mark_out  <= held_mark;
    end
  end

  // ------------------------------------------------------------------------
  // Best eight
  // ------------------------------------------------------------------------

  // West entry i lands after i west entries and the east entries that beat
  // it, and east entry j after j east entries and the west entries that
  // beat or equal it
  logic [LIST-1:0][4:0]             west_rank;
  logic [LIST-1:0][4:0]             east_rank;
  logic [LIST-1:0][ENTRY_WIDTH-1:0] merged;

  always_comb begin
    for (int entry = 0; entry < LIST; entry++) begin
      west_rank[entry] = 5'(entry);
      east_rank[entry] = 5'(entry);
    end
    for (int west = 0; west < LIST; west++) begin
      for (int east = 0; east < LIST; east++) begin
        west_rank[west] = west_rank[west] + 5'(east_wins[west][east]);
        east_rank[east] = east_rank[east] + 5'(!east_wins[west][east]);
      end
    end
  end

  always_comb begin
    for (int place = 0; place < LIST; place++) begin
      merged[place] = '0;
      for (int entry = 0; entry < LIST; entry++) begin
        if (west_rank[entry] == 5'(place)) begin
          merged[place] = merged[place] | west_held[entry];
        end
        if (east_rank[entry] == 5'(place)) begin
          merged[place] = merged[place] | east_held[entry];
        end
      end
    end
  end

  logic best_clk;

  tkmu_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (held_mark),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best <= merged;
  end

endmodule
