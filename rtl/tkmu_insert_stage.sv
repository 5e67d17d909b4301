// ---------------------------------------------------------------------------
// tkmu_insert_stage.sv : insertion of one tile's keys into the list
// ---------------------------------------------------------------------------

module tkmu_insert_stage
  import tkmu_pkg::*;
#(
  parameter int TILE        = 0,
  // The list holds lower muon indices than this tile (west chain)
  parameter bit LIST_BEFORE = 1'b1,
  parameter int ENTRY_WIDTH = 24,
  parameter int LIST        = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                mark_in,
  input  logic [LIST-1:0][ENTRY_WIDTH-1:0]    list_in,
  input  logic [SLOTS*RESULT_WIDTH-1:0]       res_word,

  output logic                                mark_out,
  output logic [LIST-1:0][ENTRY_WIDTH-1:0]    list_out
);

  localparam int INDEX_BITS = ENTRY_WIDTH - 1 - PT_WIDTH - QUALITY_WIDTH;
  localparam int KEY_WIDTH  = ENTRY_WIDTH - INDEX_BITS;

  // ------------------------------------------------------------------------
  // Keys of this tile
  // ------------------------------------------------------------------------

  logic [SLOTS-1:0][ENTRY_WIDTH-1:0] fresh;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fresh[slot] = {res_word[slot*RESULT_WIDTH + RESULT_PRESENT_BIT],
                     res_word[slot*RESULT_WIDTH + PT_LSB +: PT_WIDTH],
                     res_word[slot*RESULT_WIDTH + RESULT_QUALITY_LSB +: QUALITY_WIDTH],
                     INDEX_BITS'(TILE * SLOTS + slot)};
    end
  end

  // ------------------------------------------------------------------------
  // Ranks
  // ------------------------------------------------------------------------

  // Equal keys go to the lower muon index, which the chain direction and
  // the slot order decide without comparing indices.
  logic [LIST-1:0][SLOTS-1:0] fresh_wins;
  logic [SLOTS-1:0][SLOTS-1:0] fresh_over;
  logic [LIST-1:0][3:0]       list_rank;
  logic [SLOTS-1:0][3:0]      fresh_rank;

  always_comb begin
    for (int entry = 0; entry < LIST; entry++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (LIST_BEFORE) begin
          fresh_wins[entry][slot] = fresh[slot][ENTRY_WIDTH-1 -: KEY_WIDTH] > list_in[entry][ENTRY_WIDTH-1 -: KEY_WIDTH];
        end else begin
          fresh_wins[entry][slot] = fresh[slot][ENTRY_WIDTH-1 -: KEY_WIDTH] >= list_in[entry][ENTRY_WIDTH-1 -: KEY_WIDTH];
        end
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) begin
          fresh_over[slot][other] = fresh[other][ENTRY_WIDTH-1 -: KEY_WIDTH] >= fresh[slot][ENTRY_WIDTH-1 -: KEY_WIDTH];
        end else if (other > slot) begin
          fresh_over[slot][other] = fresh[other][ENTRY_WIDTH-1 -: KEY_WIDTH] > fresh[slot][ENTRY_WIDTH-1 -: KEY_WIDTH];
        end else begin
          fresh_over[slot][other] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < LIST; entry++) begin
      list_rank[entry] = 4'(entry);
      for (int slot = 0; slot < SLOTS; slot++) begin
        list_rank[entry] = list_rank[entry] + 4'(fresh_wins[entry][slot]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      fresh_rank[slot] = '0;
      for (int entry = 0; entry < LIST; entry++) begin
        fresh_rank[slot] = fresh_rank[slot] + 4'(!fresh_wins[entry][slot]);
      end
      for (int other = 0; other < SLOTS; other++) begin
        fresh_rank[slot] = fresh_rank[slot] + 4'(fresh_over[slot][other]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // New list
  // ------------------------------------------------------------------------

  logic [LIST-1:0][ENTRY_WIDTH-1:0] merged;

  always_comb begin
    for (int place = 0; place < LIST; place++) begin
      merged[place] = '0;
      for (int entry = 0; entry < LIST; entry++) begin
        if (list_rank[entry] == 4'(place)) begin
          merged[place] = merged[place] | list_in[entry];
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fresh_rank[slot] == 4'(place)) begin
          merged[place] = merged[place] | fresh[slot];
        end
      end
    end
  end

  logic list_clk;

  tkmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (mark_in),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_out <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_out <= 1'b0;
    end else begin
      mark_out <= mark_in;
    end
  end

endmodule
