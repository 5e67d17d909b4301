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
  // Ranks
  // ------------------------------------------------------------------------

  // Every west muon has a lower index than every east muon, so the west
  // entry wins equal keys
  logic [LIST-1:0][LIST-1:0] east_wins;
  logic [LIST-1:0][4:0]      west_rank;
  logic [LIST-1:0][4:0]      east_rank;

  always_comb begin
    for (int west = 0; west < LIST; west++) begin
      for (int east = 0; east < LIST; east++) begin
        east_wins[west][east] = east_list[east][ENTRY_WIDTH-1 -: KEY_WIDTH] > west_list[west][ENTRY_WIDTH-1 -: KEY_WIDTH];
      end
    end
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

  // ------------------------------------------------------------------------
  // Best eight
  // ------------------------------------------------------------------------

  logic [LIST-1:0][ENTRY_WIDTH-1:0] merged;

  always_comb begin
    for (int place = 0; place < LIST; place++) begin
      merged[place] = '0;
      for (int entry = 0; entry < LIST; entry++) begin
        if (west_rank[entry] == 5'(place)) begin
          merged[place] = merged[place] | west_list[entry];
        end
        if (east_rank[entry] == 5'(place)) begin
          merged[place] = merged[place] | east_list[entry];
        end
      end
    end
  end

  logic best_clk;

  tkmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (mark_in),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_out <= 1'b0;
    end else begin
      mark_out <= mark_in;
    end
  end

endmodule
