// ---------------------------------------------------------------------------
// tile_mutant.sv : frozen tile against a mutated tile
// ---------------------------------------------------------------------------

// Reset rules at a tile's pins, applied as masks. The boot reset covers the
// first MIN_RESET cycles, a later reset is stretched to MIN_RESET cycles,
// and adv is forced to 1 in every reset cycle but the first of each reset.
// A legal sequence passes unchanged.
module tile_reset_inputs #(
  parameter int MIN_RESET = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic adv,
  output logic legal_rst_n,
  output logic legal_adv
);

  // Reset cycles just before this one, saturated at MIN_RESET
  logic [5:0] low;
  logic       high_before;

  assign legal_rst_n = rst_n & (high_before || low >= 6'(MIN_RESET));
  assign legal_adv   = adv | (!legal_rst_n && low != '0);

  always_ff @(posedge clk) begin
    high_before <= legal_rst_n;
    if (legal_rst_n) begin
      low <= '0;
    end else if (low < 6'(MIN_RESET)) begin
      low <= low + 6'd1;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Both tiles on the same inputs
// ---------------------------------------------------------------------------

module tile_mutant_miter
  import tkmu_pkg::*;
#(
  parameter int MIN_RESET = 16,
  parameter int CLAIM     = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          adv,
  input  logic [LANES*LANE_WIDTH-1:0]   grp_data,
  input  logic                          grp_pass,
  input  logic                          grp_last,
  input  logic [WORD_WIDTH-1:0]         ld_data,
  input  logic [SLOTS-1:0]              ld_we,
  input  logic                          ld_cfg,
  input  logic                          ld_swap,
  input  logic                          ld_clr,
  output logic [2:0]                    bad
);

  logic                               tile_rst_n;
  logic                               tile_adv;
  logic [1:0][SLOTS*RESULT_WIDTH-1:0] word;
  logic [1:0]                         done;

  tile_reset_inputs #(
    .MIN_RESET (MIN_RESET)
  ) u_inputs (
    .clk         (clk),
    .rst_n       (rst_n),
    .adv         (adv),
    .legal_rst_n (tile_rst_n),
    .legal_adv   (tile_adv)
  );

  tkmu_tile u_frozen (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (tile_adv),
    .grp_data (grp_data),
    .grp_pass (grp_pass),
    .grp_last (grp_last),
    .ld_data  (ld_data),
    .ld_we    (ld_we),
    .ld_cfg   (ld_cfg),
    .ld_swap  (ld_swap),
    .ld_clr   (ld_clr),
    .res_word (word[0]),
    .res_done (done[0])
  );

  tkmu_tile_mutated u_mutated (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (tile_adv),
    .grp_data (grp_data),
    .grp_pass (grp_pass),
    .grp_last (grp_last),
    .ld_data  (ld_data),
    .ld_we    (ld_we),
    .ld_cfg   (ld_cfg),
    .ld_swap  (ld_swap),
    .ld_clr   (ld_clr),
    .res_word (word[1]),
    .res_done (done[1])
  );

  // Invariant of the pass markers of mutant 102. The markers differ only
  // inside a reset, after an edge with adv at 1 has cleared the frozen
  // markers, the pass bits and every near bit of both tiles, and the
  // mutated markers have drained by the seventh cycle of the reset.
  logic [1:0][SLOTS-1:0][LANES-1:0][2:0] lane_near;
  logic [1:0][SLOTS-1:0][2:0]            slot_bits;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_bits[0][slot] = {u_frozen.g_slot[slot].u_slot.s4_near, u_frozen.g_slot[slot].u_slot.s5_near,
                                 u_frozen.g_slot[slot].u_slot.r3_pass};
    assign slot_bits[1][slot] = {u_mutated.g_slot[slot].u_slot.s4_near, u_mutated.g_slot[slot].u_slot.s5_near,
                                 u_mutated.g_slot[slot].u_slot.r3_pass};
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_near[0][slot][lane] = {u_frozen.g_slot[slot].u_slot.g_lane[lane].u_lane.s1_near,
                                         u_frozen.g_slot[slot].u_slot.g_lane[lane].u_lane.s2_near,
                                         u_frozen.g_slot[slot].u_slot.g_lane[lane].u_lane.s3_near};
      assign lane_near[1][slot][lane] = {u_mutated.g_slot[slot].u_slot.g_lane[lane].u_lane.s1_near,
                                         u_mutated.g_slot[slot].u_slot.g_lane[lane].u_lane.s2_near,
                                         u_mutated.g_slot[slot].u_slot.g_lane[lane].u_lane.s3_near};
    end
  end

  logic [1:0] flushed;
  logic       in_reset;
  logic       drained;
  logic [1:0] holds;

  assign flushed[0] = lane_near[0] == '0 && slot_bits[0] == '0 && !u_frozen.r3_pass && u_frozen.r3_valid == '0
                      && u_frozen.pass_marker == '0;
  assign flushed[1] = lane_near[1] == '0 && slot_bits[1] == '0 && !u_mutated.r3_pass && u_mutated.r3_valid == '0;
  assign in_reset   = !u_inputs.high_before && u_inputs.low != '0;

  always_comb begin
    drained = 1'b1;
    for (int bit_index = 0; bit_index < TILE_R3_TO_LOOP - 1; bit_index++) begin
      if (u_mutated.pass_marker[bit_index] && u_inputs.low > 6'(bit_index + 2)) drained = 1'b0;
    end
  end

  assign holds[0] = u_frozen.pass_marker == u_mutated.pass_marker || (in_reset && flushed == '1);
  assign holds[1] = !(in_reset && u_inputs.low >= 6'd2) || (flushed == '1 && drained);

  // The isolation sums may differ after such a reset, and the isolation
  // bits one cycle longer, until the swap that loads a muon clears the sum
  // and the match
  logic [SLOTS-1:0] iso_holds;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_iso
    assign iso_holds[slot] = !u_frozen.active_valid[slot]
                             || (u_frozen.g_slot[slot].u_slot.iso_sum == u_mutated.g_slot[slot].u_slot.iso_sum
                                 && (!u_frozen.g_slot[slot].u_slot.best_found
                                     || (u_frozen.iso_abs[slot] == u_mutated.iso_abs[slot]
                                         && u_frozen.iso_rel[slot] == u_mutated.iso_rel[slot])));
  end

  // Output 0 is the claim, output 1 the invariant of the isolation loop and
  // output 2 the invariant of the markers, which the proof of the claim
  // takes as a constraint once it is proved alone
  assign bad = CLAIM == 0 ? {!(&holds), !(&iso_holds), word[0] != word[1] || done[0] != done[1]}
                          : {2'b00, !(&holds)};

endmodule

// ---------------------------------------------------------------------------
// One side of the pair, for a check of two designs
// ---------------------------------------------------------------------------

// Side 0 holds the frozen tile and side 1 the mutated one, each behind the
// same masks, so the two designs have the same ports.
module tile_mutant_side
  import tkmu_pkg::*;
#(
  parameter int SIDE      = 0,
  parameter int MIN_RESET = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          adv,
  input  logic [LANES*LANE_WIDTH-1:0]   grp_data,
  input  logic                          grp_pass,
  input  logic                          grp_last,
  input  logic [WORD_WIDTH-1:0]         ld_data,
  input  logic [SLOTS-1:0]              ld_we,
  input  logic                          ld_cfg,
  input  logic                          ld_swap,
  input  logic                          ld_clr,
  output logic [SLOTS*RESULT_WIDTH-1:0] res_word,
  output logic                          res_done
);

  logic tile_rst_n;
  logic tile_adv;

  tile_reset_inputs #(
    .MIN_RESET (MIN_RESET)
  ) u_inputs (
    .clk         (clk),
    .rst_n       (rst_n),
    .adv         (adv),
    .legal_rst_n (tile_rst_n),
    .legal_adv   (tile_adv)
  );

  if (SIDE == 0) begin : g_frozen
    tkmu_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n),
      .scan_en  (1'b0),
      .scan_in  ('0),
      .scan_out (),
      .adv      (tile_adv),
      .grp_data (grp_data),
      .grp_pass (grp_pass),
      .grp_last (grp_last),
      .ld_data  (ld_data),
      .ld_we    (ld_we),
      .ld_cfg   (ld_cfg),
      .ld_swap  (ld_swap),
      .ld_clr   (ld_clr),
      .res_word (res_word),
      .res_done (res_done)
    );
  end else begin : g_mutated
    tkmu_tile_mutated u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n),
      .scan_en  (1'b0),
      .scan_in  ('0),
      .scan_out (),
      .adv      (tile_adv),
      .grp_data (grp_data),
      .grp_pass (grp_pass),
      .grp_last (grp_last),
      .ld_data  (ld_data),
      .ld_we    (ld_we),
      .ld_cfg   (ld_cfg),
      .ld_swap  (ld_swap),
      .ld_clr   (ld_clr),
      .res_word (res_word),
      .res_done (res_done)
    );
  end

endmodule
