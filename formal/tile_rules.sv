// ---------------------------------------------------------------------------
// tile_rules.sv : tile result and load rules as bad outputs
// ---------------------------------------------------------------------------

// Boot reset, and the input rules that the top gives a tile. A check input
// that breaks a rule is masked, so every input sequence of the wrapper is a
// legal one and the properties need no assumptions of their own.
module tile_rule_inputs
  import tkmu_pkg::*;
#(
  parameter int LAST_GAP  = 31,
  parameter int SWAP_GAP  = 8,
  parameter int ISO_GAP   = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        adv,
  input  logic [LANES*LANE_WIDTH-1:0] grp_data,
  input  logic                        grp_pass,
  input  logic                        grp_last,
  input  logic                        ld_swap,
  output logic                        tile_rst_n,
  output logic [LANES*LANE_WIDTH-1:0] legal_data,
  output logic                        legal_last,
  output logic                        legal_swap
);

  // Boot reset of 16 cycles
  logic [4:0] boot;

  always_ff @(posedge clk) begin
    if (boot != 5'd16) boot <= boot + 5'd1;
  end

  assign tile_rst_n = rst_n & (boot == 5'd16);

  // Cycles with adv at 1 since the last group with grp_last
  logic       last_seen;
  logic [5:0] since_last;

  assign legal_last = grp_last & (!last_seen || since_last >= 6'(LAST_GAP));

  always_ff @(posedge clk) begin
    if (adv && legal_last) begin
      last_seen  <= 1'b1;
      since_last <= '0;
    end else if (adv && since_last != '1) begin
      since_last <= since_last + 6'd1;
    end
  end

  // Cycles with adv at 1 since the last valid group
  logic       any_valid;
  logic       valid_seen;
  logic [4:0] since_valid;

  always_comb begin
    any_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_valid |= legal_data[lane*LANE_WIDTH + LANE_VALID_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (adv && any_valid) begin
      valid_seen  <= 1'b1;
      since_valid <= '0;
    end else if (adv && since_valid != '1) begin
      since_valid <= since_valid + 5'd1;
    end
  end

  // The swap comes with adv at 0 and after the drain
  assign legal_swap = ld_swap & !adv & (!valid_seen || since_valid >= 5'(SWAP_GAP));

  // No valid match group between an isolation group and the next swap
  logic iso_seen;

  always_ff @(posedge clk) begin
    if (legal_swap) begin
      iso_seen <= 1'b0;
    end else if (adv && grp_pass) begin
      iso_seen <= 1'b1;
    end
  end

  // Isolation groups start after the gap that lets the last match group
  // reach the loop
  logic       any_match;
  logic       match_seen;
  logic [2:0] since_match;
  logic       iso_early;

  assign any_match = any_valid & !grp_pass;
  assign iso_early = match_seen && since_match < 3'(ISO_GAP);

  always_ff @(posedge clk) begin
    if (adv && any_match) begin
      match_seen  <= 1'b1;
      since_match <= '0;
    end else if (adv && since_match != '1) begin
      since_match <= since_match + 3'd1;
    end
  end

  always_comb begin
    legal_data = grp_data;
    for (int lane = 0; lane < LANES; lane++) begin
      legal_data[lane*LANE_WIDTH + LANE_VALID_BIT] &= grp_pass ? !iso_early : !iso_seen;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// T1: res_done of two tiles that share only clk, rst_n, adv and grp_last
// ---------------------------------------------------------------------------

module tile_rule_done
  import tkmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          adv,
  input  logic                          grp_last,
  input  logic [1:0]                    grp_pass,
  input  logic [1:0][LANES*LANE_WIDTH-1:0] grp_data,
  input  logic [1:0][WORD_WIDTH-1:0]    ld_data,
  input  logic [1:0][SLOTS-1:0]         ld_we,
  input  logic [1:0]                    ld_cfg,
  input  logic [1:0]                    ld_swap,
  input  logic [1:0]                    ld_clr,
  output logic                          bad
);

  logic tile_rst_n;
  logic [1:0] done;

  tile_rule_inputs u_inputs (
    .clk        (clk),
    .rst_n      (rst_n),
    .adv        (adv),
    .grp_data   (grp_data[0]),
    .grp_pass   (grp_pass[0]),
    .grp_last   (grp_last),
    .ld_swap    (1'b0),
    .tile_rst_n (tile_rst_n),
    .legal_data (),
    .legal_last (),
    .legal_swap ()
  );

  tkmu_tile u_tile_a (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (adv),
    .grp_data (grp_data[0]),
    .grp_pass (grp_pass[0]),
    .grp_last (grp_last),
    .ld_data  (ld_data[0]),
    .ld_we    (ld_we[0]),
    .ld_cfg   (ld_cfg[0]),
    .ld_swap  (ld_swap[0]),
    .ld_clr   (ld_clr[0]),
    .res_word (),
    .res_done (done[0])
  );

  tkmu_tile_b u_tile_b (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (adv),
    .grp_data (grp_data[1]),
    .grp_pass (grp_pass[1]),
    .grp_last (grp_last),
    .ld_data  (ld_data[1]),
    .ld_we    (ld_we[1]),
    .ld_cfg   (ld_cfg[1]),
    .ld_swap  (ld_swap[1]),
    .ld_clr   (ld_clr[1]),
    .res_word (),
    .res_done (done[1])
  );

  assign bad = done[0] != done[1];

endmodule

// ---------------------------------------------------------------------------
// T2 to T4: result word and res_done of one tile
// ---------------------------------------------------------------------------

// With SETTLE at 1, T2 holds from the tile's first res_done and T3 from the
// cycle after it. res_word has no reset, so from power-up it may hold any
// value until the first write.
module tile_rule_word
  import tkmu_pkg::*;
#(
  parameter int RULE   = 2,
  parameter int QUIET  = 32,
  parameter bit SETTLE = 1'b0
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
  output logic                          bad
);

  logic                          tile_rst_n;
  logic                          legal_last;
  logic [SLOTS*RESULT_WIDTH-1:0] word;
  logic                          done;

  tile_rule_inputs #(
    .LAST_GAP (QUIET - 1)
  ) u_inputs (
    .clk        (clk),
    .rst_n      (rst_n),
    .adv        (adv),
    .grp_data   (grp_data),
    .grp_pass   (grp_pass),
    .grp_last   (grp_last),
    .ld_swap    (1'b0),
    .tile_rst_n (tile_rst_n),
    .legal_data (),
    .legal_last (legal_last),
    .legal_swap ()
  );

  tkmu_tile_b u_tile (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (adv),
    .grp_data (grp_data),
    .grp_pass (grp_pass),
    .grp_last (RULE == 4 ? legal_last : grp_last),
    .ld_data  (ld_data),
    .ld_we    (ld_we),
    .ld_cfg   (ld_cfg),
    .ld_swap  (ld_swap),
    .ld_clr   (ld_clr),
    .res_word (word),
    .res_done (done)
  );

  // Same monitors as the rules on the boxed tiles of the mutant miters
  logic [SLOTS*RESULT_WIDTH-1:0] word_before;
  logic                          rst_before;
  logic [8:0]                    quiet;
  logic                          settled;

  always_ff @(posedge clk) begin
    word_before <= word;
    rst_before  <= tile_rst_n;
    quiet       <= done ? 9'(QUIET - 1) : (quiet != '0 ? quiet - 9'd1 : '0);
    settled     <= settled | done;
  end

  logic empty_broken;

  always_comb begin
    empty_broken = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!word[slot*RESULT_WIDTH + RESULT_WIDTH - 1] && word[slot*RESULT_WIDTH +: RESULT_WIDTH] != '0) begin
        empty_broken = 1'b1;
      end
    end
  end

  always_comb begin
    case (RULE)
      2:       bad = (!SETTLE || settled || done) && empty_broken;
      3:       bad = (!SETTLE || settled) && word != word_before && !done && rst_before;
      default: bad = done && quiet != '0;
    endcase
  end

endmodule

// ---------------------------------------------------------------------------
// ld_data read only with ld_we or ld_cfg
// ---------------------------------------------------------------------------

// Both tiles take the same inputs, but the second sees other ld_data in
// every cycle without a load or configuration write.
module tile_rule_load
  import tkmu_pkg::*;
#(
  parameter int SWAP_GAP = 8,
  parameter int STRONG   = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          adv,
  input  logic [LANES*LANE_WIDTH-1:0]   grp_data,
  input  logic                          grp_pass,
  input  logic                          grp_last,
  input  logic [WORD_WIDTH-1:0]         ld_data,
  input  logic [WORD_WIDTH-1:0]         ld_other,
  input  logic [SLOTS-1:0]              ld_we,
  input  logic                          ld_cfg,
  input  logic                          ld_swap,
  input  logic                          ld_clr,
  output logic [121:0]                  bad
);

  logic                          tile_rst_n;
  logic                          legal_swap;
  logic [LANES*LANE_WIDTH-1:0]   legal_data;
  logic [WORD_WIDTH-1:0]         data_b;
  logic [1:0][SLOTS*RESULT_WIDTH-1:0] word;
  logic [1:0]                    done;

  tile_rule_inputs #(
    .SWAP_GAP (SWAP_GAP)
  ) u_inputs (
    .clk        (clk),
    .rst_n      (rst_n),
    .adv        (adv),
    .grp_data   (grp_data),
    .grp_pass   (grp_pass),
    .grp_last   (1'b0),
    .ld_swap    (ld_swap),
    .tile_rst_n (tile_rst_n),
    .legal_data (legal_data),
    .legal_last (),
    .legal_swap (legal_swap)
  );

  assign data_b = (ld_we != '0 || ld_cfg) ? ld_data : ld_other;

  tkmu_tile u_tile_a (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (adv),
    .grp_data (legal_data),
    .grp_pass (grp_pass),
    .grp_last (grp_last),
    .ld_data  (ld_data),
    .ld_we    (ld_we),
    .ld_cfg   (ld_cfg),
    .ld_swap  (legal_swap),
    .ld_clr   (ld_clr),
    .res_word (word[0]),
    .res_done (done[0])
  );

  tkmu_tile_b u_tile_b (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (adv),
    .grp_data (legal_data),
    .grp_pass (grp_pass),
    .grp_last (grp_last),
    .ld_data  (data_b),
    .ld_we    (ld_we),
    .ld_cfg   (ld_cfg),
    .ld_swap  (legal_swap),
    .ld_clr   (ld_clr),
    .res_word (word[1]),
    .res_done (done[1])
  );

  // Invariants that make the claim inductive. A slot without a muon may
  // hold garbage that differs between the tiles. After a swap the array
  // holds only drained groups, and an isolation pass without a match may
  // leave its sum differing, since matched masks it.
  logic [1:0][5:0]                near;
  logic [5:0]                     pass;
  logic                           active;
  logic                           found;

  assign active = u_tile_a.active_valid[0];
  assign found  = u_tile_a.g_slot[0].u_slot.best_found;
  assign pass   = {u_tile_a.pass_marker[4:0], u_tile_a.r3_pass};

  assign near[0][0] = |u_tile_a.r3_valid;
  assign near[0][1] = u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_near | u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_near | u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_near | u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_near;
  assign near[0][2] = u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s2_near | u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s2_near | u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s2_near | u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s2_near;
  assign near[0][3] = u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s3_near | u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s3_near | u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s3_near | u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s3_near;
  assign near[0][4] = u_tile_a.g_slot[0].u_slot.s4_near;
  assign near[0][5] = u_tile_a.g_slot[0].u_slot.s5_near;
  assign near[1][0] = |u_tile_b.r3_valid;
  assign near[1][1] = u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s1_near | u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s1_near | u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s1_near | u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s1_near;
  assign near[1][2] = u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s2_near | u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s2_near | u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s2_near | u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s2_near;
  assign near[1][3] = u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s3_near | u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s3_near | u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s3_near | u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s3_near;
  assign near[1][4] = u_tile_b.g_slot[0].u_slot.s4_near;
  assign near[1][5] = u_tile_b.g_slot[0].u_slot.s5_near;

  // Shadow of the array: which stages hold a group taken after the last
  // swap, and which hold a valid group
  logic [5:0] post;
  logic [5:0] shadow_valid;
  logic [5:1] shadow_later;
  logic       iso_looped;

  always_ff @(posedge clk) begin
    if (legal_swap) begin
      post <= '0;
    end else if (adv) begin
      post <= {post[4:0], 1'b1};
    end
    if (adv) begin
      shadow_later <= tile_rst_n ? shadow_valid[4:0] : '0;
    end
    if (legal_swap) begin
      iso_looped <= 1'b0;
    end else if (adv && pass[5] && (near[0][5] || near[1][5])) begin
      iso_looped <= 1'b1;
    end
  end

  assign shadow_valid = {shadow_later, near[0][0]};

  logic [120:0] holds;

  assign holds[0] = u_tile_a.next_valid == u_tile_b.next_valid;
  assign holds[1] = !u_tile_a.next_valid[0] || u_tile_a.next_muon[0] == u_tile_b.next_muon[0];
  assign holds[2] = u_tile_a.active_valid == u_tile_b.active_valid;
  assign holds[3] = !active || u_tile_a.active_muon[0] == u_tile_b.active_muon[0];
  assign holds[4] = !active || !post[0] || u_tile_a.g_slot[0].u_slot.weighted_pt == u_tile_b.g_slot[0].u_slot.weighted_pt;
  assign holds[5] = !active || u_tile_a.g_slot[0].u_slot.best_found == u_tile_b.g_slot[0].u_slot.best_found;
  assign holds[6] = !active || !found || post[0];
  assign holds[7] = !active || !found || (u_tile_a.g_slot[0].u_slot.best_cost == u_tile_b.g_slot[0].u_slot.best_cost && u_tile_a.g_slot[0].u_slot.best_index == u_tile_b.g_slot[0].u_slot.best_index && u_tile_a.g_slot[0].u_slot.best_phi == u_tile_b.g_slot[0].u_slot.best_phi && u_tile_a.g_slot[0].u_slot.best_eta == u_tile_b.g_slot[0].u_slot.best_eta && u_tile_a.g_slot[0].u_slot.best_z0 == u_tile_b.g_slot[0].u_slot.best_z0);
  assign holds[8] = !active || !(found || !iso_looped) || u_tile_a.g_slot[0].u_slot.iso_sum == u_tile_b.g_slot[0].u_slot.iso_sum;
  assign holds[9] = !active || !post[0] || !(found || !iso_looped) || (u_tile_a.g_slot[0].u_slot.iso_abs == u_tile_b.g_slot[0].u_slot.iso_abs && u_tile_a.g_slot[0].u_slot.iso_rel == u_tile_b.g_slot[0].u_slot.iso_rel);
  assign holds[10] = !near[0][0] || shadow_valid[0];
  assign holds[11] = !near[0][1] || shadow_valid[1];
  assign holds[12] = !near[0][2] || shadow_valid[2];
  assign holds[13] = !near[0][3] || shadow_valid[3];
  assign holds[14] = !near[0][4] || shadow_valid[4];
  assign holds[15] = !near[0][5] || shadow_valid[5];
  assign holds[16] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd1) || !near[0][0];
  assign holds[17] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd2) || !near[0][1];
  assign holds[18] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd3) || !near[0][2];
  assign holds[19] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd4) || !near[0][3];
  assign holds[20] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd5) || !near[0][4];
  assign holds[21] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd6) || !near[0][5];
  assign holds[22] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd5) || (u_tile_a.g_slot[0].u_slot.s4_value == '0 && u_tile_a.g_slot[0].u_slot.s4_index == '0 && u_tile_a.g_slot[0].u_slot.s4_phi == '0 && u_tile_a.g_slot[0].u_slot.s4_eta == '0 && u_tile_a.g_slot[0].u_slot.s4_z0 == '0);
  assign holds[23] = !pass[4] || near[0][4] || u_tile_a.g_slot[0].u_slot.s4_value == '0;
  assign holds[24] = !active || post[4] || (u_tile_a.g_slot[0].u_slot.s4_value == '0 && u_tile_a.g_slot[0].u_slot.s4_index == '0 && u_tile_a.g_slot[0].u_slot.s4_phi == '0 && u_tile_a.g_slot[0].u_slot.s4_eta == '0 && u_tile_a.g_slot[0].u_slot.s4_z0 == '0);
  assign holds[25] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd6) || (u_tile_a.g_slot[0].u_slot.s5_value == '0 && u_tile_a.g_slot[0].u_slot.s5_index == '0 && u_tile_a.g_slot[0].u_slot.s5_phi == '0 && u_tile_a.g_slot[0].u_slot.s5_eta == '0 && u_tile_a.g_slot[0].u_slot.s5_z0 == '0);
  assign holds[26] = !pass[5] || near[0][5] || u_tile_a.g_slot[0].u_slot.s5_value == '0;
  assign holds[27] = !active || post[5] || (u_tile_a.g_slot[0].u_slot.s5_value == '0 && u_tile_a.g_slot[0].u_slot.s5_index == '0 && u_tile_a.g_slot[0].u_slot.s5_phi == '0 && u_tile_a.g_slot[0].u_slot.s5_eta == '0 && u_tile_a.g_slot[0].u_slot.s5_z0 == '0);
  assign holds[28] = !active || post[0] || !near[0][0];
  assign holds[29] = !active || post[1] || !near[0][1];
  assign holds[30] = !active || post[2] || !near[0][2];
  assign holds[31] = !active || post[3] || !near[0][3];
  assign holds[32] = !active || post[4] || !near[0][4];
  assign holds[33] = !active || post[5] || !near[0][5];
  assign holds[34] = !near[1][0] || shadow_valid[0];
  assign holds[35] = !near[1][1] || shadow_valid[1];
  assign holds[36] = !near[1][2] || shadow_valid[2];
  assign holds[37] = !near[1][3] || shadow_valid[3];
  assign holds[38] = !near[1][4] || shadow_valid[4];
  assign holds[39] = !near[1][5] || shadow_valid[5];
  assign holds[40] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd1) || !near[1][0];
  assign holds[41] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd2) || !near[1][1];
  assign holds[42] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd3) || !near[1][2];
  assign holds[43] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd4) || !near[1][3];
  assign holds[44] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd5) || !near[1][4];
  assign holds[45] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd6) || !near[1][5];
  assign holds[46] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd5) || (u_tile_b.g_slot[0].u_slot.s4_value == '0 && u_tile_b.g_slot[0].u_slot.s4_index == '0 && u_tile_b.g_slot[0].u_slot.s4_phi == '0 && u_tile_b.g_slot[0].u_slot.s4_eta == '0 && u_tile_b.g_slot[0].u_slot.s4_z0 == '0);
  assign holds[47] = !pass[4] || near[1][4] || u_tile_b.g_slot[0].u_slot.s4_value == '0;
  assign holds[48] = !active || post[4] || (u_tile_b.g_slot[0].u_slot.s4_value == '0 && u_tile_b.g_slot[0].u_slot.s4_index == '0 && u_tile_b.g_slot[0].u_slot.s4_phi == '0 && u_tile_b.g_slot[0].u_slot.s4_eta == '0 && u_tile_b.g_slot[0].u_slot.s4_z0 == '0);
  assign holds[49] = !(!u_inputs.valid_seen || u_inputs.since_valid >= 5'd6) || (u_tile_b.g_slot[0].u_slot.s5_value == '0 && u_tile_b.g_slot[0].u_slot.s5_index == '0 && u_tile_b.g_slot[0].u_slot.s5_phi == '0 && u_tile_b.g_slot[0].u_slot.s5_eta == '0 && u_tile_b.g_slot[0].u_slot.s5_z0 == '0);
  assign holds[50] = !pass[5] || near[1][5] || u_tile_b.g_slot[0].u_slot.s5_value == '0;
  assign holds[51] = !active || post[5] || (u_tile_b.g_slot[0].u_slot.s5_value == '0 && u_tile_b.g_slot[0].u_slot.s5_index == '0 && u_tile_b.g_slot[0].u_slot.s5_phi == '0 && u_tile_b.g_slot[0].u_slot.s5_eta == '0 && u_tile_b.g_slot[0].u_slot.s5_z0 == '0);
  assign holds[52] = !active || post[0] || !near[1][0];
  assign holds[53] = !active || post[1] || !near[1][1];
  assign holds[54] = !active || post[2] || !near[1][2];
  assign holds[55] = !active || post[3] || !near[1][3];
  assign holds[56] = !active || post[4] || !near[1][4];
  assign holds[57] = !active || post[5] || !near[1][5];
  assign holds[58] = !((shadow_valid[0] && pass[0]) || (shadow_valid[1] && pass[1]) || (shadow_valid[2] && pass[2]) || (shadow_valid[3] && pass[3]) || (shadow_valid[4] && pass[4]) || (shadow_valid[5] && pass[5])) || !((shadow_valid[0] && !pass[0]) || (shadow_valid[1] && !pass[1]) || (shadow_valid[2] && !pass[2]) || (shadow_valid[3] && !pass[3]) || (shadow_valid[4] && !pass[4]) || (shadow_valid[5] && !pass[5]));
  assign holds[59] = !((shadow_valid[0] && pass[0]) || (shadow_valid[1] && pass[1]) || (shadow_valid[2] && pass[2]) || (shadow_valid[3] && pass[3]) || (shadow_valid[4] && pass[4]) || (shadow_valid[5] && pass[5])) || u_inputs.iso_seen;
  assign holds[60] = !iso_looped || u_inputs.iso_seen;
  assign holds[61] = !iso_looped || !((shadow_valid[0] && !pass[0]) || (shadow_valid[1] && !pass[1]) || (shadow_valid[2] && !pass[2]) || (shadow_valid[3] && !pass[3]) || (shadow_valid[4] && !pass[4]) || (shadow_valid[5] && !pass[5]));
  assign holds[62] = !(shadow_valid[0] && !pass[0]) || (u_inputs.match_seen && u_inputs.since_match <= 3'd0);
  assign holds[63] = !(shadow_valid[1] && !pass[1]) || (u_inputs.match_seen && u_inputs.since_match <= 3'd1);
  assign holds[64] = !(shadow_valid[2] && !pass[2]) || (u_inputs.match_seen && u_inputs.since_match <= 3'd2);
  assign holds[65] = !(shadow_valid[3] && !pass[3]) || (u_inputs.match_seen && u_inputs.since_match <= 3'd3);
  assign holds[66] = !(shadow_valid[4] && !pass[4]) || (u_inputs.match_seen && u_inputs.since_match <= 3'd4);
  assign holds[67] = !(shadow_valid[5] && !pass[5]) || (u_inputs.match_seen && u_inputs.since_match <= 3'd5);
  assign holds[68] = !active || !post[1] || !(found || !pass[1]) || (u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_near == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s1_near && (!u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_near || (u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_eta_distance == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s1_eta_distance && u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_phi_distance == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s1_phi_distance && u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_product_high == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s1_product_high && u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_product_low == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s1_product_low && u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s1_charge_term == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s1_charge_term)));
  assign holds[69] = !active || !post[1] || !(found || !pass[1]) || (u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_near == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s1_near && (!u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_near || (u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_eta_distance == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s1_eta_distance && u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_phi_distance == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s1_phi_distance && u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_product_high == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s1_product_high && u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_product_low == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s1_product_low && u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s1_charge_term == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s1_charge_term)));
  assign holds[70] = !active || !post[1] || !(found || !pass[1]) || (u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_near == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s1_near && (!u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_near || (u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_eta_distance == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s1_eta_distance && u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_phi_distance == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s1_phi_distance && u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_product_high == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s1_product_high && u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_product_low == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s1_product_low && u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s1_charge_term == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s1_charge_term)));
  assign holds[71] = !active || !post[1] || !(found || !pass[1]) || (u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_near == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s1_near && (!u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_near || (u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_eta_distance == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s1_eta_distance && u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_phi_distance == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s1_phi_distance && u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_product_high == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s1_product_high && u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_product_low == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s1_product_low && u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s1_charge_term == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s1_charge_term)));
  assign holds[72] = !active || !post[2] || !(found || !pass[2]) || (u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s2_near == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s2_near && (!u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s2_near || (u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s2_eta_square == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s2_eta_square && u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s2_phi_square == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s2_phi_square)));
  assign holds[73] = !active || !post[2] || !(found || !pass[2]) || (u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s2_near == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s2_near && (!u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s2_near || (u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s2_eta_square == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s2_eta_square && u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s2_phi_square == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s2_phi_square)));
  assign holds[74] = !active || !post[2] || !(found || !pass[2]) || (u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s2_near == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s2_near && (!u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s2_near || (u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s2_eta_square == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s2_eta_square && u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s2_phi_square == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s2_phi_square)));
  assign holds[75] = !active || !post[2] || !(found || !pass[2]) || (u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s2_near == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s2_near && (!u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s2_near || (u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s2_eta_square == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s2_eta_square && u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s2_phi_square == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s2_phi_square)));
  assign holds[76] = !active || !post[3] || !(found || !pass[3]) || (u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s3_near == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s3_near && (!u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s3_near || (u_tile_a.g_slot[0].u_slot.g_lane[0].u_lane.s3_cost == u_tile_b.g_slot[0].u_slot.g_lane[0].u_lane.s3_cost)));
  assign holds[77] = !active || !post[3] || !(found || !pass[3]) || (u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s3_near == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s3_near && (!u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s3_near || (u_tile_a.g_slot[0].u_slot.g_lane[1].u_lane.s3_cost == u_tile_b.g_slot[0].u_slot.g_lane[1].u_lane.s3_cost)));
  assign holds[78] = !active || !post[3] || !(found || !pass[3]) || (u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s3_near == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s3_near && (!u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s3_near || (u_tile_a.g_slot[0].u_slot.g_lane[2].u_lane.s3_cost == u_tile_b.g_slot[0].u_slot.g_lane[2].u_lane.s3_cost)));
  assign holds[79] = !active || !post[3] || !(found || !pass[3]) || (u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s3_near == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s3_near && (!u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s3_near || (u_tile_a.g_slot[0].u_slot.g_lane[3].u_lane.s3_cost == u_tile_b.g_slot[0].u_slot.g_lane[3].u_lane.s3_cost)));
  assign holds[80] = !active || !post[4] || !(found || !pass[4]) || (u_tile_a.g_slot[0].u_slot.s4_near == u_tile_b.g_slot[0].u_slot.s4_near && u_tile_a.g_slot[0].u_slot.s4_value == u_tile_b.g_slot[0].u_slot.s4_value && u_tile_a.g_slot[0].u_slot.s4_index == u_tile_b.g_slot[0].u_slot.s4_index && u_tile_a.g_slot[0].u_slot.s4_phi == u_tile_b.g_slot[0].u_slot.s4_phi && u_tile_a.g_slot[0].u_slot.s4_eta == u_tile_b.g_slot[0].u_slot.s4_eta && u_tile_a.g_slot[0].u_slot.s4_z0 == u_tile_b.g_slot[0].u_slot.s4_z0);
  assign holds[81] = !active || !post[5] || !(found || !pass[5]) || (u_tile_a.g_slot[0].u_slot.s5_near == u_tile_b.g_slot[0].u_slot.s5_near && u_tile_a.g_slot[0].u_slot.s5_value == u_tile_b.g_slot[0].u_slot.s5_value && u_tile_a.g_slot[0].u_slot.s5_index == u_tile_b.g_slot[0].u_slot.s5_index && u_tile_a.g_slot[0].u_slot.s5_phi == u_tile_b.g_slot[0].u_slot.s5_phi && u_tile_a.g_slot[0].u_slot.s5_eta == u_tile_b.g_slot[0].u_slot.s5_eta && u_tile_a.g_slot[0].u_slot.s5_z0 == u_tile_b.g_slot[0].u_slot.s5_z0);
  assign holds[82] = (!u_inputs.valid_seen || u_inputs.since_valid >= 5'd1) ? !shadow_valid[0] : 1'b1;
  assign holds[83] = (!u_inputs.valid_seen || u_inputs.since_valid >= 5'd2) ? !shadow_valid[1] : 1'b1;
  assign holds[84] = (!u_inputs.valid_seen || u_inputs.since_valid >= 5'd3) ? !shadow_valid[2] : 1'b1;
  assign holds[85] = (!u_inputs.valid_seen || u_inputs.since_valid >= 5'd4) ? !shadow_valid[3] : 1'b1;
  assign holds[86] = (!u_inputs.valid_seen || u_inputs.since_valid >= 5'd5) ? !shadow_valid[4] : 1'b1;
  assign holds[87] = (!u_inputs.valid_seen || u_inputs.since_valid >= 5'd6) ? !shadow_valid[5] : 1'b1;
  assign holds[88] = u_tile_a.pass_marker == u_tile_b.pass_marker;
  assign holds[89] = u_tile_a.last_marker == u_tile_b.last_marker;
  assign holds[90] = u_tile_a.loop_last == u_tile_b.loop_last;
  assign holds[91] = u_tile_a.result_last == u_tile_b.result_last;
  assign holds[92] = u_tile_a.r3_pass == u_tile_b.r3_pass;
  assign holds[93] = u_tile_a.r3_last == u_tile_b.r3_last;
  assign holds[94] = u_tile_a.r3_valid == u_tile_b.r3_valid;
  assign holds[95] = u_tile_a.r3_index == u_tile_b.r3_index;
  assign holds[96] = u_tile_a.r3_pt == u_tile_b.r3_pt;
  assign holds[97] = u_tile_a.r3_charge == u_tile_b.r3_charge;
  assign holds[98] = u_tile_a.r3_phi == u_tile_b.r3_phi;
  assign holds[99] = u_tile_a.r3_eta == u_tile_b.r3_eta;
  assign holds[100] = u_tile_a.r3_z0 == u_tile_b.r3_z0;
  assign holds[101] = u_tile_a.line_s1 == u_tile_b.line_s1;
  assign holds[102] = u_tile_a.line_s2 == u_tile_b.line_s2;
  assign holds[103] = u_tile_a.line_s3 == u_tile_b.line_s3;
  assign holds[104] = u_tile_a.cfg_match == u_tile_b.cfg_match;
  assign holds[105] = u_tile_a.cfg_iso == u_tile_b.cfg_iso;
  assign holds[106] = u_tile_a.cfg_thr == u_tile_b.cfg_thr;
  assign holds[107] = u_tile_a.res_done == u_tile_b.res_done;
  assign holds[108] = u_tile_a.g_slot[0].u_slot.r3_pass == u_tile_b.g_slot[0].u_slot.r3_pass;
  assign holds[109] = u_tile_a.g_slot[0].u_slot.eta_weight == u_tile_b.g_slot[0].u_slot.eta_weight;
  assign holds[110] = u_tile_a.g_slot[0].u_slot.phi_weight == u_tile_b.g_slot[0].u_slot.phi_weight;
  assign holds[111] = !post[1] || post[0];
  assign holds[112] = !post[2] || post[1];
  assign holds[113] = !post[3] || post[2];
  assign holds[114] = !post[4] || post[3];
  assign holds[115] = !post[5] || post[4];
  assign holds[116] = u_tile_a.g_slot[0].u_slot.r3_pass == u_tile_a.r3_pass;
  assign holds[117] = !active || !post[4] || near[0][4] || (u_tile_a.g_slot[0].u_slot.s4_value == '0 && u_tile_a.g_slot[0].u_slot.s4_index == '0 && u_tile_a.g_slot[0].u_slot.s4_phi == '0 && u_tile_a.g_slot[0].u_slot.s4_eta == '0 && u_tile_a.g_slot[0].u_slot.s4_z0 == '0);
  assign holds[118] = !active || !post[5] || near[0][5] || (u_tile_a.g_slot[0].u_slot.s5_value == '0 && u_tile_a.g_slot[0].u_slot.s5_index == '0 && u_tile_a.g_slot[0].u_slot.s5_phi == '0 && u_tile_a.g_slot[0].u_slot.s5_eta == '0 && u_tile_a.g_slot[0].u_slot.s5_z0 == '0);
  assign holds[119] = !active || !post[4] || near[1][4] || (u_tile_b.g_slot[0].u_slot.s4_value == '0 && u_tile_b.g_slot[0].u_slot.s4_index == '0 && u_tile_b.g_slot[0].u_slot.s4_phi == '0 && u_tile_b.g_slot[0].u_slot.s4_eta == '0 && u_tile_b.g_slot[0].u_slot.s4_z0 == '0);
  assign holds[120] = !active || !post[5] || near[1][5] || (u_tile_b.g_slot[0].u_slot.s5_value == '0 && u_tile_b.g_slot[0].u_slot.s5_index == '0 && u_tile_b.g_slot[0].u_slot.s5_phi == '0 && u_tile_b.g_slot[0].u_slot.s5_eta == '0 && u_tile_b.g_slot[0].u_slot.s5_z0 == '0);

  // One output for each invariant, so that each step of induction is solved
  // on its own cone
  assign bad = {STRONG != 0 ? ~holds : '0, word[0] != word[1] || done[0] != done[1]};

endmodule

// ---------------------------------------------------------------------------
// One side of T1 or of the ld_data rule, for a check of two designs
// ---------------------------------------------------------------------------

// Both sides have the ports of the pair. Side 0 is the first tile of the
// pair and side 1 the second, so the two designs are equal exactly when the
// rule holds. The external reset replaces the boot reset.
module tile_rule_side
  import tkmu_pkg::*;
#(
  parameter int RULE = 1,
  parameter int SIDE = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             adv,
  input  logic                             grp_last,
  input  logic [1:0]                       grp_pass,
  input  logic [1:0][LANES*LANE_WIDTH-1:0] grp_data,
  input  logic [1:0][WORD_WIDTH-1:0]       ld_data,
  input  logic [1:0][SLOTS-1:0]            ld_we,
  input  logic [1:0]                       ld_cfg,
  input  logic [1:0]                       ld_swap,
  input  logic [1:0]                       ld_clr,
  output logic [SLOTS*RESULT_WIDTH-1:0]    res_word,
  output logic                             res_done
);

  localparam int PICK = RULE == 1 ? SIDE : 0;

  logic                  legal_swap;
  logic [LANES*LANE_WIDTH-1:0] legal_data;
  logic [SLOTS*RESULT_WIDTH-1:0] word;
  logic [WORD_WIDTH-1:0] data;

  tile_rule_inputs u_inputs (
    .clk        (clk),
    .rst_n      (1'b1),
    .adv        (adv),
    .grp_data   (grp_data[0]),
    .grp_pass   (grp_pass[0]),
    .grp_last   (grp_last),
    .ld_swap    (ld_swap[0]),
    .tile_rst_n (),
    .legal_data (legal_data),
    .legal_last (),
    .legal_swap (legal_swap)
  );

  assign data = (RULE == 1 || SIDE == 0 || ld_we[0] != '0 || ld_cfg[0]) ? ld_data[PICK] : ld_data[1];

  tkmu_tile u_tile (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .adv      (adv),
    .grp_data (RULE == 1 ? grp_data[PICK] : legal_data),
    .grp_pass (grp_pass[PICK]),
    .grp_last (grp_last),
    .ld_data  (data),
    .ld_we    (ld_we[PICK]),
    .ld_cfg   (ld_cfg[PICK]),
    .ld_swap  (RULE == 1 ? ld_swap[PICK] : legal_swap),
    .ld_clr   (ld_clr[PICK]),
    .res_word (word),
    .res_done (res_done)
  );

  // T1 claims nothing about the words
  assign res_word = RULE == 1 ? '0 : word;

endmodule
