// ---------------------------------------------------------------------------
// tkmu_insert_stage.sv : insertion of one tile's keys into the list
// ---------------------------------------------------------------------------

module tkmu_insert_stage
  import tkmu_pkg::*;
#(
  parameter int TILE        = 0,
  // The list holds lower muon indices than this tile (west chain)
  parameter bit LIST_BEFORE = 1'b1,
  // First stage of a chain, which starts from an empty list
  parameter bit CHAIN_END   = 1'b0,
  // Stage before the merge, which has no next stage to prepare
  parameter bit CHAIN_LAST  = 1'b0,
  parameter int ENTRY_WIDTH = 24,
  parameter int LIST        = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // The chain end takes no list and the last stage prepares no next stage
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                mark_in,
  input  logic [LIST-1:0][ENTRY_WIDTH-1:0]    list_in,
  // Which list entries each of this tile's keys beats
  input  logic [SLOTS-1:0][LIST-1:0]          wins_in,

  input  logic [SLOTS*RESULT_WIDTH-1:0]       res_word,
  input  logic                                res_done,
  output logic [SLOTS-1:0][ENTRY_WIDTH-1:0]   keys,
  // Keys of the next stage along the chain
  input  logic [SLOTS-1:0][ENTRY_WIDTH-1:0]   next_keys,
  // verilator lint_on UNUSEDSIGNAL

  output logic                                mark_out,
  output logic [LIST-1:0][ENTRY_WIDTH-1:0]    list_out,
  output logic [SLOTS-1:0][LIST-1:0]          wins_out
);

  localparam int INDEX_BITS = ENTRY_WIDTH - 1 - PT_WIDTH - QUALITY_WIDTH;
  localparam int KEY_WIDTH  = ENTRY_WIDTH - INDEX_BITS;

  // Key a goes ahead of key b. Equal keys go to the lower muon index, which
  // the chain direction and the slot order decide without comparing
  // indices. The compare is written as a tree that merges bit pairs,
  // because synthesis builds a plain magnitude compare as a ripple chain
  // that misses the clock in the next-stage comparisons.
  function automatic logic ahead(input logic [KEY_WIDTH-1:0] a, input logic [KEY_WIDTH-1:0] b, input bit ties);
    logic [KEY_WIDTH-1:0] greater;
    logic [KEY_WIDTH-1:0] equal;
    int                   count;

    greater = a & ~b;
    equal   = ~(a ^ b);
    count   = KEY_WIDTH;
    for (int level = 0; level < $clog2(KEY_WIDTH); level++) begin
      for (int pair = 0; pair < (KEY_WIDTH + 1) / 2; pair++) begin
        if (2 * pair + 1 < count) begin
          greater[pair] = greater[2 * pair + 1] | (equal[2 * pair + 1] & greater[2 * pair]);
          equal[pair]   = equal[2 * pair + 1] & equal[2 * pair];
        end else if (2 * pair < count) begin
          greater[pair] = greater[2 * pair];
          equal[pair]   = equal[2 * pair];
        end
      end
      count = (count + 1) / 2;
    end
    return greater[0] | (ties & equal[0]);
  endfunction

  // ------------------------------------------------------------------------
  // Keys of this tile, best first
  // ------------------------------------------------------------------------

  logic [SLOTS-1:0][ENTRY_WIDTH-1:0] fresh;
  logic [SLOTS-1:0][ENTRY_WIDTH-1:0] ordered;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fresh[slot] = {res_word[slot*RESULT_WIDTH + RESULT_PRESENT_BIT],
                     res_word[slot*RESULT_WIDTH + PT_LSB +: PT_WIDTH],
                     res_word[slot*RESULT_WIDTH + RESULT_QUALITY_LSB +: QUALITY_WIDTH],
                     INDEX_BITS'(TILE * SLOTS + slot)};
    end
  end

  always_comb begin
    ordered = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [$clog2(SLOTS+1)-1:0] place;
      place = '0;
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && ahead(fresh[other][ENTRY_WIDTH-1 -: KEY_WIDTH], fresh[slot][ENTRY_WIDTH-1 -: KEY_WIDTH], other < slot)) begin
          place = place + 1'b1;
        end
      end
      ordered[place] = fresh[slot];
    end
  end

  // The result words hold for a whole event, so the sorted keys are taken
  // once on res_done and the chain starts a cycle later
  logic keys_clk;

  tkmu_clock_gate u_keys_gate (
    .clk         (clk),
    .enable      (res_done),
    .test_enable (scan_en),
    .gated_clk   (keys_clk)
  );

  always_ff @(posedge keys_clk) begin
    keys <= ordered;
  end

  // ------------------------------------------------------------------------
  // Chain start
  // ------------------------------------------------------------------------

  logic                             mark;
  logic [LIST-1:0][ENTRY_WIDTH-1:0] list;
  logic [SLOTS-1:0][LIST-1:0]       wins;

  if (CHAIN_END) begin : g_end
    logic start;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start <= 1'b0;
      end else begin
        start <= mark_in;
      end
    end

    assign mark = start;
    assign list = '0;
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        wins[slot] = {LIST{ahead(keys[slot][ENTRY_WIDTH-1 -: KEY_WIDTH], '0, !LIST_BEFORE)}};
      end
    end
  end else begin : g_link
    assign mark = mark_in;
    assign list = list_in;
    assign wins = wins_in;
  end

  // ------------------------------------------------------------------------
  // Merge into the list
  // ------------------------------------------------------------------------

  // Each key beats a tail of the sorted list. List entry e moves down by
  // the number of keys that beat it, and key j lands after j earlier keys
  // and every entry that beats it. The selects come from registers, so the
  // wide multiplexers start at the clock edge.
  logic [LIST-1:0][LIST-1:0]   take_entry;
  logic [LIST-1:0][SLOTS-1:0]  take_key;

  always_comb begin
    take_entry = '0;
    take_key   = '0;
    for (int place = 0; place < LIST; place++) begin
      for (int moved = 0; moved <= SLOTS && moved <= place; moved++) begin
        if ((moved == 0 || wins[moved - 1][place - moved]) && (moved == SLOTS || !wins[moved][place - moved])) begin
          take_entry[place][place - moved] = 1'b1;
        end
      end
      for (int slot = 0; slot < SLOTS && slot <= place; slot++) begin
        if (wins[slot][place - slot] && (place - slot == 0 || !wins[slot][place - slot - 1])) begin
          take_key[place][slot] = 1'b1;
        end
      end
    end
  end

  logic [LIST-1:0][ENTRY_WIDTH-1:0] merged;

  always_comb begin
    for (int place = 0; place < LIST; place++) begin
      merged[place] = '0;
      for (int entry = 0; entry < LIST; entry++) begin
        if (take_entry[place][entry]) begin
          merged[place] = merged[place] | list[entry];
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (take_key[place][slot]) begin
          merged[place] = merged[place] | keys[slot];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Comparisons for the next stage
  // ------------------------------------------------------------------------

  // The next stage's keys are compared with every candidate of the new
  // list, and the results follow the same selects as the entries
  logic [SLOTS-1:0][LIST-1:0] wins_next;

  if (CHAIN_LAST) begin : g_last
    assign wins_next = '0;
  end else begin : g_next
    logic [SLOTS-1:0][LIST-1:0]  beats_entry;
    logic [SLOTS-1:0][SLOTS-1:0] beats_key;

    always_comb begin
      for (int next = 0; next < SLOTS; next++) begin
        for (int entry = 0; entry < LIST; entry++) begin
          beats_entry[next][entry] = ahead(next_keys[next][ENTRY_WIDTH-1 -: KEY_WIDTH], list[entry][ENTRY_WIDTH-1 -: KEY_WIDTH],
                                           !LIST_BEFORE);
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          beats_key[next][slot] = ahead(next_keys[next][ENTRY_WIDTH-1 -: KEY_WIDTH], keys[slot][ENTRY_WIDTH-1 -: KEY_WIDTH],
                                        !LIST_BEFORE);
        end
      end
    end

    always_comb begin
      wins_next = '0;
      for (int next = 0; next < SLOTS; next++) begin
        for (int place = 0; place < LIST; place++) begin
          for (int entry = 0; entry < LIST; entry++) begin
            if (take_entry[place][entry] && beats_entry[next][entry]) begin
              wins_next[next][place] = 1'b1;
            end
          end
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (take_key[place][slot] && beats_key[next][slot]) begin
              wins_next[next][place] = 1'b1;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic list_clk;

  tkmu_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (mark),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_out <= merged;
    wins_out <= wins_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_out <= 1'b0;
    end else begin
      mark_out <= mark;
    end
  end

endmodule
