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
  parameter int SWAP_GAP  = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        adv,
  input  logic [LANES*LANE_WIDTH-1:0] grp_data,
  input  logic                        grp_last,
  input  logic                        ld_swap,
  output logic                        tile_rst_n,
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
      any_valid |= grp_data[lane*LANE_WIDTH + LANE_VALID_BIT];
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
    .grp_last   (grp_last),
    .ld_swap    (1'b0),
    .tile_rst_n (tile_rst_n),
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

module tile_rule_word
  import tkmu_pkg::*;
#(
  parameter int RULE  = 2,
  parameter int QUIET = 32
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
    .grp_last   (grp_last),
    .ld_swap    (1'b0),
    .tile_rst_n (tile_rst_n),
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

  always_ff @(posedge clk) begin
    word_before <= word;
    rst_before  <= tile_rst_n;
    quiet       <= done ? 9'(QUIET - 1) : (quiet != '0 ? quiet - 9'd1 : '0);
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
      2:       bad = empty_broken;
      3:       bad = word != word_before && !done && rst_before;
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
  parameter int SWAP_GAP = 8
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
  output logic                          bad
);

  logic                          tile_rst_n;
  logic                          legal_swap;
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
    .grp_last   (1'b0),
    .ld_swap    (ld_swap),
    .tile_rst_n (tile_rst_n),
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
    .grp_data (grp_data),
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
    .grp_data (grp_data),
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

  assign bad = word[0] != word[1] || done[0] != done[1];

endmodule
